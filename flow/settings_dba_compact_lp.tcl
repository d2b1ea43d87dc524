# Settings of the low-power revision dba_compact_lp, read after flow/settings.tcl

# The derivative's floorplan, regions and spares first
source [file join [file dirname [info script]] settings_dba_compact.tcl]
