# Petrolina-DBA, at 1.06 GHz, ECO 1 (provider exclusion): sign-off configuration.
# The ECO is a change on release 1.1's final database of the grade,
# build/dba/final/. Its RTL, bench and model are the patched copies in
# build/eco1/src/ that make eco1-src writes from eco/.
include = ["signoff/dba.limits.toml", "signoff/dba_common.toml", "signoff/dba_eco1_frozen.toml"]
design = "design_eco1.json"

[files]
synth = "build/dba_eco1/synth/dba.v"
def = "build/dba_eco1/final/dba.def"
gds = "build/dba_eco1/final/dba.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }


# The ECO's own targets: no start cell moved, and cells added and nets
# rerouted within twice the patch's own estimate plus the spares' own count.
# scripts/eco_patch.py makes the estimate before the layout step, from the
# patch of release 1.1's final netlist: 206 cells (160 copied gates and 46 registers) and 597 nets whose pins
# change (build/dba_eco1/logs/eco_patch.log, run R20). The spare step (flow/spares.tcl)
# then adds 762 cells in 42 groups, tie cells included, and joins or makes
# 235 nets: two tie nets a group, the two scan links of each of its 72
# flops (the link it splits and its own output) and the clock leaves and
# scan-enable nets that they join, counted once each (build/dba_eco1/logs/eco.log).
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1174

[[goal]]
figure = "nets_rerouted"
max = 1429
