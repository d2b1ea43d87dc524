# Settings of dba_compact_lp's ECO 3 revision, read after flow/settings.tcl: the low-power revision's own
source [file join [file dirname [info script]] settings_dba_compact_lp.tcl]

# The SRAM clocks' lead on the registers' mean, at the macro pins. Aimed at
# the low-power revision's 20 ps on the tree step's estimate, the leads came
# out 45.4 to 72.3 ps at the pins (R36): the registers' mean moved 22.0 ps
# later (218.2 to 240.2 ps at SS) and the gated macros' clocks 3 to 30 ps
# earlier. The aim is 12 ps less, which centres the leads in the 20 to 70 ps
# target.
set sram_clock_offset 8.0
