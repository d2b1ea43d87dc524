# Settings of the low-power revision dba_compact_lp, read after flow/settings.tcl

# The derivative's floorplan, regions and spares first
source [file join [file dirname [info script]] settings_dba_compact.tcl]

# Regions
# Stage 1 sends the pass bus out of its east edge, where the bus turns south
# over the macro row. With the sweep's pocket 2 um away, that turn was the
# tightest place of the global routes (115% of what detailed routing can
# fill) and any change to the tree tipped it into overflow. A channel free of
# cells there leaves the turn its tracks.
set stage1_channel 6.0

# Clock tree
# The leaves of clk are evened out to a window after the tree is built, so
# that routing, which adds a few ps, leaves the skew within 40 ps at SS. The
# tree buffers step through the thresholds from the fastest to the slowest.
set clock_leaf_window 16
set clock_flavors {SL L R}
set clock_even_rounds 6
# and again on the global routes, before their repair
set clock_route_window 12

# The SRAM clocks' lead on the registers' mean, at the macro pins. Routing
# brings the gated macros' clocks up to 30 ps earlier than the placement
# estimate and the registers' mean a few ps later, so the lead aimed at here
# is smaller than the 50 ps of the ungated macros. Aimed at 28 ps, the leads
# came out 40.3 to 74.1 ps after routing.
set sram_clock_offset 20.0
