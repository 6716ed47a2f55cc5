#!/usr/bin/env python3
"""Scan shift through every chain of the top's routed netlist and its lanes' netlists."""

import argparse
import re
import sys

import netlists

LANES = 4
LANE_CHAINS = 12


def lane_lengths(path):
    lengths = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if not (fields[0] == f"scan_in[{len(lengths)}]" and fields[-1] == f"scan_out[{len(lengths)}]"):
            netlists.fail(f"{path}: chain {len(lengths)} does not run from scan_in to scan_out")
        lengths.append(len(fields) - 2)
    if len(lengths) != LANE_CHAINS:
        netlists.fail(f"{path} holds {len(lengths)} chains, expected {LANE_CHAINS}")
    return lengths


def top_segments(path, netlist):
    """Flops and latches of each top segment, and the lane chain it enters.

    Lockup latches pass data while the clock is low, so they add no shift cycle.
    """
    masters = {name.lstrip("\\"): master for master, name in
               re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", netlist.read_text(), re.M)}
    segments = []
    for block in re.findall(r"- chain_\d+(.*?);", path.read_text(), re.S):
        start = re.search(r"START PIN scan_in\[(\d+)\]", block)
        stop = re.search(r"STOP u_lane(\d+) scan_in\[(\d+)\]", block)
        if not start or not stop:
            netlists.fail(f"{path}: a chain without START PIN or STOP lane pin")
        flops = latches = 0
        for name in re.findall(r"^\s+(\S+) \( IN \w+ \) \( OUT \w+ \)", block, re.M):
            master = masters.get(name.replace("\\", ""))
            if master is None:
                netlists.fail(f"{path}: {name} is not in {netlist.name}")
            if master.startswith("sg13g2_sdfrbpq_"):
                flops += 1
            elif master.startswith("sg13g2_dllrq_"):
                latches += 1
            else:
                netlists.fail(f"{path}: {name} is a {master}, neither a scan flop nor a lockup latch")
        segments.append((int(start[1]), int(stop[1]), int(stop[2]), flops, latches))
    if [segment[0] for segment in segments] != list(range(LANES * LANE_CHAINS)):
        netlists.fail(f"{path}: chains do not start at scan_in[0] to scan_in[{LANES * LANE_CHAINS - 1}] in order")
    return segments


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
    lane, top, lane_chains, top_chains = netlists.snapshot(folder / "netlists", [
        ("stirc_lane.v", netlists.LANE_NETLIST), ("stirc.v", netlists.TOP_NETLIST),
        ("lane_chains.txt", netlists.LANE_CHAINS), ("top_chains.def", netlists.TOP_CHAINS)])

    for chains, netlist in ((netlists.LANE_CHAINS, netlists.LANE_NETLIST), (netlists.TOP_CHAINS, netlists.TOP_NETLIST)):
        if chains.stat().st_mtime > netlist.stat().st_mtime:
            print(f"note: {chains.name} is newer than {netlist.name}, so the flow may be running again")

    lane_flops = lane_lengths(lane_chains)
    segments = top_segments(top_chains, top)
    lengths = []
    print("chain  lane.pin  top flops  latches  lane flops  length")
    for chain, lane_index, pin, flops, latches in segments:
        if lane_index != chain // LANE_CHAINS or pin != chain % LANE_CHAINS:
            netlists.fail(f"chain {chain} enters lane {lane_index} pin {pin}, but the top's scan_out[{chain}] "
                          f"is lane {chain // LANE_CHAINS} scan_out[{chain % LANE_CHAINS}]")
        length = flops + lane_flops[pin]
        lengths.append(length)
        print(f"{chain:5d}  {lane_index}.{pin:<7d} {flops:9d}  {latches:7d}  {lane_flops[pin]:10d}  {length:6d}")

    if args.lengthen is not None:
        lengths[args.lengthen] += 1
        print(f"bad input: chain {args.lengthen} expected {lengths[args.lengthen]} flops long")
    if args.cut is not None:
        first = re.search(rf"- chain_{args.cut}\s.*?ORDERED\s+(\S+) \( IN SCD \)", top_chains.read_text(), re.S)
        netlists.tie_pin(top, first[1].replace("\\", ""), "SCD", "1'b0")

    (folder / "lengths.hex").write_text("".join(f"{length:04x}\n" for length in lengths))
    sources = [*netlists.cell_models(), *netlists.sram_models(), lane, top, netlists.ROOT / "tests" / "gate" / "scan_tb.sv"]
    status, text = netlists.simulate(folder, sources, "scan_tb", [f"+lengths={folder / 'lengths.hex'}"], timeout=1800)
    for line in text.splitlines():
        if line.startswith(("SCAN", "FIGURE")):
            print(line)
    if status or not re.search(r"^SCAN PASS", text, re.M) or re.search(r"SCAN (FAIL|MISS)", text):
        netlists.fail(f"scan shift; see {folder / 'run.log'}")
    print(f"PASS: {len(lengths)} chains shift unchanged, {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    sys.exit(main())
