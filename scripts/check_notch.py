#!/usr/bin/env python3
"""Nothing of the block in the notch of its L, in its LEF view and its GDS.

The notch is found from the two files: the LEF's SIZE gives the bounding box,
and the die outline in the GDS (the kit's DIEAREA layer, named in its KLayout
layer map) gives the L. The outline must fill the box to its edges, and the
notch is the box less the outline, which must not be empty.
"""

import argparse
import os
import re
import sys

import klayout.db as kdb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "LEQ", "SOURCE", "PROPERTY", "FIXEDMASK"}
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
SHOWN = 12


class CheckError(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = []          # (pin, layer, points)
        self.obstructions = []  # (layer, points)


def tokens_of(path):
    with open(path) as stream:
        text = re.sub(r"#[^\n]*", " ", stream.read())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def read_lef(path):
    tokens = tokens_of(path)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path} ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: '{expected}' expected, found '{token}' (token {position})")
        return token

    def statement():
        words = []
        while (word := take()) != ";":
            words.append(word)
        return words

    def number(word):
        try:
            return float(word)
        except ValueError:
            raise CheckError(f"{path}: '{word}' is not a number (token {position})") from None

    def geometry(owner):
        shapes = []
        layer = None
        while True:
            word = take()
            if word == "END":
                return shapes
            words = statement()
            if word == "LAYER":
                layer = words[0]
            elif word in ("RECT", "POLYGON"):
                if layer is None or not words or words[0] in ("MASK", "ITERATE"):
                    raise CheckError(f"{path}: cannot read {word} {' '.join(words)} in {owner}")
                values = [number(value) for value in words]
                if word == "RECT" and len(values) == 4:
                    x1, y1, x2, y2 = values
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                elif word == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                    points = list(zip(values[0::2], values[1::2]))
                else:
                    raise CheckError(f"{path}: cannot read {word} {' '.join(words)} in {owner}")
                shapes.append((layer, points))
            elif word in ("CLASS", "WIDTH"):
                continue
            else:
                raise CheckError(f"{path}: cannot read {word} {' '.join(words)} in {owner}")

    macros = []
    while position < len(tokens):
        word = take()
        if word in HEADER_STATEMENTS:
            statement()
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (take() == "END" and tokens[position] == word):
                pass
            take(word)
        elif word == "END":
            take("LIBRARY")
        elif word == "MACRO":
            macro = Macro(take())
            macros.append(macro)
            while (word := take()) != "END":
                if word == "SIZE":
                    words = statement()
                    if len(words) != 3 or words[1] != "BY":
                        raise CheckError(f"{path}: cannot read SIZE {' '.join(words)}")
                    macro.size = (number(words[0]), number(words[2]))
                elif word == "ORIGIN":
                    words = statement()
                    macro.origin = (number(words[0]), number(words[1]))
                elif word == "PIN":
                    pin = take()
                    while (word := take()) != "END":
                        if word == "PORT":
                            macro.pins += [(pin, layer, points) for layer, points in geometry(f"pin {pin}")]
                        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
                            statement()
                        else:
                            raise CheckError(f"{path}: cannot read {word} in pin {pin}")
                    take(pin)
                elif word == "OBS":
                    macro.obstructions += geometry("OBS")
                elif word in MACRO_STATEMENTS:
                    statement()
                else:
                    raise CheckError(f"{path}: cannot read {word} in macro {macro.name}")
            take(macro.name)
        else:
            raise CheckError(f"{path}: cannot read '{word}' (token {position})")

    if len(macros) != 1:
        raise CheckError(f"{path} holds {len(macros)} macros, one expected")
    macro = macros[0]
    if macro.size is None:
        raise CheckError(f"{path}: macro {macro.name} has no SIZE")
    if macro.origin != (0.0, 0.0):
        raise CheckError(f"{path}: macro {macro.name} has ORIGIN {macro.origin}, 0 0 expected")
    return macro


# GDS
def die_layer(layer_map):
    with open(layer_map) as stream:
        match = re.search(r"'DIEAREA\s*:\s*(\d+)/(\d+)'", stream.read())
    if not match:
        raise CheckError(f"{layer_map} names no DIEAREA layer")
    return int(match.group(1)), int(match.group(2))


def microns(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Obstructions, pins and drawn shapes clear of the notch.")
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--gds", required=True, help="the block's final GDS")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
    args = parser.parse_args()

    try:
        for path in (args.lef, args.gds, args.layer_map):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        macro = read_lef(args.lef)
        die_number, die_datatype = die_layer(args.layer_map)

        layout = kdb.Layout()
        layout.read(args.gds)
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CheckError(f"{args.gds} has {len(tops)} top cells, one expected")
        top = tops[0]
        dbu = layout.dbu
        die_index = layout.find_layer(die_number, die_datatype)
        if die_index is None:
            raise CheckError(f"{args.gds} has no DIEAREA layer {die_number}/{die_datatype}")
        outline = kdb.Region(top.begin_shapes_rec(die_index))
        outline.merge()
        if outline.is_empty():
            raise CheckError(f"{args.gds} draws no die outline on {die_number}/{die_datatype}")
    except (CheckError, OSError, RuntimeError) as error:
        print(f"FAIL notch: {error}")
        return 1

    def scaled(points):
        return kdb.Polygon([kdb.Point(round(x / dbu), round(y / dbu)) for x, y in points])

    # NOTCH
    box = kdb.Box(0, 0, round(macro.size[0] / dbu), round(macro.size[1] / dbu))
    if outline.bbox() != box:
        print(f"FAIL notch: the GDS outline spans {microns(outline.bbox(), dbu)}, "
              f"the LEF's SIZE {microns(box, dbu)}")
        return 1
    notch = kdb.Region(box) - outline
    if notch.is_empty():
        print(f"FAIL notch: the GDS outline fills the {macro.size[0]:g} x {macro.size[1]:g} um box, so there is no notch")
        return 1
    notch_text = ", ".join(microns(polygon.bbox(), dbu) for polygon in notch.each())
    edges = notch.edges()

    # LEF SHAPES
    failures = []
    for layer, points in macro.obstructions:
        shape = kdb.Region(scaled(points))
        if not (shape & notch).is_empty():
            failures.append(f"obstruction on {layer} {microns(shape.bbox(), dbu)} reaches into the notch")
    for pin, layer, points in macro.pins:
        shape = kdb.Region(scaled(points))
        if not (shape & notch).is_empty():
            failures.append(f"pin {pin} on {layer} {microns(shape.bbox(), dbu)} lies in the notch")
        elif (edges & shape).length() > 0:
            failures.append(f"pin {pin} on {layer} {microns(shape.bbox(), dbu)} lies on a notch edge")

    # GDS SHAPES
    # Shapes are fetched by a region query over the notch, and texts count only
    # strictly inside it, since a label on the L's edge is no fault.
    inner = notch.sized(-1)
    for index in layout.layer_indexes():
        if index == die_index:
            continue
        name = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}"
        for polygon in notch.each():
            query = top.begin_shapes_rec_overlapping(index, polygon.bbox())
            inside = kdb.Region(query) & notch
            if not inside.is_empty():
                failures.append(f"GDS layer {name} draws {inside.area() * dbu * dbu:.3f} um2 in the notch, "
                                f"within {microns(inside.bbox(), dbu)}")
            labels = kdb.Texts(top.begin_shapes_rec_overlapping(index, polygon.bbox())).interacting(inner)
            if not labels.is_empty():
                failures.append(f"GDS layer {name} has {labels.count()} label{'s' if labels.count() != 1 else ''} in the notch, "
                                f"first '{next(labels.each()).string}'")

    figure = (f"{macro.name}: notch {notch_text} um, {len(macro.obstructions)} obstructions and "
              f"{len(macro.pins)} pin shapes in {os.path.basename(args.lef)}, "
              f"{len(layout.layer_indexes()) - 1} GDS layers queried")
    if failures:
        for failure in failures[:SHOWN]:
            print(f"  {failure}")
        if len(failures) > SHOWN:
            print(f"  ... and {len(failures) - SHOWN} more")
        print(f"FAIL notch: {len(failures)} fault{'s' if len(failures) != 1 else ''}; {figure}")
        return 1
    print(f"PASS notch: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(netlist.run("notch", main))
