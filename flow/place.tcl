# Regions for the arrays and the pass bus stages, then global placement

source [file join [file dirname [info script]] read.tcl]
read_stage $place_from
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

proc members {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} { lappend found $inst }
    }
    if {![llength $found]} { error "place: no instance under $prefix" }
    return $found
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc snap_row {y} {
    global core_south
    expr {$core_south + ceil(($y - $core_south) / 0.27 - 1e-6) * 0.27}
}

proc make_region {name insts x1 y1 x2 y2} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "place: region %s (%.2f %.2f) (%.2f %.2f), %d cells, %.0f%% full" $name $x1 $y1 $x2 $y2 \
        [llength $insts] [expr {100.0 * [cell_area $insts] / (($x2 - $x1) * ($y2 - $y1))}]]
}

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

# The arrays and the pass bus stages, unless an earlier step of the
# configuration has laid out its regions
if {![llength [$block getRegions]]} {
    # Macro edges from the floorplan
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
        }
    }
    set macros [lsort -real -index 0 $macros]
    set macro_top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 2 }]]
    set macro_east [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 1 }]]
    set band_south [snap_row [expr {$macro_top + $macro_halo}]]

    # Points where an R0 macro (pins west) abuts a mirrored one (pins east) on
    # its pinless side
    set back_to_back {}
    foreach west $macros {
        foreach east $macros {
            if {abs([lindex $west 1] - [lindex $east 0]) < 0.01 && [lindex $west 3] eq "R0" && [lindex $east 3] eq "MY"} {
                lappend back_to_back [lindex $west 1]
            }
        }
    }
    set back_to_back [lsort -real -unique $back_to_back]

    # Cells of the regions
    set arrays [list bid [members $array_bid] ask [members $array_ask]]
    set stage1 [concat [members u_pass.stage1_data] [members u_pass.stage1_sb]]
    set stage2 [concat [members u_pass.stage2_data] [members u_pass.stage2_sb]]

    # Stage 1 sits on the first back-to-back point east of which both arrays fit
    # at their density, one above the other.
    set stage1_side [expr {sqrt([cell_area $stage1] / $stage_density)}]
    set array_area [expr {max([cell_area [dict get $arrays bid]], [cell_area [dict get $arrays ask]]) / $array_density}]
    set chosen ""
    foreach junction $back_to_back {
        set array_east [expr {$junction - $stage1_side / 2 - $stage_gap}]
        set array_height [expr {$array_area / ($array_east - $core_west - $array_west)}]
        if {$array_east > $core_west + $array_west && $array_gap + 2 * $array_height + $stage_gap <= $core_north - $band_south} {
            set chosen $junction
            break
        }
    }
    if {$chosen eq ""} { error "place: the arrays fit beside no back-to-back point" }
    puts [format "place: stage 1 over the back-to-back point at x %.2f" $chosen]

    set stage1_west [expr {$chosen - $stage1_side / 2}]
    set stage1_north [snap_row [expr {$band_south + $stage1_side}]]
    make_region pass_stage1 $stage1 $stage1_west $band_south [expr {$stage1_west + $stage1_side}] $stage1_north

    # The ask array stands twenty rows above the macro row, so that the wires
    # that leave the macro channels northward turn in rows of their own. Flush
    # with the row, a gcell at the mouth of a ladder channel stayed one track
    # over (R07, R08), and at ten rows so did one in the 1.2 GHz grade (R16).
    set ask_south [snap_row [expr {$band_south + $array_gap}]]
    set ask_north [snap_row [expr {$ask_south + $array_height}]]
    set bid_south [snap_row [expr {$ask_north + $stage_gap}]]
    set bid_north [snap_row [expr {$bid_south + $array_height}]]
    make_region ask_array [dict get $arrays ask] [expr {$core_west + $array_west}] $ask_south $array_east $ask_north
    make_region bid_array [dict get $arrays bid] [expr {$core_west + $array_west}] $bid_south $array_east $bid_north

    # Stage 2 sits east of the synthetic column's pin channel, level with the
    # pass bus pins on the east edge.
    set stage2_side [expr {sqrt([cell_area $stage2] / $stage_density)}]
    set stage2_west [expr {$macro_east + $macro_channel + $stage_gap}]
    set stage2_south [snap_row [expr {$core_south + ($macro_top - $core_south - $stage2_side) / 2}]]
    make_region pass_stage2 $stage2 $stage2_west $stage2_south [expr {$stage2_west + $stage2_side}] [snap_row [expr {$stage2_south + $stage2_side}]]
}

# Global placement
global_placement -density $place_density -random_seed $place_seed -timing_driven

save_stage place_global
