# ECO 2 changes metal only: against the ECO 1 revision's handed-off final
# layout it keeps ports, pin shapes and order, outline, the base layers
# (every cell, spare and fill in its place) and the clock tree, with nothing
# excepted.
[frozen]
start = "build/dba_eco1/final/dba.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
