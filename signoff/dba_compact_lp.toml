# Petrolina-DBA compact derivative, low-power revision, at 1.06 GHz: sign-off
# configuration. It is dba_compact's function with each macro's clock gated by
# its own select (the copy that make lp-src patches into build/lp/src/), in
# dba_compact's outline, pins and spare stock. The multiplier operands are not
# held; the README says why.
include = ["signoff/dba_compact_lp.limits.toml", "signoff/dba_common.toml"]
design = "design_compact_lp.json"

[files]
synth = "build/dba_compact_lp/synth/dba.v"
def = "build/dba_compact_lp/final/dba.def"
gds = "build/dba_compact_lp/final/dba.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }
