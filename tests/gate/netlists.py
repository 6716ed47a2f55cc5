"""Routed netlists, models and the simulators for the gate-level checks."""

import hashlib
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("GATE_BUILD", ROOT / "build" / "gate"))
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM = PDK / "sg13g2_sram" / "verilog"
CELLS = PDK / "sg13g2_stdcell" / "verilog"
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SRAM_MACROS = [f"RM_IHPSG13_1P_256x{width}_c2_bm_bist.v" for width in (48, 32, 64)]

LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"

# own model of the kit's clock gate, for the RTL and for cells from Liberty
CLOCK_GATE_MODEL = ROOT / "tests" / "models" / "sg13g2_slgcp_1.sv"

LANE_RESULTS = ROOT / "build" / "stirc_lane" / "flow" / "results" / "ihp-sg13g2" / "stirc_lane" / "base"
TOP_RESULTS = ROOT / "build" / "stirc" / "flow" / "results" / "ihp-sg13g2" / "stirc" / "base"
LANE_NETLIST = pathlib.Path(os.environ.get("GATE_LANE_NETLIST", LANE_RESULTS / "6_final.v"))
TOP_NETLIST = pathlib.Path(os.environ.get("GATE_TOP_NETLIST", TOP_RESULTS / "6_final.v"))


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def commit():
    found = subprocess.run(["git", "-C", str(ROOT), "log", "-1", "--format=%h"], capture_output=True, text=True)
    return found.stdout.strip() or "unknown"


def snapshot(folder, sources):
    """Copies each source into folder, so that a flow rerun can't change a check halfway."""
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for name, source in sources:
        if not source.exists():
            fail(f"{source} is missing")
        copy = folder / name
        shutil.copy(source, copy)
        if copy.suffix == ".v" and not copy.read_text().rstrip().endswith("endmodule"):
            fail(f"{source} ends before its last endmodule; the flow may still be writing it")
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(source.stat().st_mtime))
        checksum = hashlib.sha256(copy.read_bytes()).hexdigest()[:12]
        print(f"{name}: {source} ({stamp}, sha256 {checksum})")
        copies.append(copy)
    return copies


def tie_pin(netlist, instance, pin, value):
    """Ties one pin of an instance in a netlist copy, for a check's bad input."""
    text = netlist.read_text()
    pattern = re.compile(rf"(\\{re.escape(instance)}\s*\((?:[^;]*?))\.{pin}\([^)]*\)", re.S)
    text, count = pattern.subn(rf"\1.{pin}({value})", text, count=1)
    if count != 1:
        fail(f"no pin {pin} of {instance} in {netlist}")
    netlist.write_text(text)
    print(f"bad input: {instance} pin {pin} tied to {value} in {netlist.name}")


def cell_models():
    return [CELLS / "sg13g2_udp.v", CELLS / "sg13g2_stdcell.v"]


def command(variable, **fields):
    """The words of a tool command that gate.mk passes in the environment, with its fields filled in."""
    text = os.environ.get(variable, "")
    missing = [name for name in fields if "{" + name + "}" not in text]
    if not text or missing:
        fail(f"no command in {variable} (set in tools/tools.mk)"
             + (f", or it lacks {', '.join('{' + name + '}' for name in missing)}" if missing else ""))
    return [word.format(**{name: str(value) for name, value in fields.items()}) for word in shlex.split(text)]


def liberty_models(folder):
    """Two-state cell models written by synthesis from the kit's Liberty functions.

    Synthesis writes none for the clock gate, so our own model of it comes with them.
    """
    models = folder / "cells_from_liberty.v"
    folder.mkdir(parents=True, exist_ok=True)
    words = command("GATE_CELL_MODELS", lib=LIBERTY, out=models)
    written = subprocess.run(words, capture_output=True, text=True)
    (folder / "cell_models.log").write_text(" ".join(words) + "\n" + written.stdout + written.stderr)
    if written.returncode or not models.exists():
        fail(f"no cell models from {LIBERTY.name}; see {folder / 'cell_models.log'}")
    return [models, CLOCK_GATE_MODEL]


def verilate(folder, sources, top, plusargs, timeout):
    """Builds and runs top in the two-state simulator, from a random start."""
    build = [*command("GATE_TWO_STATE_SIM"), "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique", "--top-module", top,
             f"+incdir+{ROOT / 'tests' / 'gate'}", f"+incdir+{folder}",
             "--Mdir", str(folder / "obj"), "-o", "sim", "-CFLAGS", "-O1", *map(str, sources)]
    started = time.time()
    with open(folder / "build.log", "w") as log:
        log.write(" ".join(build) + "\n")
        log.flush()
        built = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        fail(f"the two-state simulation did not build; see {folder / 'build.log'}")
    print(f"built {top} in {time.time() - started:.0f} s")
    words = [str(folder / "obj" / "sim"), "+verilator+seed+1", "+verilator+rand+reset+2", *plusargs]
    started = time.time()
    try:
        done = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s")
    text = done.stdout + done.stderr
    (folder / "run.log").write_text(" ".join(words) + "\n" + text)
    print(f"simulated {top} in {time.time() - started:.0f} s, exit {done.returncode}; log {folder / 'run.log'}")
    return done.returncode, text


def sram_models():
    return [SRAM / name for name in SRAM_MACROS] + [SRAM / SRAM_CORE]


def simulate(folder, sources, top, plusargs, timeout):
    """Runs top in the four-state simulator that GATE_SIMULATOR names, from a file list."""
    folder.mkdir(parents=True, exist_ok=True)
    files = folder / "files.f"
    words = command("GATE_SIMULATOR", files=files, top=top) + plusargs
    defines = [f"+define+{define}" for define in os.environ.get("GATE_RTL_DEFINES", "").split()]
    lines = ["+define+FUNCTIONAL", *defines, f"+incdir+{ROOT / 'tests' / 'gate'}", f"+incdir+{folder}", *map(str, sources)]
    files.write_text("".join(f"{line}\n" for line in lines))
    log = folder / "run.log"
    started = time.time()
    try:
        done = subprocess.run(words, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {timeout} s")
    text = done.stdout + done.stderr
    log.write_text(" ".join(words) + "\n" + text)
    print(f"simulated {top} in {time.time() - started:.0f} s, exit {done.returncode}; log {log}")
    return done.returncode, text
