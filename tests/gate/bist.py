#!/usr/bin/env python3
"""BIST through the TAP on the routed netlists of the top and its four lanes."""

import argparse
import re
import sys

import defs
import netlists

WRITE = "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
THROUGH = "dr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
READ = "dr_r<=memory[ADDR_MUX];"
CORE = "SRAM_1P_behavioral_bm_bist"


def plant(folder, width, address, bit, value, memory):
    """Copies the macro's model and the core model under a new name, with one cell stuck in one memory instance."""
    macro = netlists.SRAM / f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.v"
    core = (netlists.SRAM / netlists.SRAM_CORE).read_text()
    for line in (WRITE, THROUGH, READ, f"module {CORE} "):
        if core.count(line) != 1:
            netlists.fail(f"the kit's SRAM model no longer holds '{line}'; no fault was planted")
    scopes = [f"{part}." for part in memory.split(".")[:2]]
    matches = "\n".join(f"""  for (int i = 0; i + {len(scope)} <= path.len(); i++)
    if (path.substr(i, i + {len(scope) - 1}) == "{scope}")
      found = found + 1;""" for scope in scopes)
    stuck = f"""
bit armed = 1'b0;

initial begin
  string path;
  int found;
  path = $sformatf("%m");
  found = 0;
{matches}
  armed = found == {len(scopes)};
end

function [P_DATA_WIDTH-1:0] stuck;
  input [P_ADDR_WIDTH-1:0] address;
  input [P_DATA_WIDTH-1:0] word;
  begin
    stuck = word;
    if (armed && address == {address})
      stuck[{bit}] = 1'b{value};
  end
endfunction
"""
    core = core.replace(f"module {CORE} ", f"module {CORE}_stuck ")
    core = core.replace(WRITE, f"memory[ADDR_MUX] <= stuck(ADDR_MUX, {WRITE.split('<= ')[1][:-1]});")
    core = core.replace(THROUGH, f"dr_r<= stuck(ADDR_MUX, {THROUGH.split('<= ')[1][:-1]});")
    core = core.replace(READ, "dr_r<=stuck(ADDR_MUX, memory[ADDR_MUX]);")
    core = core.replace("always @(posedge CLK_MUX)", stuck + "\nalways @(posedge CLK_MUX)", 1)
    text = macro.read_text()
    if text.count(f"{CORE} #(") != 2:
        netlists.fail(f"{macro.name} no longer instantiates {CORE} twice; no fault was planted")
    text = text.replace(f"{CORE} #(", f"{CORE}_stuck #(")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / f"{CORE}_stuck.v").write_text(core)
    (folder / macro.name).write_text(text)
    print(f"stuck-at-{value} planted in a copy of {macro.name}: {memory}, address {address}, bit {bit}")
    return [folder / macro.name, folder / f"{CORE}_stuck.v"]


def program(bist, folder, expected_status):
    """The definition's steps as words of the bench: op, flags, length, code, count, value, expected, mask."""
    registers = bist["registers"]
    instructions = bist["instructions"]
    status_mask = (1 << registers["BIST_STATUS"]["length"]) - 1

    def word(op, flags=0, length=0, code=0, count=0, value=0, expected=0, mask=0):
        return f"{op:02x}{flags:02x}{length:04x}{code:04x}{count:04x}{value:016x}{expected:016x}{mask:016x}"

    def instruction(name):
        if name not in instructions:
            netlists.fail(f"the BIST definition has no instruction {name}")
        return instructions[name], registers[instructions[name]["register"]]

    lines = []
    for step in bist["steps"]:
        action, *rest = step
        if action == "reset":
            lines.append(word(1))
        elif action == "ir":
            code, _ = instruction(rest[0])
            lines.append(word(2, int(rest[0] == "BIST_START"), bist["ir_length"], code["code"],
                              expected=bist["ir_capture"]))
        elif action == "dr":
            _, register = instruction(rest[0])
            lines.append(word(3, length=register["length"], value=int(rest[1], 0)))
        elif action == "length":
            code, register = instruction(rest[0])
            lines.append(word(4, length=register["length"], code=code["code"], count=bist["ir_length"],
                              expected=register["capture"]))
        elif action == "poll":
            _, register = instruction(rest[0])
            high, low = bist["fields"][rest[0]][rest[1]]
            lines.append(word(5, length=register["length"], count=int(rest[2]),
                              mask=((1 << (high + 1)) - 1) ^ ((1 << low) - 1)))
        elif action == "expect":
            lines.append(word(6, expected=expected_status, mask=status_mask))
        else:
            netlists.fail(f"the BIST definition has a step '{' '.join(step)}' that the bench can't run")
    path = folder / "steps.hex"
    path.write_text("".join(f"{line}\n" for line in [*lines, word(0)]))
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", metavar="MEMORY:ADDRESS:BIT:VALUE",
                        help="stuck-at cell in a copy of the memory's model, armed in that instance alone")
    parser.add_argument("--expect-fault", action="store_true",
                        help="pass only when BIST flags exactly the planted memory")
    parser.add_argument("--two-state", action="store_true",
                        help="the two-state simulator with cells from Liberty, from a random start")
    parser.add_argument("--bench", action="store_true",
                        help="the testbench's own BIST run, with bursts before and after, in place of the definition's")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()

    name = args.name or ("bist_fault" if args.plant else "bist")
    folder = netlists.BUILD / name
    print(f"commit {netlists.commit()}")
    lane, top = netlists.snapshot(folder / "netlists", [("stirc_lane.v", netlists.LANE_NETLIST),
                                                        ("stirc.v", netlists.TOP_NETLIST)])
    try:
        bist = defs.read_bist(defs.folder() / defs.BIST_FILE)
    except defs.DefinitionError as error:
        netlists.fail(str(error))
    print(f"BIST definition: {defs.folder() / defs.BIST_FILE}")
    flags = len(bist["memories"])
    expected = bist["pass"]
    srams = netlists.sram_models()
    if args.plant:
        memory, address, bit, value = args.plant.split(":")
        found = [entry for entry in bist["memories"] if entry["instance"] == memory]
        if not found:
            netlists.fail(f"the BIST definition lists no memory {memory}")
        width = int(re.search(r"256x(\d+)", found[0]["master"])[1])
        planted = plant(folder / "sram", width, int(address, 0), int(bit), int(value), memory)
        srams = [model for model in srams if model.name != planted[0].name] + planted
        if args.expect_fault:
            expected = (bist["pass"] & ~bist["fail_mask"] & ~(1 << flags)) | (1 << found[0]["bit"])

    if args.bench:
        bench = netlists.ROOT / "tb" / "stirc_tb.sv"
        top_name = "stirc_tb"
        plusargs = ["+test=bist", "+period_ns=7.518"]
    else:
        bench = netlists.ROOT / "tests" / "gate" / "bist_tb.sv"
        top_name = "bist_tb"
        try:
            plusargs = [f"+steps={program(bist, folder, expected)}",
                        *defs.mode_plusargs("bist", ["clk", "ring_clk", "jtag_tck", "rst_n", "ring_rst_n", "jtag_trst_n",
                                            "jtag_tms", "jtag_tdi", "scan_en", "scan_mode", "scan_in"])]
        except defs.DefinitionError as error:
            netlists.fail(str(error))
    if args.two_state:
        sources = [*netlists.liberty_models(folder), *srams, lane, top, bench]
        status, text = netlists.verilate(folder, sources, top_name, plusargs, timeout=3600)
    else:
        sources = [*netlists.cell_models(), *srams, lane, top, bench]
        status, text = netlists.simulate(folder, sources, top_name, plusargs, timeout=3600)
    for line in text.splitlines():
        if line.startswith(("STEP", "BIST", "FIGURE")):
            print(line)

    cycles = re.search(r"^FIGURE bist_cycles (\d+)", text, re.M)
    if args.bench:
        done = re.search(r"^BIST status done 1 passed (\d) flags ([0-9a-fA-F]{4})", text, re.M)
        passed_run = status == 0 and re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text
        read = (1 << (flags + 1)) | (int(done[1]) << flags) | int(done[2], 16) if done else None
    else:
        done = re.search(r"^BIST status ([0-9a-fA-F]+)$", text, re.M)
        passed_run = status == 0 and re.search(r"^BIST PASS$", text, re.M) and "BIST FAIL" not in text
        read = int(done[1], 16) if done else None
    if read is None or not cycles:
        netlists.fail(f"BIST never reported done; see {folder / 'run.log'}")
    count = int(cycles[1])
    print(f"BIST done: status {read:05x} (passed {read >> flags & 1}, fail flags {read & bist['fail_mask']:04x}), "
          f"bist_cycles {count}, bench {'passed' if passed_run else 'failed'}")

    if count > bist["limit"]:
        netlists.fail(f"bist_cycles {count} is over {bist['limit']}")
    if read != expected:
        netlists.fail(f"BIST status {read:05x}, expected {expected:05x}")
    if not passed_run and not (args.expect_fault and not args.bench):
        netlists.fail(f"the BIST run failed; see {folder / 'run.log'}")
    if args.expect_fault:
        print(f"PASS: BIST flags exactly the planted memory ({expected:05x})")
        return
    if not args.bench and count != bist["cycles"]:
        netlists.fail(f"bist_cycles {count}, the BIST definition gives {bist['cycles']}")
    print(f"PASS: BIST passes on the routed netlists in {count} cycles (limit {bist['limit']})")


if __name__ == "__main__":
    sys.exit(main())
