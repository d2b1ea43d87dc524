# Petrolina-DBA, 1.2 GHz speed grade: sign-off configuration
include = ["signoff/dba_1200.limits.toml", "signoff/dba_common.toml"]
design = "design_1200.json"

[files]
synth = "build/dba_1200/synth/dba.v"
def = "build/dba_1200/final/dba.def"
gds = "build/dba_1200/final/dba.gds"

# The SDC takes the compute period from CLK_PERIOD_NS, and the Makefile
# passes the flow the same entry. It equals the limits' period for clk.
[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.833" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.833" }
