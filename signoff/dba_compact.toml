# Petrolina-DBA compact derivative at 1.06 GHz: sign-off configuration. It is
# the ECO 2 revision's function (the RTL, bench and model that make eco2-src
# patches into build/eco2/src/), built again from synthesis in a 1.25:1
# outline with the spare cells designed in.
include = ["signoff/dba_compact.limits.toml", "signoff/dba_common.toml"]
design = "design_eco2.json"

[files]
synth = "build/dba_compact/synth/dba.v"
def = "build/dba_compact/final/dba.def"
gds = "build/dba_compact/final/dba.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }
