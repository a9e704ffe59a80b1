#!/usr/bin/env python3
# Run with openroad -python: make pin-table.

import argparse
import collections
import hashlib
import os
import re
import sys
import tomllib

import odb


class PinError(Exception):
    pass


def die_edges(block):
    """Edges of the die outline as (name, axis, coordinate, low, high), named by the side that they face."""
    points = [(point.x(), point.y()) for point in block.getDieAreaPolygon().getPoints()]
    if points[0] == points[-1]:
        points = points[:-1]
    box = block.getDieArea()
    edges = []
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        if x0 == x1:
            name = "west" if x0 == box.xMin() else "east" if x0 == box.xMax() else f"notch (x = {x0 / 1000:.3f})"
            edges.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            name = "south" if y0 == box.yMin() else "north" if y0 == box.yMax() else f"notch (y = {y0 / 1000:.3f})"
            edges.append((name, "y", y0, min(x0, x1), max(x0, x1)))
        else:
            raise PinError("the die outline has a slanted edge")
    return edges


def edge_of(shape, edges):
    for name, axis, coordinate, low, high in edges:
        if axis == "x" and coordinate in (shape.xMin(), shape.xMax()) and low <= shape.yMin() and shape.yMax() <= high:
            return name, axis
        if axis == "y" and coordinate in (shape.yMin(), shape.yMax()) and low <= shape.xMin() and shape.xMax() <= high:
            return name, axis
    return None, None


def bus_key(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


# Bump pads as the specification places them: a 16 um pad every 43.2 um in x
# and y, VDD centred at 21.6 + 43.2 i and VSS at 43.2 + 43.2 i, on the die and
# off the notch, joined to every M9 strap of its net under it.
BUMP_PITCH = 43.2
BUMP_PAD = 16.0
BUMP_FIRST = {"VDD": 21.6, "VSS": 43.2}
FEED_STEP = 2.0
FEED_POINT = 1.6


def bump_pads(block, units):
    """{rail: (pad centres, feed points)} from the M9 straps and the notch that the database reserves on M9."""
    notches = [obstruction.getBBox() for obstruction in block.getObstructions()
               if obstruction.isSystemReserved() and obstruction.getBBox().getTechLayer().getName() == "M9"]
    if len(notches) != 1:
        raise PinError(f"{len(notches)} reserved M9 boxes where the notch should be one")
    notch_x, notch_y = notches[0].xMin() / units, notches[0].yMin() / units
    die = block.getDieArea()
    width, height = die.xMax() / units, die.yMax() / units
    half = BUMP_PAD / 2
    found = {}
    for rail, first in BUMP_FIRST.items():
        net = block.findNet(rail)
        if net is None:
            raise PinError(f"no net {rail}")
        straps = [(box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units)
                  for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == "M9"]
        pads, points = [], 0
        centre_x = first
        while centre_x + half <= width + 1e-6:
            centre_y = first
            while centre_y + half <= height + 1e-6:
                if not (centre_x + half > notch_x and centre_y + half > notch_y):
                    fed = 0
                    for x_min, y_min, x_max, y_max in straps:
                        x = (x_min + x_max) / 2
                        if x < centre_x - half or x > centre_x + half:
                            continue
                        steps = int(round(BUMP_PAD / FEED_STEP))
                        for step in range(steps + 1):
                            y = centre_y - half + step * FEED_STEP
                            if y - FEED_POINT / 2 >= y_min and y + FEED_POINT / 2 <= y_max:
                                fed += 1
                    if fed:
                        pads.append((centre_x, centre_y))
                        points += fed
                centre_y += BUMP_PITCH
            centre_x += BUMP_PITCH
        if not pads:
            raise PinError(f"no bump pad of {rail} lands on an M9 strap")
        found[rail] = (pads, points, len(straps))
    return found


def read_chains(path):
    """[(clock, length)] of a chain list written at placement."""
    chains = []
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain"):
                match = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line.strip())
                if not match:
                    raise PinError(f"{path}: unread line {line.strip()!r}")
                chains.append((match.group(2), int(match.group(3))))
    if not chains:
        raise PinError(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Pin table of the top's final database.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=RUN=FILE",
                        help="a level's chain list written at placement, with its run")
    parser.add_argument("--config", help="sign-off configuration whose power sources must match the feed points")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.top):
        raise PinError(f"missing database {arguments.top}")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.top)
    block = database.getChip().getBlock()
    if block is None:
        raise PinError(f"{arguments.top} holds no block")
    units = block.getDbUnitsPerMicron()
    edges = die_edges(block)
    edge_order = [edge[0] for edge in edges]

    # SIGNAL AND SUPPLY PINS
    pins = []
    supplies = collections.defaultdict(collections.Counter)
    for terminal in block.getBTerms():
        shapes = [box for pin in terminal.getBPins() for box in pin.getBoxes()]
        if not shapes:
            raise PinError(f"{terminal.getName()} has no pin shape")
        if terminal.getSigType() in ("POWER", "GROUND"):
            for shape in shapes:
                supplies[terminal.getName()][(shape.getTechLayer().getName(), min(shape.getDX(), shape.getDY()))] += 1
            continue
        if len(shapes) != 1:
            raise PinError(f"{terminal.getName()} has {len(shapes)} pin shapes")
        shape = shapes[0]
        edge, axis = edge_of(shape, edges)
        if edge is None:
            raise PinError(f"{terminal.getName()} lies on no edge of the die")
        centre = ((shape.xMin() + shape.xMax()) / 2 / units, (shape.yMin() + shape.yMax()) / 2 / units)
        along = centre[1] if axis == "x" else centre[0]
        pins.append((edge, along, terminal.getName(), terminal.getIoType().lower(), shape.getTechLayer().getName(),
                     centre, shape.getDX() / units, shape.getDY() / units))
    pins.sort(key=lambda pin: (edge_order.index(pin[0]), pin[1]))

    groups = collections.OrderedDict()
    for edge, along, name, direction, layer, _, _, _ in sorted(pins, key=lambda pin: (edge_order.index(pin[0]),
                                                                                     bus_key(pin[2]))):
        bus, index = bus_key(name)
        group = groups.setdefault((edge, bus, direction, layer), {"indices": [], "along": []})
        group["indices"].append(index)
        group["along"].append(along)

    hasher = hashlib.sha256()
    with open(arguments.top, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 22), b""):
            hasher.update(chunk)

    # TABLES
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    def relative(path):
        return os.path.relpath(os.path.abspath(path), repository)

    lines = [
        ".. This file is generated by scripts/pin_table.py (make pin-table). Do not edit it.",
        "",
        f"Generated by ``scripts/pin_table.py`` (``make pin-table``) from the top's final",
        f"database of run {arguments.top_run} (``{relative(arguments.top)}``, SHA-256",
        f"``{hasher.hexdigest()[:12]}``), do not edit.",
        "Positions are in die coordinates (um). Pin positions are the centres of the",
        "pin shapes, and a bus's span gives its lowest and highest centre along the",
        "edge, whose bits need not be adjacent or in order. The bump pads follow the",
        "specification's rule (Supply bumps) on the database's M9 straps, and their feed",
        "points are checked against the sign-off configuration"
        + (f" (``{relative(arguments.config)}``)."
           if arguments.config else ", which was not given here."),
        "The chain table reads the chain lists that placement wrote for each level.",
        "",
        ".. list-table:: Signal pins by edge",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Signal",
        "     - Direction",
        "     - Layer",
        "     - Pins",
        "     - Span along the edge (um)",
    ]
    for (edge, bus, direction, layer), group in groups.items():
        indices = [index for index in group["indices"] if index >= 0]
        label = f"{bus}[{max(indices)}:{min(indices)}]" if indices else bus
        coordinate = "y" if edge in ("west", "east") else "x"
        low, high = min(group["along"]), max(group["along"])
        span = f"{coordinate} {low:.3f}" if low == high else f"{coordinate} {low:.3f} to {high:.3f}"
        lines += [
            f"   * - {edge}",
            f"     - ``{label}``",
            f"     - {direction}",
            f"     - {layer}",
            f"     - {len(group['along'])}",
            f"     - {span}",
        ]

    lines += [
        "",
        ".. list-table:: Supply pins",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Layer",
        "     - Strap width (um)",
        "     - Shapes",
    ]
    for net in sorted(supplies):
        for (layer, width), count in sorted(supplies[net].items()):
            lines += [f"   * - ``{net}``", f"     - {layer}", f"     - {width / units:.3f}", f"     - {count}"]

    lines += [
        "",
        ".. list-table:: Supply bumps on the M9 straps",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Pads",
        "     - Pad centres x (um)",
        "     - Pad centres y (um)",
        "     - M9 straps",
        "     - Feed points",
    ]
    sources = {}
    if arguments.config:
        with open(arguments.config, "rb") as config:
            sources = tomllib.load(config).get("power", {}).get("sources", {})
    pads_by_rail = bump_pads(block, units)
    for rail, (pads, points, straps) in pads_by_rail.items():
        if arguments.config and len(sources.get(rail, [])) != points:
            raise PinError(f"{rail}: {points} feed points on the straps, {len(sources.get(rail, []))} in {arguments.config}")
        xs = sorted({round(x, 3) for x, _ in pads})
        ys = sorted({round(y, 3) for _, y in pads})
        lines += [
            f"   * - ``{rail}``",
            f"     - {len(pads)}",
            f"     - {xs[0]:.1f} to {xs[-1]:.1f}",
            f"     - {ys[0]:.1f} to {ys[-1]:.1f}",
            f"     - {straps}",
            f"     - {points}",
        ]

    lines += [
        "",
        ".. list-table:: Bump pad centres by row",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - y (um)",
        "     - x (um)",
    ]
    for rail, (pads, _, _) in pads_by_rail.items():
        for row in sorted({y for _, y in pads}):
            xs = sorted(x for x, y in pads if y == row)
            lines += [f"   * - ``{rail}``", f"     - {row:.1f}", f"     - {', '.join(f'{x:.1f}' for x in xs)}"]

    if arguments.chains:
        lines += [
            "",
            ".. list-table:: Scan chains",
            "   :header-rows: 1",
            "",
            "   * - Level",
            "     - Run",
            "     - Chains",
            "     - Shift clock",
            "     - Flops",
            "     - Lengths",
        ]
        for entry in arguments.chains:
            level, run, path = entry.split("=", 2)
            by_clock = collections.OrderedDict()
            for clock, length in read_chains(path):
                by_clock.setdefault(clock, []).append(length)
            for clock, lengths in by_clock.items():
                span = f"{min(lengths)}" if min(lengths) == max(lengths) else f"{min(lengths)} to {max(lengths)}"
                lines += [
                    f"   * - ``{level}``",
                    f"     - {run}",
                    f"     - {len(lengths)}",
                    f"     - ``{clock}``",
                    f"     - {sum(lengths)}",
                    f"     - {span}",
                ]

    name_width = max(len(pin[2]) for pin in pins) + 4
    rule = " ".join(["=" * name_width, "=" * 8, "=" * 9, "=" * 5, "=" * 9, "=" * 9, "=" * 13])
    lines += ["", "Every signal pin, by edge and position:", "", rule,
              " ".join(["Pin".ljust(name_width), "Edge".ljust(8), "Direction", "Layer", "x (um)".ljust(9),
                        "y (um)".ljust(9), "Size (um)"]), rule]
    for edge, _, name, direction, layer, centre, width, height in pins:
        lines.append(" ".join([f"``{name}``".ljust(name_width), edge.ljust(8), direction.ljust(9), layer.ljust(5),
                               f"{centre[0]:.3f}".ljust(9), f"{centre[1]:.3f}".ljust(9),
                               f"{width:.3f} x {height:.3f}"]))
    lines.append(rule)

    with open(arguments.out + ".new", "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(arguments.out + ".new", arguments.out)
    print(f"PASS pin_table: {len(pins)} signal pins on {len(set(pin[0] for pin in pins))} edges, {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (PinError, OSError) as error:
        print(f"FAIL pin_table: {error}")
        status = 1
    except Exception as error:  # noqa: BLE001
        print(f"FAIL pin_table: crashed with {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    os._exit(status)
