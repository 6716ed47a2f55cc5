#!/usr/bin/env python3
"""BIST through the TAP on the routed netlists of the top and its four lanes."""

import argparse
import re
import sys

import netlists

CYCLE_LIMIT = 50000

# fail flag of each memory in a lane, by word width (antenna 0 and 1, prefiltered, survivors)
FLAGS = {48: 0b0011, 32: 0b0100, 64: 0b1000}

WRITE = "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
THROUGH = "dr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
READ = "dr_r<=memory[ADDR_MUX];"
CORE = "SRAM_1P_behavioral_bm_bist"


def plant(folder, width, address, bit, value, lane):
    """Copies the macro's model and the core model under a new name, with one cell stuck in one lane."""
    macro = netlists.SRAM / f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.v"
    core = (netlists.SRAM / netlists.SRAM_CORE).read_text()
    for line in (WRITE, THROUGH, READ, f"module {CORE} "):
        if core.count(line) != 1:
            netlists.fail(f"the kit's SRAM model no longer holds '{line}'; no fault was planted")
    scope = f"u_lane{lane}."
    stuck = f"""
bit armed = 1'b0;

initial begin
  string path;
  path = $sformatf("%m");
  for (int i = 0; i + {len(scope)} <= path.len(); i++)
    if (path.substr(i, i + {len(scope) - 1}) == "{scope}")
      armed = 1'b1;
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
    print(f"stuck-at-{value} planted in a copy of {macro.name}: lane {lane}, address {address}, bit {bit}")
    return [folder / macro.name, folder / f"{CORE}_stuck.v"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", metavar="LANE:WIDTH:ADDRESS:BIT:VALUE",
                        help="stuck-at cell in a copy of the 256xWIDTH model, armed in one lane")
    parser.add_argument("--expect-fault", action="store_true",
                        help="pass only when BIST flags exactly the planted memories")
    parser.add_argument("--two-state", action="store_true",
                        help="Verilator with cells from Liberty, from a random start, in place of the four-state run")
    parser.add_argument("--name", default=None)
    args = parser.parse_args()

    name = args.name or ("bist_fault" if args.plant else "bist")
    folder = netlists.BUILD / name
    print(f"commit {netlists.commit()}")
    lane, top = netlists.snapshot(folder / "netlists", [("stirc_lane.v", netlists.LANE_NETLIST),
                                                        ("stirc.v", netlists.TOP_NETLIST)])
    srams = netlists.sram_models()
    expected = 0
    if args.plant:
        lane_index, width, address, bit, value = (int(field, 0) for field in args.plant.split(":"))
        if width not in FLAGS or not 0 <= lane_index < 4:
            netlists.fail(f"no memory of width {width} in lane {lane_index}")
        planted = plant(folder / "sram", width, address, bit, value, lane_index)
        srams = [model for model in srams if model.name != planted[0].name] + planted
        if args.expect_fault:
            expected = FLAGS[width] << (4 * lane_index)

    plusargs = ["+test=bist", "+period_ns=7.518"]
    if args.two_state:
        sources = [netlists.liberty_models(folder), *srams, lane, top, netlists.ROOT / "tb" / "stirc_tb.sv"]
        status, text = netlists.verilate(folder, sources, "stirc_tb", plusargs, timeout=3600)
    else:
        sources = [*netlists.cell_models(), *srams, lane, top, netlists.ROOT / "tb" / "stirc_tb.sv"]
        status, text = netlists.simulate(folder, sources, "stirc_tb", plusargs, timeout=3600)

    done = re.search(r"^BIST status done 1 passed (\d) flags ([0-9a-fA-F]{4})", text, re.M)
    cycles = re.search(r"^FIGURE bist_cycles (\d+)", text, re.M)
    bench_passed = status == 0 and re.search(r"^BENCH PASS$", text, re.M) and "BENCH FAIL" not in text
    if not done or not cycles:
        netlists.fail(f"BIST never reported done; see {folder / 'run.log'}")
    passed, flags, count = int(done[1]), int(done[2], 16), int(cycles[1])
    print(f"BIST done: passed {passed}, fail flags {flags:04x}, bist_cycles {count}, "
          f"bench {'passed' if bench_passed else 'failed'}")

    if count > CYCLE_LIMIT:
        netlists.fail(f"bist_cycles {count} is over {CYCLE_LIMIT}")
    if args.expect_fault:
        if passed or flags != expected:
            netlists.fail(f"BIST flags {flags:04x} with passed {passed}, expected the planted memories {expected:04x}")
        print(f"PASS: BIST flags exactly the planted memories ({expected:04x})")
        return
    if not passed or flags:
        netlists.fail(f"BIST reports passed {passed} with fail flags {flags:04x}")
    if not bench_passed:
        netlists.fail(f"the testbench's BIST run failed; see {folder / 'run.log'}")
    print(f"PASS: BIST passes on the routed netlists in {count} cycles (limit {CYCLE_LIMIT})")


if __name__ == "__main__":
    sys.exit(main())
