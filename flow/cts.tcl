# Clock trees for clk and hclk, the SRAMs hung on the register tree, then
# setup and hold repair in both modes at both corners

source [file join [file dirname [info script]] corners.tcl]
read_stage_corners place
read_modes
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Sign-off wants a buffer between every switching port and its logic. The
# ports that still meet logic directly get one here, placed at their pin and
# kept from the repairs that remove buffers.
proc port_pin_location {bterm} {
    global block
    set core [$block getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}

set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
    }
    if {!$logic} continue
    # The port keeps its net, so the net keeps the port's name, and the
    # cells move to a new net behind the buffer.
    set index [llength $port_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    $buffer setLocation {*}[port_pin_location $bterm]
    $buffer setPlacementStatus PLACED
    lappend port_buffers [$buffer getName]
}
global_connect
detailed_placement
if {[llength $port_buffers]} { set_dont_touch [get_cells $port_buffers] }
puts "cts: [llength $port_buffers] port buffers"

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers that feed them. They come off the clock net here and
# go onto a register leaf near their pin once the tree stands.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Trees
# The skew bound keeps the port registers inside sign-off's window round the
# mean arrival. Sign-off limits clock slew at the typical corner to 60 ps,
# and with an aim of 60 ps at the slow corner the routed leaves reached 72 ps
# there, so the aim is 40 ps.
set clock_max_skew 40
set clock_max_slew 40
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# Leaf nets of a clock: nets reached from its root through tree buffers that
# drive register clock pins directly. Gated branches are left out.
proc register_leaves {root} {
    global block
    set leaves {}
    set queue [list [$block findNet $root]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    return {}
}

# SRAM clock pins onto the nearest register leaf
foreach sram $srams {
    lassign $sram inst root
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach net [register_leaves $root] {
        lassign [driver_location $net] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "cts: no register leaf of $root for [$inst getName]" }
    $pin connect $best
    # An SRAM clock pin is 25 fF, as much as forty register clock pins, and
    # took its leaf to 63 ps of slew at the typical corner. That leaf's
    # buffer becomes the strongest of the tree.
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] }
    }
    puts [format "cts: %s on %s, driver %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Leaf buffers into the fences
# Tree buffers join no group, so legalizing pushed the leaf buffers of pass
# stage 2 out of its fence and their wires crossed it (83 ps of slew at the
# typical corner). A leaf buffer whose registers all lie in one fence joins
# that fence's group, at the middle of its registers.
set fenced 0
foreach root {clk hclk} {
    foreach net [register_leaves $root] {
        set groups {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            lappend groups [[$iterm getInst] getGroup]
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1 || $groups eq "NULL"} continue
        $groups addInst $driver
        $driver setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        incr fenced
    }
}
puts "cts: $fenced leaf buffers in fences"

# Fabric tree delayed to the compute tree
# In scan shift the tester drives one clock on both ports, and scan_en is
# timed against both trees. The fabric tree is far shallower, so buffers at
# its root bring its mean arrival up to the compute tree's at the slow
# corner, where scan_en would otherwise need hold buffers at every compute
# register.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival hclk ss]}]
puts [format "cts: hclk arrives %.1f ps before clk" $gap]
set delay_buffers 0
while {$gap > $clock_max_skew / 4 && $delay_buffers < 16} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net hclk -buffer_name hclk_delay -net_name hclk_delay
    incr delay_buffers
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk ss] - [mean_clock_arrival hclk ss]}]
}
puts [format "cts: %d buffers at the hclk root, hclk now %.1f ps before clk" $delay_buffers $gap]

# Timing behind the tree
read_modes_built {estimate_parasitics -placement}
report_corners cts_built

# Repair
repair_design
repair_timing -setup -skip_pin_swap
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
save_stage cts

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > build/logs/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/logs/cts_hold.rpt
report_corners cts
report_tns
report_design_area

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
