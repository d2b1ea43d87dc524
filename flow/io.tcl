# Pins by edge: the update stream and pass bus in on the west, the publish
# stream and pass bus out on the east, configuration, clocks, resets and scan
# on the north. The pass bus stays level with the macro row, which it crosses
# on M6, and the streams sit above it, level with the logic band.

source [file join [file dirname [info script]] read.tcl]
read_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]
set macro_top [expr {$core_south + [[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]

proc ports {pattern} {
    global block
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    lsort -dictionary $names
}

# Pins as wide as the layer's minimum and 0.2 um deep
proc pin_size {layer edge} {
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    if {$edge eq "north"} { return [list $width 0.2] }
    return [list 0.2 $width]
}

# Spread the pins evenly from one end of an edge segment to the other, on the
# layer's own tracks.
proc spread {names edge layer from to} {
    global die_east die_north
    set pitch [dict get {M4 0.048 M5 0.048 M6 0.064 M7 0.064} $layer]
    set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count, 1))}]
    if {$step < 2 * $pitch} { error "io: $count pins do not fit between $from and $to on $layer" }
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_east $along] }
            north { set location [list $along $die_north] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [pin_size $layer $edge] -force_to_die_boundary
        incr index
    }
}

# West edge
set stream_from [expr {$macro_top + $macro_halo + 2.0}]
set stream_to [expr {$die_north - 10.0}]
spread [list {*}[ports pass_in_data*] {*}[ports pass_in_sb*]] west $pass_pin_layer [expr {$core_south + 2.0}] [expr {$macro_top - 2.0}]
spread [list upd_valid upd_ready {*}[ports upd_data*]] west $stream_pin_layer $stream_from $stream_to

# East edge
spread [list {*}[ports pass_out_data*] {*}[ports pass_out_sb*]] east $pass_pin_layer [expr {$core_south + 2.0}] [expr {$macro_top - 2.0}]
spread [list pub_valid pub_ready {*}[ports pub_data*]] east $stream_pin_layer $stream_from $stream_to

# North edge
# Scan over the west half, clocks and resets in the middle, AHB-Lite to the
# east where the register file sits.
set north [list scan_en {*}[ports scan_in*] {*}[ports scan_out*]]
spread $north north $north_pin_layer [expr {$core_west + 10.0}] [expr {$die_east * 0.40}]
spread {rst_n clk hclk hresetn} north $north_pin_layer [expr {$die_east * 0.45}] [expr {$die_east * 0.55}]
set ahb {}
foreach pattern {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* ahb_hrdata* ahb_hreadyout ahb_hresp} {
    lappend ahb {*}[ports $pattern]
}
spread $ahb north $north_pin_layer [expr {$die_east * 0.60}] [expr {$die_east - 10.0}]

# Every port has a place
foreach bterm [$block getBTerms] {
    set placed 0
    foreach pin [$bterm getBPins] { if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 } }
    if {!$placed} { error "io: [$bterm getName] has no pin" }
}

save_stage io
