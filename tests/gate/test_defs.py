#!/usr/bin/env python3
"""Writes the chain, BIST and test pin definitions from the routed netlists, the TAP's RTL and the constraints."""

import argparse
import filecmp
import fnmatch
import os
import pathlib
import re
import subprocess
import sys
import tomllib

import defs
import netlists

GENERATOR = "tests/gate/test_defs.py"
REWRITE = defs.REWRITE
TAP_RTL = defs.ROOT / "rtl" / "top" / "stirc_tap.sv"
LIMITS = defs.ROOT / os.environ.get("GATE_LIMITS", "signoff/stirc.limits.toml")
CONSTRAINTS = defs.ROOT / "constraints" / "stirc"

# the lane's fail flags, lowest bit first, and the memory that sets each
LANE_MEMORIES = ["u_mem_ant0", "u_mem_ant1", "u_mem_pref", "u_mem_surv"]

TEST_PORTS = ["clk", "rst_n", "ring_clk", "ring_rst_n", "jtag_tck", "jtag_trst_n", "jtag_tms", "jtag_tdi",
              "jtag_tdo", "jtag_tdo_en", "scan_mode", "scan_en", "scan_in", "scan_out"]

# what each port does in a mode where the constraints neither clock it nor hold it
ROLES = {
    "rst_n": {"func": "reset, active low", "jtag": "reset, active low", "bist": "reset, active low",
              "shift": "1", "capture": "data in"},
    "ring_rst_n": {"func": "reset, active low", "jtag": "reset, active low", "bist": "reset, active low",
                   "shift": "1", "capture": "data in"},
    "ring_clk": {"shift": "x, ring on clk", "capture": "x, ring on clk"},
    "jtag_trst_n": {"jtag": "reset, active low", "bist": "reset, active low"},
    "jtag_tms": {"func": "x", "jtag": "data in", "bist": "data in", "shift": "x", "capture": "x"},
    "jtag_tdi": {"func": "x", "jtag": "data in", "bist": "data in", "shift": "x", "capture": "x"},
    "jtag_tdo": {"func": "x", "jtag": "data out, falling jtag_tck", "bist": "data out, falling jtag_tck",
                 "shift": "x", "capture": "x"},
    "jtag_tdo_en": {"func": "0", "jtag": "data out, falling jtag_tck", "bist": "data out, falling jtag_tck",
                    "shift": "0", "capture": "0"},
    "scan_in": {"shift": "data in", "capture": "x"},
    "scan_out": {"func": "x", "jtag": "x", "bist": "x", "shift": "data out", "capture": "x"},
}


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


# scan chains

def chains(lane, top):
    lane_chains = defs.trace_chains(lane)
    top_chains = defs.trace_chains(top, {lane.name: lane_chains})
    for design, found in ((lane.name, lane_chains), (top.name, top_chains)):
        for index, chain in enumerate(found):
            if chain["scan_out"] != f"scan_out[{index}]":
                raise defs.DefinitionError(f"{design}: chain {index} from {chain['scan_in']} ends at {chain['scan_out']}")
    return lane_chains, top_chains


# BIST

def driver_map(netlist):
    drivers = {}
    for instance, pins in netlist.pins.items():
        master = netlist.masters[instance]
        for pin, net in pins.items():
            if pin in defs.OUTPUT_PINS or (master.startswith("RM_") and pin.startswith("A_DOUT")):
                drivers[net] = (instance, pin)
    return drivers


def memories_behind(netlist, drivers, net, depth):
    """Memories in the fan-in of a net, through logic and up to depth registers."""
    found = set()
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        net, registers = frontier.pop()
        if (net, registers) in seen or net not in drivers:
            continue
        seen.add((net, registers))
        instance, pin = drivers[net]
        master = netlist.masters[instance]
        if master.startswith("RM_"):
            found.add(instance)
        elif defs.SCAN_FLOP.match(master) or master.startswith("sg13g2_dfrbp"):
            if registers < depth:
                frontier.append((netlist.pins[instance]["D"], registers + 1))
        elif not master.startswith("sg13g2_tie"):
            frontier += [(other, registers) for name, other in netlist.pins[instance].items()
                         if name not in defs.OUTPUT_PINS]
    return found


def memory_bits(lane, top):
    """Each memory and its bit of the status fail flags, from the logic in front of the lane's flag outputs."""
    drivers = driver_map(lane)
    flags = []
    for bit in lane.port_bits("bist_fail"):
        behind = memories_behind(lane, drivers, bit, 4)
        if len(behind) != 1:
            raise defs.DefinitionError(f"{lane.name}: {bit} follows {len(behind)} memories ({', '.join(sorted(behind))})")
        flags.append(behind.pop())
    if [name.split(".")[0] for name in flags] != LANE_MEMORIES:
        raise defs.DefinitionError(f"{lane.name}: the fail flags follow {flags}, expected {LANE_MEMORIES} in order")
    lanes = sorted((name for name, master in top.masters.items() if master == lane.name),
                   key=lambda name: int(re.search(r"(\d+)$", name)[1]))
    if lanes != [f"u_lane{index}" for index in range(len(lanes))]:
        raise defs.DefinitionError(f"{top.name}: lane instances {lanes}")
    return [(4 * index + bit, f"{name}.{memory}", lane.masters[memory])
            for index, name in enumerate(lanes) for bit, memory in enumerate(flags)]


def tap_registers(top):
    """Codes and register lengths from the TAP's RTL, held against the register widths in the netlist."""
    text = TAP_RTL.read_text()
    codes = {name: code for name, code in re.findall(r"localparam logic \[\d+:0\] IR_(\w+) = \d+'b([01]+);", text)}
    idcode = re.search(r"localparam logic \[31:0\] IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);", text)
    capture = re.search(r"state == CAPTURE_IR\) begin\s+ir_shift <= IR_(\w+);", text)
    taps = {name: int(bit) + 1 for name, bit in re.findall(r"IR_(\w+):\s+dr_next\[(\d+)\] = tdi;", text)}
    if sorted(codes) != ["BIST_START", "BIST_STATUS", "IDCODE"] or not idcode or not capture or not taps:
        raise defs.DefinitionError(f"{TAP_RTL.name}: instruction codes, IDCODE value or register taps not found")
    widths = {}
    for name in top.masters:
        match = re.match(r"u_tap\.(ir_shift|ir|dr_shift)\[(\d+)\]", name)
        if match:
            widths[match[1]] = max(widths.get(match[1], 0), int(match[2]) + 1)
    length = len(next(iter(codes.values())))
    if widths.get("ir_shift") != length or widths.get("ir") != length:
        raise defs.DefinitionError(f"{top.name}: instruction register of {widths.get('ir_shift')} and "
                                   f"{widths.get('ir')} flops, RTL codes of {length} bits")
    if widths.get("dr_shift", 0) < max(taps.values()):
        raise defs.DefinitionError(f"{top.name}: data shift register of {widths.get('dr_shift')} flops")
    codes["BYPASS"] = "1" * length
    lengths = {name: taps.get(name, 1) for name in codes}
    return length, codes, lengths, int(idcode[1].replace("_", ""), 16), codes[capture[1]]


def bist_cycles(run, lane_netlist, top_netlist):
    """The cycle count of the last gate-level BIST run, which must have passed on these netlists."""
    log = run / "run.log"
    for copy, source in ((run / "netlists" / "stirc_lane.v", lane_netlist), (run / "netlists" / "stirc.v", top_netlist)):
        if not copy.exists() or not filecmp.cmp(copy, source, shallow=False):
            raise defs.DefinitionError(f"the BIST run in {run} did not simulate {source}; run make gate-bist first")
    text = log.read_text() if log.exists() else ""
    found = re.search(r"^FIGURE bist_cycles (\d+)", text, re.M)
    if not found or not re.search(r"^BIST PASS$", text, re.M) or "BIST FAIL" in text:
        raise defs.DefinitionError(f"{log} holds no passing BIST run")
    return int(found[1])


def write_bist(path, top, memories, registers, cycles, source):
    ir_length, codes, lengths, idcode, capture = registers
    status = lengths["BIST_STATUS"]
    flags = len(memories)
    if status != flags + 2:
        raise defs.DefinitionError(f"BIST_STATUS is {status} bits for {flags} fail flags, done and passed")
    passed = (1 << (flags + 1)) | (1 << flags)
    lines = [f"# generated by {GENERATOR} from {source}; {REWRITE} writes it again",
             f"design {top.name}",
             "",
             "# instruction register: length and Capture-IR value; every code not listed selects BYPASS",
             f"ir {ir_length} capture {capture}",
             *[f"instruction {name} {code} register {name}" for name, code in codes.items()],
             "",
             "# data registers, shifted in and out least significant bit first: length and Capture-DR value (hex)",
             f"register IDCODE length {lengths['IDCODE']} capture {idcode:08X}",
             f"register BIST_START length {lengths['BIST_START']} capture 0",
             f"register BIST_STATUS length {status} capture 00000",
             f"register BYPASS length {lengths['BYPASS']} capture 0",
             "field IDCODE 31 28 version",
             "field IDCODE 27 12 part",
             "field IDCODE 11 1 manufacturer",
             "field IDCODE 0 0 marker",
             "field BIST_START 0 0 start",
             f"field BIST_STATUS {flags + 1} {flags + 1} done",
             f"field BIST_STATUS {flags} {flags} passed",
             f"field BIST_STATUS {flags - 1} 0 fail",
             "",
             "# March C- memories: the BIST_STATUS fail bit of each",
             *[f"memory {bit} {name} {master}" for bit, name, master in memories],
             "",
             "# BIST_STATUS after a run: the value of a pass, and the bits that a fail sets with done",
             f"pass {passed:05X}",
             f"fail_mask {(1 << flags) - 1:05X}",
             "",
             "# the run: TAP and core reset, register lengths, start, status reads until done, result",
             "step reset",
             "step length IDCODE",
             "step length BIST_STATUS",
             "step length BYPASS",
             "step ir BIST_START",
             "step dr BIST_START 1",
             "step ir BIST_STATUS",
             "step poll BIST_STATUS done 200",
             "step expect BIST_STATUS pass",
             "",
             "# core clock cycles from the first Shift-IR edge of BIST_START to the TCK edge that samples done,",
             "# on the routed netlists, and the limit",
             f"cycles {cycles}",
             "limit 50000",
             ""]
    path.write_text("\n".join(lines))


# test pins

def mode_constraints(mode, ports, folder):
    listing = folder / "ports.txt"
    listing.write_text("".join(f"{port}\n" for port in ports))
    done = subprocess.run(["tclsh", str(defs.ROOT / "tests" / "gate" / "sdc_ports.tcl"),
                           str(CONSTRAINTS / f"{mode}.sdc"), str(listing)], capture_output=True, text=True)
    if done.returncode:
        raise defs.DefinitionError(f"constraints of mode {mode} not read: {done.stderr.strip()[-400:]}")
    found = {"clock": {}, "case": {}, "input": {}, "output": {}, "max_delay": {}, "false_path": {}}
    for line in done.stdout.splitlines():
        words = line.split()
        if words[0] == "clock":
            found["clock"][words[3]] = (words[1], float(words[2]))
        elif words[0] == "case":
            found["case"][words[1]] = words[2]
        elif words[0] in ("input", "output"):
            found[words[0]].setdefault(words[1], {"clock": words[2], "edge": words[3]})[words[4]] = float(words[5])
        elif words[0] == "max_delay":
            found["max_delay"][words[1]] = float(words[2])
        elif words[0] == "false_path":
            found["false_path"][words[1]] = words[2]
        else:
            raise defs.DefinitionError(f"mode {mode}: line not understood: {line}")
    return found


def limits_budget(limits, port, mode, kind):
    """The port budget that the sign-off limits set, a named pattern before the catch-all."""
    entries = [entry for entry in limits.get("timing", {}).get("port", []) if mode in entry["modes"]
               and any(fnmatch.fnmatchcase(port, pattern) for pattern in entry["name"])]
    entries.sort(key=lambda entry: entry["name"] == ["*"])
    return entries[0].get(f"{kind}_ns") if entries else None


def pin_rows(top, folder):
    limits = tomllib.loads(LIMITS.read_text())
    constraints = {mode: mode_constraints(mode, top.all_port_bits(), folder) for mode in defs.MODES}
    for entry in limits["timing"]["clock"]:
        for mode in entry["modes"]:
            clock = constraints[mode]["clock"].get(entry["name"])
            if clock and clock[1] != entry["period_ns"]:
                raise defs.DefinitionError(f"mode {mode}: clock {entry['name']} is {clock} in the constraints, "
                                           f"{entry['period_ns']} ns in the limits")
    rows = []
    timing = []
    for port in TEST_PORTS:
        if port not in top.ports:
            raise defs.DefinitionError(f"{top.name} has no port {port}")
        direction, width = top.ports[port]
        bit = top.port_bits(port)[0]
        values = []
        budgets = {}
        for mode in defs.MODES:
            found = constraints[mode]
            cases = {found["case"].get(each) for each in top.port_bits(port)}
            if bit in found["clock"]:
                value = f"clock {found['clock'][bit][1]:g} ns"
            elif len(cases) == 1 and None not in cases:
                value = cases.pop()
            elif port in ROLES and mode in ROLES[port]:
                value = ROLES[port][mode]
            else:
                raise defs.DefinitionError(f"no value or role for {port} in mode {mode}")
            values.append(value)
            budgets.setdefault(budget(found, bit, port, mode, limits), []).append(mode)
        rows.append((port, direction, str(width or 1), *values))
        timing += [(port, ", ".join(modes), text) for text, modes in budgets.items()]
    return rows, timing


def budget(found, bit, port, mode, limits):
    if bit in found["clock"]:
        return f"clock {found['clock'][bit][0]}, period {found['clock'][bit][1]:g} ns"
    if bit in found["case"]:
        return f"held at {found['case'][bit]}, untimed"
    parts = []
    for kind in ("input", "output"):
        delay = found[kind].get(bit)
        if not delay:
            continue
        edge = "rising" if delay["edge"] == "rise" else "falling"
        parts.append(f"{kind} delay {delay['max']:g} ns max, {delay['min']:g} ns min, "
                     f"{'from' if kind == 'input' else 'to'} the {edge} edge of {delay['clock']}")
        expected = limits_budget(limits, port, mode, kind)
        if expected is not None and [delay["min"], delay["max"]] != [float(value) for value in expected]:
            raise defs.DefinitionError(f"mode {mode}: {kind} delay of {bit} is {delay['min']} to {delay['max']} ns, "
                                       f"the limits give {expected}")
    if bit in found["max_delay"]:
        parts.append(f"at most {found['max_delay'][bit]:g} ns to every register")
    check = found["false_path"].get(bit)
    if check == "both":
        parts = ["untimed"]
    elif check == "hold":
        parts.append("no hold check")
    return ", ".join(parts) if parts else "untimed"


def table(rows, heading):
    widths = [max(len(str(row[column])) for row in [heading, *rows]) for column in range(len(heading))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(heading, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def write_pins(path, top, rows, timing, source):
    lines = [f".. generated by {GENERATOR} from {source}; {REWRITE} writes it again",
             "",
             "Test pins",
             "=========",
             "",
             f"The test ports of ``{top.name}`` and the value or role of each in the five timing modes. A value",
             "of 0 or 1 holds the port there, x means that the port is not used, and a bus takes the value on",
             "every bit. Outputs that read 0 are driven low by the design.",
             "",
             *table([(f"``{row[0]}``", *row[1:]) for row in rows], ["port", "direction", "width", *defs.MODES]),
             "",
             "Timing",
             "------",
             "",
             "Budgets at the ports in each mode, as the constraints set them and the sign-off limits hold them.",
             "",
             *table([(f"``{row[0]}``", *row[1:]) for row in timing], ["port", "modes", "budget"]),
             ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--bist-run", type=pathlib.Path, default=netlists.BUILD / "bist",
                        help="the gate-level BIST run whose cycle count goes into the BIST definition")
    parser.add_argument("--cycles", type=int, help="the cycle count to write, in place of the BIST run's")
    parser.add_argument("--check", action="store_true", help="compare the files written with the committed ones")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        lane = defs.Netlist(netlists.LANE_NETLIST)
        top = defs.Netlist(netlists.TOP_NETLIST, {lane.name: lane})
        lane_chains, top_chains = chains(lane, top)
        defs.write_chains(args.out / defs.CHAIN_FILES[lane.name], lane.name, lane_chains, GENERATOR,
                          f"the routed netlist of {lane.name}")
        defs.write_chains(args.out / defs.CHAIN_FILES[top.name], top.name, top_chains, GENERATOR,
                          f"the routed netlists of {top.name} and {lane.name}")
        print(f"{lane.name}: {len(lane_chains)} chains of {min(c['length'] for c in lane_chains)} to "
              f"{max(c['length'] for c in lane_chains)} flops")
        print(f"{top.name}: {len(top_chains)} chains of {min(c['length'] for c in top_chains)} to "
              f"{max(c['length'] for c in top_chains)} flops, {sum(c['latches'] for c in top_chains)} lockup latches")

        memories = memory_bits(lane, top)
        registers = tap_registers(top)
        cycles = args.cycles
        if cycles is None:
            cycles = bist_cycles(args.bist_run, netlists.LANE_NETLIST, netlists.TOP_NETLIST)
        write_bist(args.out / defs.BIST_FILE, top, memories, registers, cycles,
                   f"the routed netlists, {TAP_RTL.relative_to(defs.ROOT)} and the gate-level BIST run")
        defs.read_bist(args.out / defs.BIST_FILE)
        print(f"BIST: {len(memories)} memories, instruction register of {registers[0]} bits, {cycles} cycles")

        rows, timing = pin_rows(top, args.out)
        write_pins(args.out / defs.PINS_FILE, top, rows, timing,
                   f"the routed netlist of {top.name}, {CONSTRAINTS.relative_to(defs.ROOT)} and "
                   f"{LIMITS.relative_to(defs.ROOT)}")
        defs.read_pins(args.out / defs.PINS_FILE)
        print(f"test pins: {len(rows)} ports in {len(defs.MODES)} modes")
    except defs.DefinitionError as error:
        fail(str(error))
    finally:
        (args.out / "ports.txt").unlink(missing_ok=True)

    if args.check:
        names = [*defs.CHAIN_FILES.values(), defs.BIST_FILE, defs.PINS_FILE]
        stale = [name for name in names if not (defs.COMMITTED / name).exists()
                 or not filecmp.cmp(args.out / name, defs.COMMITTED / name, shallow=False)]
        if stale:
            fail(f"committed definitions differ from the netlists: {', '.join(stale)} (diff against {args.out})")
        print(f"PASS: the {len(names)} committed definitions equal those written from the netlists")


if __name__ == "__main__":
    sys.exit(main())
