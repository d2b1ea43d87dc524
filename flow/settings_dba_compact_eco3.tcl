# Settings of dba_compact's ECO 3 revision, read after flow/settings.tcl: the derivative's own
source [file join [file dirname [info script]] settings_dba_compact.tcl]

# Clock skew
# The derivative's own settings left clk 40.7 ps wide at SS (R36), over the
# 40 ps target, as dba_compact's release did. These are the low-power
# revision's cures of that cause: the cell-free channel where the pass bus
# turns south at stage 1, and the leaves evened by tree-buffer threshold.
set stage1_channel 6.0
set clock_leaf_window 16
set clock_flavors {SL L R}
set clock_even_rounds 6
set clock_route_window 12

# The SRAM clocks' lead on the registers' mean, at the macro pins. The SRAM
# taps stand near the root, so they keep their arrival from the tree step's
# estimate, at which they are chosen, to the final layout, while the evened
# leaves take the registers' mean 41.8 ps later (218.8 to 260.6 ps at SS,
# R36). Aimed at the usual 50 ps on the estimate, the leads came out 56.1 to
# 87.5 ps at the pins. So the aim on the estimate is 8 ps, for about 50 ps on
# the final layout.
set sram_clock_offset 8.0
