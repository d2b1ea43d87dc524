# Layout settings by stage, read by every flow script and by the floorplan check

# Configuration: dba (1.06 GHz), its 1.2 GHz grade dba_1200, their ECO
# revisions, or the derivative dba_compact, whose own settings are in
# settings_dba_compact.tcl. The Makefile names it and takes the compute
# period from its sign-off configuration; the SDC reads the period from
# CLK_PERIOD_NS.
if {[info exists ::env(DBA_CONFIG)]} {
    set config $::env(DBA_CONFIG)
} else {
    set config dba
}
set build_dir build/$config
set log_dir $build_dir/logs
file mkdir $log_dir

# Libraries
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set threads 8
set site asap7sc7p5t
set vt_flops LVT
set vt_allowed {LVT RVT SLVT}
set slvt_share_max 0.32

# Floorplan
# The outline is the one that 46% starting utilization at 1.5:1 gave the
# frozen RTL at 1.06 GHz. Both grades keep it, so the 1.2 GHz grade takes the
# same place and pins on the chip, and starts at about 46.3%.
set die_width 262.872
set die_height 175.230
set die_aspect 1.5
set core_margin 2.7
set macro_halo 1.0
set macro_channel 17.0
set macro_stack_gap 0.096
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_beside_macro 14.0

# Regions
set array_bid {u_front.g_array\[0\].u_array.}
set array_ask {u_front.g_array\[1\].u_array.}
set array_density 0.60
set array_west 20.0
set array_gap 5.4
set stage_density 0.60
set stage_gap 2.0

# Pins
set pass_pin_layer M6
set stream_pin_layer M4
set north_pin_layer M5
set pin_sides {
    upd_    west
    pass_in_ west
    pub_    east
    pass_out_ east
    ahb_    north
    clk     north
    hclk    north
    rst_n   north
    hresetn north
    scan_   north
}

# Power
set supply_top_layer M9
set rail_width 0.018
# The limit is 3% (18.9 mV) a rail, and we aim at 2.5% (15.8 mV). The densest
# logic, the hold buffers at the top of the macro channels, draws about
# 8 uA/um2 at the slow corner. An M5 strap at pitch p5 between M6 straps at
# p6 drops J * p5 * (0.463 ohm/sq / 0.12 um) * p6^2 / 8: 4.9 mV at 10.8 by
# 10.8, 0.6 mV at 5.4 by 5.4. Each rail then feeds 5.4 um of two half rows
# through one via stack of about 63 ohm, about 2 mV with the rail's own
# 28 ohm/um, and a 15 um macro channel gets two straps of each net, not one.
set strap_m5 {width 0.12 pitch 5.4 offset 1.5}
set strap_m6 {width 0.288 pitch 5.4 offset 1.5}
set strap_m7 {width 0.544 pitch 10.8 offset 3.0}
set strap_m8 {width 1.6 pitch 25.0 offset 5.0}
set strap_m9 {width 1.6 pitch 25.0 offset 5.0}
# A 256x128 macro draws up to 13 mA, Liberty's power and the macro budget
# together, through its M4 pins and these straps.
set macro_strap_m5 {width 0.216 pitch 4.32 offset 1.0}

# Scan
set scan_flop SDFHx1_ASAP7_75t_L
set scan_chains_clk 15
set scan_chains_hclk 1
set scan_balance 0.10
set scan_keep_plain {sync_first sync_second}

# Placement
set signal_layers M2-M7
# The tree builder prices the clock trunks by the layers that they will be
# routed on, so these are fixed. Left to the router, the trunks to the far
# branches went onto faster layers than priced, and those branches came up to
# 20 ps early on the routed layout (R09).
set clock_trunk_layers M5-M7
set place_density 0.70
set place_seed 1
set place_from scan_swap

# A configuration's own settings, where it has any
set config_settings [file join [file dirname [info script]] settings_$config.tcl]
if {[file exists $config_settings]} {
    source $config_settings
}
