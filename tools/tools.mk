# Tool commands for the Makefile: synthesis, layout, equivalence and simulation

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
EQUIV_TOOL    := eqcheck
SIM_TOOL      := poppy

# synthesis: OUT_DIR, then the RTL
synth_cmd = $(SYNTH_TOOL) tools/synth.tcl $(1) $(THREADS) $(RTL)

# One layout step: SCRIPT LOG. The run record makes the step fail when the
# checks named in tools/hooks/checks.tcl fail, and --no-guess stops it at an
# SDC object that matches nothing.
layout_cmd = LAYOUT_HOOK=tools/hooks/checks.tcl $(LAYOUT_TOOL) -exit -threads $(THREADS) -no_splash \
    --run-record $(2:.log=.record.json) --no-guess -log $(2) $(1)

# A layout step with the slow and fast corners loaded. The fast RVT library
# has an extra unconditional arc on XOR2 and XNOR2 that the slow one lacks,
# and the timer passes it by (STA-1122); the conditional arcs time the cell.
# The checks at the end of a step name no corner and take the slow one
# (STA-1556); the scripts report both corners themselves. The technology
# LEF's density rules on M5 and Pad belong to no step of the router
# (DRT-9890), and the deck checks density. The shift SDC is read twice in a
# session, before and behind the clock tree, and its second read of scan_en,
# which has a delay on each clock, first replaces the one from the first
# read (STA-9738).
layout_corners_cmd = LAYOUT_HOOK=tools/hooks/checks.tcl $(LAYOUT_TOOL) -exit -threads $(THREADS) -no_splash \
    --run-record $(2:.log=.record.json) --no-guess --allow STA-1122,STA-1556,DRT-9890,STA-9738 -log $(2) $(1)

# Equivalence of the placed and final netlists with the RTL: reference, then the check.
# The tool refuses paths through the build link, so it runs in the real folder.
equiv_ref_cmd = $(SYNTH_TOOL) ref --top dba --remove-port scan_out \
    --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
    -o $(1) $(RTL)
equiv_cmd = cd $(1) && $(EQUIV_TOOL) --config job.yaml
EQUIV_JOB := tools/eqcheck.yaml.in
EQUIV_FINAL_JOB := tools/eqcheck.yaml.in

# Simulation: FILE_LIST TOP PLUSARGS. It runs in four states, so every
# register starts unknown.
SIM_THREADS ?= 4
sim_cmd = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ns/1ps --threads $(SIM_THREADS) $(3)
