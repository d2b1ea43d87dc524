# Clock trees for clk and hclk, the SRAMs hung on the register tree, then
# setup and hold repair at both corners

source [file join [file dirname [info script]] corners.tcl]
read_stage_corners place
read_constraints
set_routing_layers -signal $signal_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
# mean arrival, and the slew aim at the slow corner leaves the typical one
# under its limit.
set clock_max_skew 40
set clock_max_slew 60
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
    puts [format "cts: %s on %s, driver %.1f um away" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Timing behind the tree
read_constraints_built -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair
repair_design
repair_timing -setup -skip_pin_swap
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
save_stage cts

# Reports
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > build/logs/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > build/logs/cts_hold.rpt
report_corners cts
report_tns
report_design_area

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
