#!/usr/bin/env python3
"""Scan shift through every chain of the top's routed netlist and its lanes' netlists."""

import argparse
import re
import sys

import defs
import netlists

LANES = 4
LANE_CHAINS = 12
ORDER_WINDOW = 16


def chain_definitions():
    """Both levels' chains, with each lane block held against the lane's own definition."""
    lane_design, lane_chains = defs.read_chains(defs.folder() / defs.CHAIN_FILES["stirc_lane"])
    top_design, top_chains = defs.read_chains(defs.folder() / defs.CHAIN_FILES["stirc"])
    if (lane_design, top_design) != ("stirc_lane", "stirc"):
        raise defs.DefinitionError(f"chain definitions of {lane_design} and {top_design}")
    if len(lane_chains) != LANE_CHAINS or len(top_chains) != LANES * LANE_CHAINS:
        raise defs.DefinitionError(f"{len(lane_chains)} lane chains and {len(top_chains)} top chains")
    for index, chain in enumerate(top_chains):
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            raise defs.DefinitionError(f"top chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        for element in chain["elements"]:
            if element[0] == "block" and element[3] != lane_chains[element[2]]["length"]:
                raise defs.DefinitionError(f"top chain {index} takes {element[1]} chain {element[2]} as {element[3]} "
                                           f"flops, the lane's definition as {lane_chains[element[2]]['length']}")
    return lane_chains, top_chains


def order_probes(path, lane_chains, top_chains):
    """A task of the bench that compares every flop and latch with the bit that shift should have left in it."""
    lines = ["task automatic check_order(int p);"]
    for index, chain in enumerate(top_chains):
        position = 0
        for element in chain["elements"]:
            if element[0] == "block":
                for inner in lane_chains[element[2]]["elements"]:
                    position += inner[0] == "flop"
                    lines.append(f"  probe({index}, {position}, dut.{element[1]}.{defs.escaped(inner[1])}.Q, p);")
            else:
                # a lockup latch is open while clk is low, when the bench looks, so it shows its flop's bit
                position += element[0] == "flop"
                lines.append(f"  probe({index}, {position}, dut.{defs.escaped(element[1])}.Q, p);")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")
    return len(lines) - 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", default="scan")
    parser.add_argument("--lengthen", type=int, metavar="CHAIN",
                        help="expect one flop more on a chain than its definitions give")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie the scan data of the chain's first top flop low in the netlist copy")
    args = parser.parse_args()

    folder = netlists.BUILD / args.name
    print(f"commit {netlists.commit()}")
    lane, top = netlists.snapshot(folder / "netlists", [("stirc_lane.v", netlists.LANE_NETLIST),
                                                        ("stirc.v", netlists.TOP_NETLIST)])
    try:
        lane_chains, top_chains = chain_definitions()
        pins = defs.mode_plusargs("shift", ["clk", "rst_n", "ring_clk", "ring_rst_n", "jtag_tck", "jtag_trst_n",
                                            "jtag_tms", "jtag_tdi", "scan_mode", "scan_en", "scan_in", "scan_out",
                                            "jtag_tdo_en"])
    except defs.DefinitionError as error:
        netlists.fail(str(error))
    print(f"chain definitions: {defs.folder()}")

    lengths = [chain["length"] for chain in top_chains]
    print("chain  lane.chain  top flops  latches  lane flops  length")
    for index, chain in enumerate(top_chains):
        blocks = [element for element in chain["elements"] if element[0] == "block"]
        lane_flops = sum(element[3] for element in blocks)
        where = ",".join(f"{element[1][-1]}.{element[2]}" for element in blocks) or "-"
        print(f"{index:5d}  {where:<10s}  {chain['length'] - lane_flops:9d}  {chain['latches']:7d}  "
              f"{lane_flops:10d}  {chain['length']:6d}")

    if args.lengthen is not None:
        lengths[args.lengthen] += 1
        print(f"bad input: chain {args.lengthen} expected {lengths[args.lengthen]} flops long")
    if args.cut is not None:
        first = next(element[1] for element in top_chains[args.cut]["elements"] if element[0] == "flop")
        netlists.tie_pin(top, first, "SCD", "1'b0")

    (folder / "lengths.hex").write_text("".join(f"{length:04x}\n" for length in lengths))
    probes = order_probes(folder / "scan_order.svh", lane_chains, top_chains)
    print(f"{probes} flops and latches compared at each of the last {ORDER_WINDOW} shifts")
    sources = [*netlists.cell_models(), *netlists.sram_models(), lane, top, netlists.ROOT / "tests" / "gate" / "scan_tb.sv"]
    plusargs = [f"+lengths={folder / 'lengths.hex'}", f"+order_window={ORDER_WINDOW}", *pins]
    status, text = netlists.simulate(folder, sources, "scan_tb", plusargs, timeout=1800)
    for line in text.splitlines():
        if line.startswith(("SCAN", "FIGURE", "PINS")):
            print(line)
    if status or not re.search(r"^SCAN PASS", text, re.M) or re.search(r"SCAN (FAIL|MISS)|PINS FAIL", text):
        netlists.fail(f"scan shift; see {folder / 'run.log'}")
    print(f"PASS: {len(lengths)} chains shift unchanged, {min(lengths)} to {max(lengths)} flops, "
          f"every flop and latch in its defined place")


if __name__ == "__main__":
    sys.exit(main())
