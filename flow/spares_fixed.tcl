# Spare cells designed in: dba_eco1's groups, kinds and names, each region's
# groups on a grid over its unit regions, fixed before global placement so
# that the placer flows round them. Ties hold every input but a flop's
# clock, scan input and scan enable. Spare flops hang on their clock's root
# net, so the tree builder makes them sinks of ungated leaves, and the
# stitch puts them into chains of their clock.

source [file join [file dirname [info script]] read.tcl]
read_stage regions

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# Each unit's boxes, and its fence where it has one
set unit_boxes [dict create]
set handle [open $::build_dir/unit_boxes.tsv]
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] unit name fenced x1 y1 x2 y2
    set fence [expr {$fenced ? [$block findRegion $name] : "NULL"}]
    dict lappend unit_boxes $unit [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]] $fence
}
close $handle

# Occupied stretches of each row: taps, end caps and the spares so far
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc is_free {y x1 x2} {
    global taken
    if {![dict exists $taken $y]} { return 1 }
    foreach stretch [dict get $taken $y] {
        if {$x1 < [lindex $stretch 1] && [lindex $stretch 0] < $x2} { return 0 }
    }
    return 1
}

# Lay a group's cells side by side in a row near a point, moving east past
# anything in the way. Rows are tried from the nearest outwards, within
# the row and the box.
proc try_row {insts row x box} {
    global site_width
    lassign $box bx1 by1 bx2 by2
    lassign $row rx1 ry rx2 orient
    set width 0
    foreach inst $insts { incr width [[$inst getMaster] getWidth] }
    set start [expr {max($rx1, $bx1, min($x - $width / 2, min($rx2, $bx2) - $width - 4 * $site_width))}]
    set at [expr {$rx1 + (($start - $rx1 + $site_width - 1) / $site_width) * $site_width}]
    set places {}
    foreach inst $insts {
        set cell_width [[$inst getMaster] getWidth]
        while {![is_free $ry $at [expr {$at + $cell_width}]]} {
            incr at $site_width
            if {$at + $cell_width > min($rx2, $bx2)} { return {} }
        }
        if {$at + $cell_width > min($rx2, $bx2)} { return {} }
        lappend places $at
        incr at $cell_width
    }
    return $places
}

proc row_at {y x} {
    global rows
    foreach row $rows {
        lassign $row rx1 ry rx2 orient
        if {$ry == $y && $rx1 <= $x && $x <= $rx2} { return $row }
    }
    return {}
}

# A group too wide for one row of its box goes into two or three rows
proc lay_group {insts x y box} {
    global rows taken
    lassign $box bx1 by1 bx2 by2
    set candidates {}
    foreach row $rows {
        lassign $row rx1 ry rx2 orient
        if {$ry < $by1 || $ry + 270 > $by2 || $rx2 < $bx1 || $rx1 > $bx2} continue
        lappend candidates [list [expr {abs($ry - $y) + 4 * max(0, $rx1 - $x, $x - $rx2)}] $row]
    }
    set candidates [lsort -integer -index 0 $candidates]
    foreach count {1 2 3} {
        set size [expr {([llength $insts] + $count - 1) / $count}]
        foreach candidate $candidates {
            set first [lindex $candidate 1]
            set plan {}
            for {set index 0} {$index < $count} {incr index} {
                set row [row_at [expr {[lindex $first 1] + 270 * $index}] $x]
                if {![llength $row] || [lindex $row 1] + 270 > $by2} { set plan {}; break }
                set chunk [lrange $insts [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
                set places [try_row $chunk $row $x $box]
                if {![llength $places]} { set plan {}; break }
                lappend plan $chunk $row $places
            }
            if {![llength $plan]} continue
            foreach {chunk row places} $plan {
                lassign $row rx1 ry rx2 orient
                foreach inst $chunk at $places {
                    set cell_width [[$inst getMaster] getWidth]
                    $inst setOrient $orient
                    $inst setLocation $at $ry
                    $inst setPlacementStatus LOCKED
                    dict lappend taken $ry [list $at [expr {$at + $cell_width}]]
                }
            }
            return
        }
    }
    error "spares: no row near ([um $x] [um $y]) holds [[lindex $insts 0] getName]'s group"
}

# Grid points over a region's boxes, at the pitch that holds its groups,
# taken evenly from west to east and south to north
proc grid_points {boxes count} {
    set area 0.0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set area [expr {$area + double($x2 - $x1) * ($y2 - $y1)}]
    }
    set pitch [expr {sqrt($area / $count)}]
    while {1} {
        set points {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set columns [expr {max(1, int(($x2 - $x1) / $pitch))}]
            set lines [expr {max(1, int(($y2 - $y1) / $pitch))}]
            for {set column 0} {$column < $columns} {incr column} {
                for {set line 0} {$line < $lines} {incr line} {
                    set x [expr {$x1 + ($column + 0.5) * ($x2 - $x1) / $columns}]
                    set y [expr {$y1 + ($line + 0.5) * ($y2 - $y1) / $lines}]
                    lappend points [list [expr {int($x)}] [expr {int($y)}] $box]
                }
            }
        }
        if {[llength $points] >= $count} break
        set pitch [expr {$pitch * 0.95}]
    }
    set points [lsort -integer -index 1 [lsort -integer -index 0 $points]]
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
    }
    list $pitch $chosen
}

set clock_net [dict create]
foreach port {clk hclk} {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { error "spares: port $port has no net" }
    dict set clock_net $port $net
}
set enable [$block findNet scan_en]
if {$enable eq "NULL"} { error "spares: no scan_en net" }

# The groups
set cells 0
set flops 0
foreach {region groups units} $spare_groups {
    set boxes {}
    set fences {}
    foreach unit $units {
        if {![dict exists $unit_boxes $unit]} { error "spares: unit $unit has no boxes" }
        foreach {box fence} [dict get $unit_boxes $unit] {
            lappend boxes $box
            lappend fences $fence
        }
    }
    lassign [grid_points $boxes $groups] pitch points
    puts [format "spares: %-5s %2d groups, pitch %.1f um over %s" $region $groups [um $pitch] $units]
    set mix [expr {$region eq "csr" ? $spare_csr_mix : $spare_mix}]
    set port [expr {$region eq "csr" ? "hclk" : "clk"}]
    for {set group 1} {$group <= $groups} {incr group} {
        lassign [lindex $points [expr {$group - 1}]] x y box
        set fence [lindex $fences [lsearch -exact $boxes $box]]
        set prefix "spare_${region}_${group}"
        set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo]
        set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi]
        set low_net [odb::dbNet_create $block ${prefix}_lo]
        set high_net [odb::dbNet_create $block ${prefix}_hi]
        [$low findITerm L] connect $low_net
        [$high findITerm H] connect $high_net
        set members [list $low $high]
        foreach {kind master count} $mix {
            for {set n 1} {$n <= $count} {incr n} {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}${n}]
                lappend members $inst
                if {$kind eq "flop"} {
                    [$inst findITerm D] connect $low_net
                    [$inst findITerm CLK] connect [dict get $clock_net $port]
                    [$inst findITerm SE] connect $enable
                    incr flops
                    continue
                }
                # NAND and AOI inputs high, the others low: each output then
                # rests at one level
                set tie [expr {$kind in {nand aoi} ? $high_net : $low_net}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $tie }
                }
            }
        }
        lay_group $members $x $y $box
        foreach inst $members {
            if {$fence ne "NULL"} { [lindex [$fence getGroups] 0] addInst $inst }
            $inst setDoNotTouch 1
            incr cells
        }
    }
}
puts "spares: $cells cells, $flops flops, fixed"

save_stage spares
