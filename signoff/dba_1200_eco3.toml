# Petrolina-DBA, dba_1200 at 1.2 GHz with ECO 3 (cross walks while their legs are
# rebuilt back to back): sign-off configuration. The layout is built again
# from synthesis with dba_1200's flow and settings, from the patched copies in
# build/eco3/src/ that make eco3-src writes from eco/.
include = ["signoff/dba_1200.limits.toml", "signoff/dba_common.toml"]
design = "design_1200_eco3.json"

[files]
synth = "build/dba_1200_eco3/synth/dba.v"
def = "build/dba_1200_eco3/final/dba.def"
gds = "build/dba_1200_eco3/final/dba.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.833" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.833" }

