# Petrolina-DBA at 1.06 GHz: sign-off configuration
include = ["signoff/dba.limits.toml", "signoff/dba_common.toml"]
design = "design.json"

[files]
synth = "build/dba/synth/dba.v"
def = "build/dba/final/dba.def"
gds = "build/dba/final/dba.gds"

# The SDC takes the compute period from CLK_PERIOD_NS, and the Makefile
# passes the flow the same entry. It equals the limits' period for clk.
[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]
vars = { CLK_PERIOD_NS = "0.943" }
