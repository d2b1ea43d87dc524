# Unit regions of the compact outline, before global placement: every unit's
# boxes sized from its cells at one density across the logic band and the
# east strip, with the data flow of dba kept west to east, and fences for
# the units that the settings name

source [file join [file dirname [info script]] read.tcl]
read_stage scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]

proc snap_row {y} {
    global core_south
    expr {$core_south + ceil(($y - $core_south) / 0.27 - 1e-6) * 0.27}
}

proc inst_area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# Units of the cells
# Named cells by prefix, flat cells from the vote of scripts/unit_areas.py
set flat_unit [dict create]
set handle [open $::env(UNIT_TABLE)]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name unit
    dict set flat_unit $name $unit
}
close $handle

set unit_cells [dict create]
set unit_area [dict create]
foreach {unit prefixes} $unit_prefixes {
    dict set unit_cells $unit {}
    dict set unit_area $unit 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isPlaced]} continue
    set name [$inst getName]
    set found ""
    if {[dict exists $flat_unit $name]} {
        set found [dict get $flat_unit $name]
    } else {
        foreach {unit prefixes} $unit_prefixes {
            foreach prefix $prefixes {
                if {[string first $prefix $name] == 0} { set found $unit; break }
            }
            if {$found ne ""} break
        }
    }
    if {$found eq "" || $found eq "none"} {
        incr unplaced
        continue
    }
    dict lappend unit_cells $found $inst
    dict set unit_area $found [expr {[dict get $unit_area $found] + [inst_area $inst]}]
}
dict for {unit area} $unit_area {
    if {$area == 0} { error "regions: unit $unit has no cells" }
}
puts "regions: $unplaced cells belong to no unit"

# Macro row, band and joints
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [um [$box xMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]]
    }
}
set macro_top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 2 }]]
set macro_east [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 1 }]]
set band_south [snap_row [expr {$macro_top + $macro_halo}]]
set strip_west [expr {$macro_east + $macro_channel}]
set die_north [um [[$block getDieArea] yMax]]
set stream_from [expr {$macro_top + $macro_halo + 2.0}]
set stream_to [expr {$die_north - 10.0}]

lassign $stage1_joint west_prefix east_prefix
set joint ""
foreach west $macros {
    foreach east $macros {
        if {abs([lindex $west 1] - [lindex $east 0]) < 0.01
                && [string first $west_prefix [lindex $west 3]] == 0 && [string first $east_prefix [lindex $east 3]] == 0} {
            set joint [lindex $west 1]
        }
    }
}
if {$joint eq ""} { error "regions: no macro of $west_prefix abuts one of $east_prefix" }

# Boxes: unit x1 y1 x2 y2
set boxes {}
proc add_box {unit x1 y1 x2 y2} {
    global boxes
    if {$x2 <= $x1 || $y2 <= $y1} { error "regions: $unit gets an empty box ($x1 $y1) ($x2 $y2)" }
    lappend boxes [list $unit $x1 $y1 $x2 $y2]
}

# The pass bus stages: stage 1 on the joint at the band's south edge as in
# dba, stage 2 east of the synthetic column at the strip's south end, so
# that the cross unit has the rest of the strip in one piece
set stage1_side [expr {sqrt([dict get $unit_area stage1] / $stage_density)}]
set stage1_west [expr {$joint - $stage1_side / 2}]
set stage1_north [snap_row [expr {$band_south + $stage1_side}]]
# The pass bus leaves stage 1 on its east edge and turns south there over
# the macro row. A configuration may keep a channel there free of cells,
# wider than the gap between units.
if {![info exists stage1_channel]} {
    set stage1_channel $stage_gap
}
set stage2_side [expr {sqrt([dict get $unit_area stage2] / $stage_density)}]
set stage2_west [expr {$strip_west + $stage_gap}]
set stage2_south [snap_row [expr {$core_south + $stage_gap}]]
set stage2_north [snap_row [expr {$stage2_south + $stage2_side}]]
set stage2_east [expr {$stage2_west + $stage2_side}]

# The units at one density. The arrays stand one above the other over
# stage 1 and the front end, the east block holds the sweep and the cross
# unit under the control registers at the north edge, and the cross unit
# also takes the east strip above stage 2. The publisher is a box on the east
# edge, level with the middle of its pins and twice as tall as wide, so that
# its beat select reaches every data bit. The density is the lowest at which
# the cross unit, which takes what is left, is no denser.
set ask_south [snap_row [expr {$stage1_north + $stage_gap}]]
set array_height [expr {($core_north - $ask_south - $stage_gap) / 2}]
set ask_north [snap_row [expr {$ask_south + $array_height}]]
set bid_south [snap_row [expr {$ask_north + $stage_gap}]]
set array_height [expr {min($ask_north - $ask_south, $core_north - $bid_south)}]
set array_area [expr {max([dict get $unit_area bid], [dict get $unit_area ask])}]
set array_west [expr {$core_west + $front_column}]

proc east_block {density} {
    global unit_area array_area array_height array_west core_east core_north band_south
    global stage1_west stage1_side stage_gap ask_south strip_west stage2_north stage2_east core_south stage1_channel
    set array_east [expr {$array_west + $array_area / ($density * $array_height)}]
    set width [expr {$core_east - $array_east}]
    if {$width <= 0} { return {} }
    set control_south [snap_row [expr {$core_north - [dict get $unit_area control] / ($density * $width)}]]
    set height [expr {$control_south - $band_south}]
    set publish_room [expr {[dict get $unit_area publish] / $density}]
    set publish_west [expr {$core_east - sqrt($publish_room / 2)}]
    set pocket_west [expr {$stage1_west + $stage1_side + $stage1_channel}]
    set pocket [expr {max(0.0, $array_east - $pocket_west) * ($ask_south - $band_south)}]
    set sweep_east [expr {$array_east + ([dict get $unit_area sweep] / $density - $pocket) / $height}]
    set cross_room [expr {($core_east - $sweep_east) * $height - $publish_room
        + ($core_east - $strip_west) * ($band_south - $stage2_north - $stage_gap)
        + ($core_east - $stage2_east - $stage_gap) * ($stage2_north + $stage_gap - $core_south)}]
    if {$cross_room <= 0} { return {} }
    list $array_east $control_south $publish_west $pocket_west $sweep_east [expr {[dict get $unit_area cross] / $cross_room}]
}
set density ""
for {set trial 0.40} {$trial <= $region_density_cap + 1e-9} {set trial [expr {$trial + 0.0025}]} {
    set layout [east_block $trial]
    if {[llength $layout] && [lindex $layout 5] <= $trial} {
        set density $trial
        break
    }
}
if {$density eq ""} { error "regions: no density up to $region_density_cap holds the cross unit" }
lassign $layout array_east control_south publish_west pocket_west sweep_east
puts [format "regions: one density %.3f, arrays end at x %.2f, stage 1 on the joint at x %.2f" $density $array_east $joint]

add_box front $core_west $band_south [expr {$stage1_west - $stage_gap}] $ask_south
add_box front $core_west $ask_south $array_west $core_north
add_box stage1 $stage1_west $band_south [expr {$stage1_west + $stage1_side}] $stage1_north
add_box ask $array_west $ask_south $array_east $ask_north
add_box bid $array_west $bid_south $array_east [expr {$bid_south + $array_height}]
add_box sweep $array_east $band_south $sweep_east $control_south
if {$array_east > $pocket_west} {
    add_box sweep $pocket_west $band_south $array_east $ask_south
}
set publish_height [expr {2 * ($core_east - $publish_west)}]
set publish_south [snap_row [expr {min($control_south - $publish_height, ($stream_from + $stream_to) / 2 - $publish_height / 2)}]]
set publish_north [snap_row [expr {$publish_south + $publish_height}]]
add_box cross $sweep_east $band_south $publish_west $control_south
add_box cross $publish_west $band_south $core_east $publish_south
if {$publish_north < $control_south} {
    add_box cross $publish_west $publish_north $core_east $control_south
}
add_box cross $strip_west [expr {$stage2_north + $stage_gap}] $core_east $band_south
add_box cross [expr {$stage2_east + $stage_gap}] $core_south $core_east [expr {$stage2_north + $stage_gap}]
add_box publish $publish_west $publish_south $core_east $publish_north
add_box control $array_east $control_south $core_east $core_north
add_box stage2 $stage2_west $stage2_south $stage2_east $stage2_north

if {$stage1_channel > $stage_gap} {
    set channel_east [expr {$stage1_west + $stage1_side + $stage1_channel}]
    odb::dbBlockage_create $block [dbu [expr {$stage1_west + $stage1_side}]] [dbu $band_south] [dbu $channel_east] [dbu $ask_south]
    puts [format "regions: channel east of stage 1 from x %.2f to %.2f, y %.2f to %.2f, kept free of cells" \
        [expr {$stage1_west + $stage1_side}] $channel_east $band_south $ask_south]
}

# Fences for the units that the settings fence, named as in dba where dba
# has them. Every unit's boxes go to units_boxes.tsv for the spare cells and
# the floorplan check.
set region_names {bid bid_array ask ask_array stage1 pass_stage1 stage2 pass_stage2}
set room [dict create]
set region_of [dict create]
set handle [open $::build_dir/unit_boxes.tsv w]
foreach box $boxes {
    lassign $box unit x1 y1 x2 y2
    set name [expr {[dict exists $region_names $unit] ? [dict get $region_names $unit] : "unit_$unit"}]
    set fenced [expr {$unit in $fenced_units}]
    puts $handle [join [list $unit $name $fenced $x1 $y1 $x2 $y2] "\t"]
    dict set room $unit [expr {([dict exists $room $unit] ? [dict get $room $unit] : 0.0) + ($x2 - $x1) * ($y2 - $y1)}]
    if {!$fenced} continue
    if {![dict exists $region_of $unit]} {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType EXCLUSIVE
        set group [odb::dbGroup_create $region $name]
        foreach inst [dict get $unit_cells $unit] { $group addInst $inst }
        dict set region_of $unit $region
    }
    odb::dbBox_create [dict get $region_of $unit] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}
close $handle
dict for {unit area} $room {
    set full [expr {[dict get $unit_area $unit] / $area}]
    puts [format "regions: %-8s %-7s %6d cells %8.1f um2 in %8.1f um2, %.1f%% full (cap %.0f%%)" $unit \
        [expr {$unit in $fenced_units ? "fenced" : "free"}] [llength [dict get $unit_cells $unit]] \
        [dict get $unit_area $unit] $area [expr {100 * $full}] [expr {100 * $region_density_cap}]]
    if {$unit ni {stage1 stage2} && $full > $region_density_cap} {
        error "regions: $unit starts over the cap"
    }
}

save_stage regions
