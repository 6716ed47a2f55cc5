#!/usr/bin/env python3
"""Four-state simulation of the top: control outputs known after reset."""

import argparse
import json
import os
import re
import sys

import netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="known")
    parser.add_argument("--netlists", action="store_true",
                        help="the routed netlists of the top and lane in place of the RTL")
    parser.add_argument("--unreset", metavar="INSTANCE",
                        help="tie the reset pin of a flop in the top's netlist copy high")
    parser.add_argument("--drop", metavar="FILE:TEXT",
                        help="simulate a copy of FILE without its first line that reads TEXT")
    args = parser.parse_args()

    folder = netlists.BUILD / args.name
    folder.mkdir(parents=True, exist_ok=True)
    print(f"commit {netlists.commit()}")
    design = json.loads((netlists.ROOT / os.environ.get("GATE_DESIGN", "designs/stirc.json")).read_text())
    design_files = [netlists.CLOCK_GATE_MODEL, *(netlists.ROOT / name for name in design["files"])]

    if args.drop:
        name, text = args.drop.split(":", 1)
        source = netlists.ROOT / name
        lines = source.read_text().splitlines(keepends=True)
        matches = [i for i, line in enumerate(lines) if line.strip() == text.strip()]
        if not matches:
            netlists.fail(f"{name} has no line '{text}'")
        del lines[matches[0]]
        copy = folder / "rtl" / source.name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text("".join(lines))
        design_files = [copy if path == source else path for path in design_files]
        print(f"bad input: {name} line {matches[0] + 1} ('{text.strip()}') left out")

    if args.netlists:
        lane, top = netlists.snapshot(folder / "netlists", [("stirc_lane.v", netlists.LANE_NETLIST),
                                                            ("stirc.v", netlists.TOP_NETLIST)])
        if args.unreset:
            netlists.tie_pin(top, args.unreset, "RESET_B", "1'b1")
        design_files = [*netlists.cell_models(), lane, top]
    sources = [*netlists.sram_models(), *design_files, netlists.ROOT / "tests" / "gate" / "known_tb.sv"]
    status, text = netlists.simulate(folder, sources, "known_tb", [], timeout=1800)
    for line in text.splitlines():
        if re.search(r"KNOWN|FIGURE|Error|error", line):
            print(line)
    if status or not re.search(r"^KNOWN PASS", text, re.M) or re.search(r"KNOWN FAIL", text):
        netlists.fail("control outputs unknown after reset, or the run failed")
    print("PASS: every control output known after reset, through idle and a burst")


if __name__ == "__main__":
    sys.exit(main())
