# Petrolina-DBA, at 1.06 GHz, ECO 1 (provider exclusion): sign-off configuration.
# The ECO is a change on release 1.1's final database of the grade,
# build/dba/final/. Its RTL, bench and model are the patched copies in
# build/eco1/src/ that make eco1-src writes from eco/.
include = ["signoff/dba.limits.toml", "signoff/dba_common.toml"]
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
