# how each tool is called; nothing outside tools/ names them
# PLATFORM_DIR, SRAM_DIR and SRAM_MACROS come from the including Makefile

SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= poppy

# the four-state gate and RTL simulations: {files} and {top} are filled in by the scripts
FOUR_STATE_SIM ?= $(SIM_EXE) sim --threads 4 --timescale 1ns/1ps -nospecify -f {files} --top {top}
export FOUR_STATE_SIM

# two-state gate simulation: Verilator's options follow
TWO_STATE_SIM ?= $(SIM_EXE) verilate
export TWO_STATE_SIM

# cell models without delays from a Liberty file: {lib} and {out} are filled in by the scripts
CELL_MODELS ?= $(SYNTH_EXE) models --lib {lib} -o {out}
export CELL_MODELS

EQUIV_EXE ?= eqcheck

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# synthesis: $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,PARAMETERS,BLACKBOXES)
synthesize = SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_PARAMS="$(5)" \
  SYNTH_BLACKBOXES="$(6)" \
  SYNTH_THREADS=$(SYNTH_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  SRAM_MACROS="$(SRAM_MACROS)" \
  $(SYNTH_EXE) --run-record $(4)/run.json $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
  || { tail -30 $(4)/synth.log; exit 1; }

# the router runs the ORFS flow as its OpenROAD
FLOW_ROUTER = OPENROAD_EXE=$(ROUTER_EXE)

# hooks with the router's own commands, which the flow scripts source by these names
export ROUTER_ESTIMATES_TCL := $(abspath $(TOOLS_DIR)/router_estimates.tcl)
export ROUTER_CLOCK_RETUNE_TCL := $(abspath $(TOOLS_DIR)/router_clock_retune.tcl)

# a script in the router: $(call route_script,SCRIPT,LOG)
route_script = $(ROUTER_EXE) -exit -no_splash -threads $(NUM_CORES) -log $(2) $(1)

# equivalence: $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,WORK_DIR,REMOVED_OUTPUTS,HELD_INPUTS,RESET)
# The netlist comes without the removed outputs.
# The check refuses links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. Where the reference holds unknown
# values (reads past the end of an array), they are taken as don't-care.
# Registers that reset to 1 are reset flops holding the complement, because
# the kit has no flop with a set pin alone, and the pulse rule finds no partner
# for them, so it is off: glitches on the clock and reset are not looked for.
equivalence = set -e; work=$$(realpath -m $(5)); rm -rf $$work; mkdir -p $$work/in; \
  cp $(3) $$work/in/netlist.v; \
  $(SYNTH_EXE) ref --top $(1) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach m,$(SRAM_MACROS),--lib $(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
    $(foreach p,$(6),--remove-port $(p)) --findings $$work/in/findings.txt \
    -o $$work/in/reference.v $$(cat $(2)) > $$work/ref.log 2>&1; \
  cp -r $$(realpath $(4)) $$work/in/stages; \
  golden_x=free; \
  if grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' $$work/in/findings.txt; then golden_x=dont_care; fi; \
  { echo "input_paths:"; \
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
    echo "verilog_design1_top: $(1)"; \
    echo "verilog_design2_top: $(1)"; \
    echo "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib'$(foreach m,$(SRAM_MACROS),$(comma)'$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib')]"; \
    echo "mode: replace"; \
    echo "golden_x: $$golden_x"; \
    echo "coarse_cells: true"; \
    echo "clock: [clk]"; \
    echo "constants: {$(7)}"; \
    echo "reset: {$(8)}"; \
    echo "reset_cycles: 4"; \
    echo "control_rule: off"; \
    echo "hints: ['in/stages']"; \
    echo "threads: $(EQUIV_THREADS)"; \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; \
    echo "report_json: report.json"; \
    echo "log_file: check.log"; } > $$work/job.yaml; \
  cd $$work && $(EQUIV_EXE) --config job.yaml

comma := ,
