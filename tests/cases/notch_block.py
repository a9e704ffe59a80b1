#!/usr/bin/env python3
"""Small L-shaped block as LEF and GDS, clean or with the faults that the notch check must find."""

import argparse
import os
import re

import klayout.db as kdb

FAULTS = {
    "obstruction": "the M2 obstruction of the short leg reaches 2 um into the notch",
    "edge_pin": "pin alarm sits on the notch's west edge",
    "drawn": "a fill cell's M1 box is placed in the notch",
}

parser = argparse.ArgumentParser()
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
parser.add_argument("--fault", action="append", default=[], choices=sorted(FAULTS))
parser.add_argument("--out", required=True, help="folder for notch_block.lef and notch_block.gds")
args = parser.parse_args()

# OUTLINE
# A 40 x 30 um box whose north-east notch starts at x = 24 um and y = 16.5 um
width, height = 40.0, 30.0
notch_x, notch_y = 24.0, 16.5
long_leg = (0.0, 0.0, width, notch_y)
short_leg = (0.0, notch_y, notch_x, height)
reaching_leg = (0.0, notch_y, notch_x + 2.0, height)

# LEF
pins = [
    ("data_in", "INPUT", "SIGNAL", "M4", (0.0, 5.0, 0.2, 5.2)),
    ("data_out", "OUTPUT", "SIGNAL", "M5", (10.0, 0.0, 10.2, 0.2)),
    ("VDD", "INOUT", "POWER", "M5", (2.0, 1.0, 4.0, 29.0)),
]
if "edge_pin" in args.fault:
    pins.append(("alarm", "OUTPUT", "SIGNAL", "M4", (notch_x - 0.2, 20.0, notch_x, 20.2)))

lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
         "END UNITS", "", "MACRO notch_block", "  FOREIGN notch_block 0 0 ;", "  CLASS BLOCK ;",
         f"  SIZE {width:g} BY {height:g} ;"]
for name, direction, use, layer, rect in pins:
    lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
              f"      LAYER {layer} ;", "        RECT  {:g} {:g} {:g} {:g} ;".format(*rect), "    END",
              f"  END {name}"]
lines.append("  OBS")
for layer in ("M1", "M2", "M3"):
    legs = (long_leg, reaching_leg if layer == "M2" and "obstruction" in args.fault else short_leg)
    lines.append(f"    LAYER {layer} ;")
    lines += ["     RECT  {:g} {:g} {:g} {:g} ;".format(*leg) for leg in legs]
lines += ["  END", "END notch_block", "END LIBRARY"]
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "notch_block.lef"), "w") as stream:
    stream.write("\n".join(lines) + "\n")

# GDS
with open(args.layer_map) as stream:
    layer_map = dict(re.findall(r"'([\w.]+)\s*:\s*(\d+/\d+)'", stream.read()))
layout = kdb.Layout()
layout.dbu = 0.00025


def layer(name):
    number, datatype = layer_map[name].split("/")
    return layout.layer(int(number), int(datatype))


top = layout.create_cell("notch_block")
fill = layout.create_cell("fill_cell")
fill.shapes(layer("M1")).insert(kdb.DBox(0.0, 0.0, 1.0, 0.27))
top.shapes(layer("DIEAREA")).insert(kdb.DPolygon([
    kdb.DPoint(0, 0), kdb.DPoint(0, height), kdb.DPoint(notch_x, height), kdb.DPoint(notch_x, notch_y),
    kdb.DPoint(width, notch_y), kdb.DPoint(width, 0)]))

# Fill cells up to the notch's edges, which they touch without entering it
for x, y in ((5.0, 5.0), (notch_x - 1.0, 20.0), (30.0, notch_y - 0.27)):
    top.insert(kdb.DCellInstArray(fill.cell_index(), kdb.DTrans(x, y)))
if "drawn" in args.fault:
    top.insert(kdb.DCellInstArray(fill.cell_index(), kdb.DTrans(30.0, 20.0)))
top.shapes(layer("M4.PIN")).insert(kdb.DBox(0.0, 5.0, 0.2, 5.2))
top.shapes(layer("M4.LABEL")).insert(kdb.DText("data_in", kdb.DTrans(0.1, 5.1)))
layout.write(os.path.join(args.out, "notch_block.gds"))
