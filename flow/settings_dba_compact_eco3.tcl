# Settings of dba_compact's ECO 3 revision, read after flow/settings.tcl: the derivative's own.
# Its clk skew at SS, 40.7 ps, is a listed miss (signoff/target_misses.csv):
# the low-power revision's skew cures met the skew here but moved the
# registers' mean away from the SRAM taps' estimate, so the SRAM clock lead
# missed instead (R36, and the plan's ECO 3 section).
source [file join [file dirname [info script]] settings_dba_compact.tcl]
