# Tool command for the ECO step: the layout step with both corners, as
# layout_corners_cmd in tools.mk, where the step may also time the edited
# netlist on estimates while it has the start's wires (LPN-0016), between
# the edit and its route. The ECO's figures come from extraction.
layout_eco_cmd = LAYOUT_HOOK=tools/hooks/checks.tcl $(LAYOUT_TOOL) -exit -threads $(THREADS) -no_splash \
    --run-record $(2:.log=.record.json) --no-guess --allow STA-1122,STA-1556,DRT-9890,STA-9738,LPN-0016 -log $(2) $(1)

# Synthesis onto the spare cells' kinds, for ECO 2: OUT_DIR, then the RTL
synth_spare_cmd = $(SYNTH_TOOL) tools/synth_spare.tcl $(1) $(THREADS) $(RTL)
