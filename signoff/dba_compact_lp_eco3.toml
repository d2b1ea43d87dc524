# Petrolina-DBA, dba_compact_lp with ECO 3 (cross walks while their legs are
# rebuilt back to back): sign-off configuration. The layout is built again
# from synthesis with dba_compact_lp's flow and settings, from the patched copies in
# build/lp3/src/ that make lp3-src writes from eco/.
include = ["signoff/dba_compact_lp.limits.toml", "signoff/dba_common.toml"]
design = "design_compact_lp_eco3.json"

[files]
synth = "build/dba_compact_lp_eco3/synth/dba.v"
def = "build/dba_compact_lp_eco3/final/dba.def"
gds = "build/dba_compact_lp_eco3/final/dba.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }
