# Checks that end a layout step under --run-record: placement legality (the
# macros included), a connected power grid, and every register clocked and
# every endpoint timed.
check_run {placement power_grid clocked timed}
