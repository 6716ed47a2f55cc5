#!/usr/bin/env python3
# Layer density of the lane and the top as drawn, from their GDS, for the
# integration notes. Run with the Python that carries KLayout's module.

import argparse
import math
import sys

import klayout.db as db

# layer, GDS number, and the kit's density limits in percent:
# global least and most, then least and most in any 800 x 800 um window
LAYERS = [
    ("Activ", 1, (35, 55), (25, 65)),
    ("GatPoly", 5, (15, None), (None, None)),
    ("Metal1", 8, (35, 60), (25, 75)),
    ("Metal2", 10, (35, 60), (25, 75)),
    ("Metal3", 30, (35, 60), (25, 75)),
    ("Metal4", 50, (35, 60), (25, 75)),
    ("Metal5", 67, (35, 60), (25, 75)),
    ("TopMetal1", 126, (25, 70), (None, None)),
    ("TopMetal2", 134, (25, 70), (None, None)),
]
DRAWING = 0
FILLER = 22
SLIT = 24

WINDOW = 800.0
STEP = 400.0


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.areas[(ix, iy)] = (obj * dbu * dbu, tile.left * dbu, tile.bottom * dbu)


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"metal density: can't read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"metal density: {path} has {len(tops)} top cells, expected one")
    die = tops[0].dbbox()
    if die.empty() or die.area() <= 0:
        sys.exit(f"metal density: {path} is empty")
    return layout, tops[0], die


def layer_index(layout, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        index = layout.layer(number, datatype)
    return index


# Area of drawing plus fill less slots on a grid of STEP tiles that starts at
# (x0, y0), as {(ix, iy): (um2, left, bottom)}.
def tile_areas(layout, cell, number, x0, y0, threads):
    processor = db.TilingProcessor()
    processor.dbu = layout.dbu
    processor.threads = threads
    processor.tile_size(STEP, STEP)
    processor.tile_origin(x0, y0)
    processor.input("drawing", layout, cell.cell_index(), layer_index(layout, number, DRAWING))
    processor.input("filler", layout, cell.cell_index(), layer_index(layout, number, FILLER))
    processor.input("slit", layout, cell.cell_index(), layer_index(layout, number, SLIT))
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("var shapes = (drawing + filler) - slit; _output(areas, shapes.area(_tile.bbox))")
    processor.execute("metal density")
    return receiver.areas


# global density, and that of every 800 um window lying wholly in the die,
# from tile grids that start at either corner
def densities(layout, cell, die, number, threads, with_windows=True):
    columns = math.ceil(die.width() / STEP)
    rows = math.ceil(die.height() / STEP)
    grids = [(die.left, die.bottom), (die.right - columns * STEP, die.top - rows * STEP)]
    total = None
    windows = []
    for x0, y0 in grids if with_windows else grids[:1]:
        areas = tile_areas(layout, cell, number, x0, y0, threads)
        if total is None:
            total = 100.0 * sum(area for area, _, _ in areas.values()) / die.area()
        for (ix, iy), (_, left, bottom) in areas.items():
            if left < die.left - 1e-6 or bottom < die.bottom - 1e-6:
                continue
            if left + WINDOW > die.right + 1e-6 or bottom + WINDOW > die.top + 1e-6:
                continue
            area = sum(areas.get((ix + dx, iy + dy), (0.0,))[0] for dx in (0, 1) for dy in (0, 1))
            windows.append(100.0 * area / (WINDOW * WINDOW))
    return total, windows


def limit_text(least, most):
    if least is None and most is None:
        return "--"
    if most is None:
        return f"at least {least}"
    return f"{least} to {most}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="lane GDS")
    parser.add_argument("--top", required=True, help="top GDS with the lanes merged")
    parser.add_argument("--out", required=True, help="reStructuredText table to write")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--source", default="", help="the layouts' names as printed in the table's note")
    arguments = parser.parse_args()

    lane, lane_cell, lane_die = read_layout(arguments.lane)
    top, top_cell, top_die = read_layout(arguments.top)
    if top_die.width() < lane_die.width() or top_die.height() < 4 * lane_die.height():
        sys.exit(f"metal density: the top {top_die} can't hold four lanes of {lane_die}")

    rows = []
    drawn = 0
    for name, number, (least, most), (window_least, window_most) in LAYERS:
        lane_value, _ = densities(lane, lane_cell, lane_die, number, arguments.threads, False)
        top_value, windows = densities(top, top_cell, top_die, number, arguments.threads)
        if not windows:
            sys.exit(f"metal density: no 800 um window fits the top {top_die}")
        if top_value > 0:
            drawn += 1
        rows.append([
            name,
            f"{lane_value:.1f}",
            f"{top_value:.1f}",
            f"{min(windows):.1f} to {max(windows):.1f}",
            limit_text(least, most),
            limit_text(window_least, window_most),
        ])
        print(f"{name:10s} lane {lane_value:5.1f}%  top {top_value:5.1f}%  "
              f"windows {min(windows):5.1f} to {max(windows):5.1f}% ({len(windows)})", flush=True)
    if drawn < 5:
        sys.exit(f"metal density: only {drawn} layers hold shapes in {arguments.top}")

    header = ["layer", "lane (%)", "top (%)", "top, 800 um windows (%)",
              "kit, global (%)", "kit, window (%)"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(arguments.out, "w") as out:
        source = arguments.source or f"{arguments.lane} and {arguments.top}"
        out.write(f".. generated by flow/scripts/metal_density.py (make doc-tables) from {source}; do not edit\n\n")
        out.write(rule + "\n")
        out.write(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")


if __name__ == "__main__":
    main()
