# Petrolina-DBA, 1.2 GHz speed grade, ECO 2 (a metal-only change on the spare cells): sign-off
# configuration. The ECO is a change on the ECO 1 revision's final database,
# build/dba_1200_eco1/final/, as handed off. Its RTL, bench and model are the
# patched copies in build/eco2/src/ that make eco2-src writes from eco/.
include = ["signoff/dba_1200.limits.toml", "signoff/dba_common.toml", "signoff/dba_1200_eco2_frozen.toml"]
design = "design_1200_eco2.json"

[files]
synth = "build/dba_1200_eco2/synth/dba.v"
def = "build/dba_1200_eco2/final/dba.def"
gds = "build/dba_1200_eco2/final/dba.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.833" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.833" }

# The ECO's own targets: metal only, so no cell added, removed, resized or
# moved, and nets rerouted within twice the patch's own estimate.
# scripts/eco_patch.py makes the estimate before the layout step, from the
# ECO 1 revision's final netlist: 116 gates onto spares, 1 register onto a spare flop and 279 nets whose pins change
# (build/dba_1200_eco2/logs/eco_patch.log).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 558
