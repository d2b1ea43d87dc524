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
