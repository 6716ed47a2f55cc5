#!/usr/bin/env python3
# Pin locations of a placed block by edge, from its DEF: a table of signal
# groups and supply taps for the integration notes, and every pin as CSV.

import argparse
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\w+)")
USE = re.compile(r"\+\s+USE\s+(\w+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    sys.exit(f"pin table: {message}")


def read_def(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")

    units = None
    die = None
    start = None
    for number, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            values = [int(value) for value in re.findall(r"-?\d+", line)]
            if len(values) != 4:
                fail(f"a die that is not a rectangle: {line}")
            die = values
        elif line.startswith("PINS "):
            start = number
            break
    if units is None or die is None or start is None:
        fail(f"{path} has no UNITS, DIEAREA or PINS section")
    count = int(lines[start].split()[1])

    # Each pin is a list of its shapes: (layer, x0, y0, x1, y1) in um.
    pins = []
    current = None
    layer = None
    for line in lines[start + 1:]:
        if line.startswith("END PINS"):
            break
        match = PIN_START.match(line)
        if match:
            current = {"name": match.group(1).replace("\\", ""), "direction": "", "use": "SIGNAL", "shapes": []}
            pins.append(current)
        if current is None:
            fail(f"a line outside any pin: {line.strip()}")
        if DIRECTION.search(line):
            current["direction"] = DIRECTION.search(line).group(1)
        if USE.search(line):
            current["use"] = USE.search(line).group(1)
        match = LAYER.search(line)
        if match:
            layer = [match.group(1)] + [int(value) for value in match.groups()[1:]]
        match = PLACEMENT.search(line)
        if match:
            if layer is None:
                fail(f"pin {current['name']} is placed before its layer is given")
            if match.group(4) != "N":
                fail(f"pin {current['name']} has orientation {match.group(4)}, only N is read")
            x, y = int(match.group(2)), int(match.group(3))
            name, x0, y0, x1, y1 = layer
            current["shapes"].append((name, (x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
            layer = None
    else:
        fail(f"{path} has no END PINS")

    if len(pins) != count:
        fail(f"{path} declares {count} pins and holds {len(pins)}")
    for pin in pins:
        if not pin["shapes"]:
            fail(f"pin {pin['name']} has no placed shape")
    return [value / units for value in die], pins


def edge_of(die, shape):
    _, x0, y0, x1, y1 = shape
    distances = {
        "west": x0 - die[0],
        "east": die[2] - x1,
        "south": y0 - die[1],
        "north": die[3] - y1,
    }
    return min(distances, key=distances.get)


# position along the edge: y on the west and east edges, x on the others
def along(edge, shape):
    _, x0, y0, x1, y1 = shape
    if edge in ("west", "east"):
        return (y0 + y1) / 2
    return (x0 + x1) / 2


def group_name(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--table", required=True, help="reStructuredText tables to write")
    parser.add_argument("--csv", required=True, help="every pin shape, one a line")
    parser.add_argument("--source", default="", help="the DEF's name as printed in the outputs")
    arguments = parser.parse_args()
    source = arguments.source or arguments.def_file

    die, pins = read_def(arguments.def_file)
    edge_order = ["west", "south", "east", "north"]

    # signal pins: groups of bits on one edge and layer
    groups = defaultdict(list)
    taps = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            for shape in pin["shapes"]:
                taps.append((pin["name"], edge_of(die, shape), shape))
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(die, shape)
        base, bit = group_name(pin["name"])
        groups[(edge, base, pin["direction"], shape[0])].append((bit, along(edge, shape), pin["name"]))

    if not taps:
        fail("no supply pins")

    signal_rows = []
    for key in sorted(groups, key=lambda key: (edge_order.index(key[0]),
                                               min(position for _, position, _ in groups[key]))):
        edge, base, direction, layer = key
        members = groups[key]
        low = min(members, key=lambda member: member[1])
        high = max(members, key=lambda member: member[1])
        bits = [bit for bit, _, _ in members if bit is not None]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        if len(members) == 1:
            span = f"{low[1]:.2f}"
            pitch = "--"
        else:
            span = f"{low[1]:.2f} ({low[2]}) to {high[1]:.2f} ({high[2]})"
            positions = sorted(position for _, position, _ in members)
            steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
            pitch = f"{min(steps):.2f}" if len(steps) == 1 else f"{min(steps):.2f} to {max(steps):.2f}"
        signal_rows.append([edge, name, direction.lower(), len(members), layer, span, pitch])

    tap_rows = []
    for name, edge, (layer, x0, y0, x1, y1) in sorted(taps, key=lambda tap: (tap[0], tap[1], tap[2][1])):
        tap_rows.append([name, edge, layer, f"{(x0 + x1) / 2:.2f}", f"{(y0 + y1) / 2:.2f}",
                         f"{x1 - x0:.2f} x {y1 - y0:.2f}"])

    with open(arguments.table, "w") as out:
        out.write(f".. generated by flow/scripts/pin_table.py (make doc-tables) from {source}; do not edit\n\n")
        out.write(f"Die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, origin at its south-west corner. "
                  "Positions are the centre of each pin shape along its edge (y on the west and east edges, "
                  "x on the south and north edges), in um.\n\n")
        out.write(table(["edge", "pins", "direction", "count", "layer", "position (um)", "pitch (um)"], signal_rows))
        out.write("\n")
        out.write(table(["rail", "edge", "layer", "x (um)", "y (um)", "size (um)"], tap_rows))

    with open(arguments.csv, "w") as out:
        out.write(f"# generated by flow/scripts/pin_table.py (make doc-tables) from {source}\n")
        out.write("pin,direction,use,edge,layer,x0_um,y0_um,x1_um,y1_um\n")
        for pin in sorted(pins, key=lambda pin: pin["name"]):
            for shape in pin["shapes"]:
                layer, x0, y0, x1, y1 = shape
                out.write(f"{pin['name']},{pin['direction']},{pin['use']},{edge_of(die, shape)},{layer},"
                          f"{x0:.3f},{y0:.3f},{x1:.3f},{y1:.3f}\n")

    print(f"pin table: {len(pins)} pins, {len(signal_rows)} signal groups, {len(tap_rows)} supply taps")


if __name__ == "__main__":
    main()
