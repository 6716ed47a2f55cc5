#!/usr/bin/env python3
"""Plants a stuck-at cell in a copy of the kit's SRAM model and runs the bench's BIST run on it.

Passes only if BIST finishes and reports exactly the fail flags of the memories that hold the fault.
With --no-fault the copy is left clean, so the script must fail.
"""

import argparse
import glob
import json
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SRAM = pathlib.Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"))
CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"]

# fail flag of each memory in a lane, by word width
FLAGS = {48: 0b0011, 32: 0b0100, 64: 0b1000}

WRITE = "memory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
THROUGH = "dr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);"
READ = "dr_r<=memory[ADDR_MUX];"

# own model of the kit's clock gate under the RTL
CLOCK_GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv"


def plant(text, width, address, bit, value):
    stuck = f"""
function [P_DATA_WIDTH-1:0] stuck_cell;
  input [P_ADDR_WIDTH-1:0] address;
  input [P_DATA_WIDTH-1:0] word;
  begin
    stuck_cell = word;
    if (P_DATA_WIDTH == {width} && address == {address})
      stuck_cell[{bit}] = 1'b{value};
  end
endfunction
"""
    for old in (WRITE, THROUGH, READ):
        if text.count(old) != 1:
            sys.exit(f"the kit's model no longer holds '{old}'; the fault was not planted")
    text = text.replace(WRITE, "memory[ADDR_MUX] <= stuck_cell(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));")
    text = text.replace(THROUGH, "dr_r<= stuck_cell(ADDR_MUX, (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX));")
    text = text.replace(READ, "dr_r<=stuck_cell(ADDR_MUX, memory[ADDR_MUX]);")
    return text.replace("always @(posedge CLK_MUX)", stuck + "\nalways @(posedge CLK_MUX)", 1)


def design_files():
    described = ROOT / "designs" / "stirc.json"
    if described.exists():
        design = json.loads(described.read_text())
        return [ROOT / name for name in design["files"]], [ROOT / name for name in design["bench"]["files"]]
    rtl = []
    for folder in ("rtl/common", "rtl/lane", "rtl/top"):
        names = sorted(glob.glob(str(ROOT / folder / "*.sv")))
        rtl += [name for name in names if name.endswith("_pkg.sv")] + [name for name in names if not name.endswith("_pkg.sv")]
    return [pathlib.Path(name) for name in rtl], [ROOT / "tb" / "stirc_tb.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=32, choices=sorted(FLAGS))
    parser.add_argument("--address", type=int, default=0x5A)
    parser.add_argument("--bit", type=int, default=7)
    parser.add_argument("--value", type=int, default=0, choices=[0, 1])
    parser.add_argument("--no-fault", action="store_true")
    parser.add_argument("--build", default=str(ROOT / "build" / "bist_fault"))
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    shutil.copy(SRAM / CORE, build / CORE)
    model = (build / CORE).read_text()
    if not args.no_fault:
        model = plant(model, args.width, args.address, args.bit, args.value)
    (build / CORE).write_text(model)

    rtl, bench = design_files()
    sources = [SRAM / name for name in MACROS] + [build / CORE, CLOCK_GATE_MODEL] + rtl + bench
    # the two-state simulator, as the make include names it, takes Verilator's options
    if not os.environ.get("TWO_STATE_SIM"):
        sys.exit("TWO_STATE_SIM is not set; run this through make ci-bist-fault")
    command = [*shlex.split(os.environ["TWO_STATE_SIM"]), "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "stirc_tb",
               "--Mdir", str(build / "obj"), "-o", "bench", *map(str, sources)]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode:
        print(built.stdout[-3000:], built.stderr[-3000:])
        sys.exit("the bench did not build")

    run = subprocess.run([str(build / "obj" / "bench"), "+verilator+seed+1", "+test=bist", "+period_ns=7.518"],
                         cwd=ROOT, capture_output=True, text=True, timeout=600)
    (build / "run.log").write_text(run.stdout + run.stderr)
    done = [line for line in run.stdout.splitlines() if re.match(r"BIST status done 1 ", line)]
    if not done:
        sys.exit(f"BIST never reported done; see {build / 'run.log'}")
    fields = re.match(r"BIST status done 1 passed (\d) flags ([0-9a-fA-F]{4})", done[0])
    passed, flags = int(fields[1]), int(fields[2], 16)
    expected = 0 if args.no_fault else sum(FLAGS[args.width] << (4 * lane) for lane in range(4))
    print(f"BIST done, passed {passed}, fail flags {flags:04x}; memories holding the fault {expected:04x}")
    if args.no_fault:
        sys.exit("no fault was planted, and BIST " + ("flagged a clean memory" if flags or not passed else "detected nothing"))
    if passed or flags != expected:
        sys.exit("BIST did not report the planted fault exactly")
    print("BIST detected the planted fault")


if __name__ == "__main__":
    main()
