# Die, rows and the macro row

source [file join [file dirname [info script]] read.tcl]
read_libraries
read_verilog $::build_dir/synth/dba.v
link_design dba
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc master_area {name} {
    global db dbu
    set master [$db findMaster $name]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Area from the netlist
# Placement starts from the synthesized cells with every register at its scan
# size, and the macros. Buffers that the flow adds later get no budget.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]] && ![regexp {sync_(first|second)} [$inst getName]]} {
        incr flops
    }
}
set scan_area [expr {$flops * ([master_area $scan_flop] - [master_area DFFHQNx1_ASAP7_75t_L])}]
set placed_area [expr {$cell_area + $scan_area + $macro_area}]
puts [format "floorplan: cells %.1f um2, scan %.1f (%d flops), macros %.1f" \
    $cell_area $scan_area $flops $macro_area]

# Die and core
# The die is fixed in the settings and the core stands inside its margin, in
# whole rows and sites.
set row_height 0.27
set site_width 0.054
set m2 [expr {2.0 * $core_margin}]
set core_height [expr {round(($die_height - $m2) / $row_height) * $row_height}]
set core_width [expr {round(($die_width - $m2) / $site_width) * $site_width}]
if {abs($core_height + $m2 - $die_height) > 1e-6 || abs($core_width + $m2 - $die_width) > 1e-6} {
    error "floorplan: the die of $die_width x $die_height um is no whole number of rows and sites inside its margin"
}
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2, aspect %.4f), utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {$die_width / $die_height}] [expr {100.0 * $placed_area / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row
# West to east in data-flow order: ladders, books, then the synthetic pair in
# one column. Every other macro is mirrored (MY puts the pins on the east
# edge), so pin edges face each other across a channel and pinless edges abut.
# Stacked macros stand two M4 pitches apart. Abutted, the upper one's lowest
# pin is 0.048 um from the lower one's M4 obstruction, under the 0.072 um rule.
proc macros_of {master prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $prefix* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}
set ladders [macros_of fakeram_256x128 u_front.]
set books [macros_of fakeram_256x128 u_book_mem.]
set synthetic [macros_of fakeram_256x64 u_syn_mem.]
if {[llength $ladders] != 4 || [llength $books] != 2 || [llength $synthetic] != 2} {
    error "floorplan: expected 4 ladder, 2 book and 2 synthetic macros, found $ladders / $books / $synthetic"
}

set macro_width [expr {[[$db findMaster fakeram_256x128] getWidth] / double($dbu)}]
set x $core_margin
set y $core_margin
set columns [list {*}$ladders {*}$books [list {*}$synthetic]]
set channels {}
for {set column 0} {$column < [llength $columns]} {incr column} {
    set mirrored [expr {$column % 2 == 0}]
    set row_y $y
    foreach name [lindex $columns $column] {
        set inst [$block findInst $name]
        place_macro -macro_name $name -location [list $x $row_y] -orientation [expr {$mirrored ? "MY" : "R0"}]
        $inst setPlacementStatus FIRM
        set row_y [expr {$row_y + [[$inst getMaster] getHeight] / double($dbu) + $macro_stack_gap}]
    }
    set x [expr {$x + $macro_width}]
    if {$mirrored} {
        lappend channels $x [expr {$x + $macro_channel}]
        set x [expr {$x + $macro_channel}]
    }
}
set macro_row_east $x
puts [format "floorplan: macro row ends at x %.3f, channels %s" $macro_row_east $channels]
if {$macro_row_east > $core_margin + $core_width - 20.0} {
    error "floorplan: the macro row leaves under 20 um east of it"
}

# Rows and taps
# The halo cuts rows round every macro. Channels are wide enough that their
# rows still get taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
