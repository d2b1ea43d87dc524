# Settings of dba_compact's ECO 3 revision, read after flow/settings.tcl: the derivative's own.
source [file join [file dirname [info script]] settings_dba_compact.tcl]

# Regions
# The pass bus turns at stage 1's east edge, where the ECO 3 netlist's global
# route overflowed by one track (R37), as the low-power revision's did before
# it had this channel. The channel leaves the turn its tracks.
set stage1_channel 6.0

# Clock tree
# With the channel, dba_compact's tree left clk 56.6 ps wide at SS (R37). The
# leaves are evened after the tree, as in the low-power revision, and the
# SRAM taps are then chosen again, since the evened registers come later than
# the taps' first target. The leaves are not evened again on the global
# routes, which would move the registers once more after the taps are set.
set clock_leaf_window 16
set clock_flavors {SL L R}
set clock_even_rounds 6
set sram_retap_after_even 1

# The SRAM clocks' lead on the registers' mean, as the taps are chosen.
# Routing made each lead 15 to 22 ps longer than that estimate, since the
# SRAM taps came about 13 ps earlier and the registers 7 ps later (R37, aimed
# at 40 ps), so the aim is the middle of the 20 to 70 ps window less 20 ps.
set sram_clock_offset 25.0
