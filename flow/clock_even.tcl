# Evening of a clock tree's leaves by the threshold of its buffers

proc clock_tree_cell {inst} {
    regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

proc clock_cell_output {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm GCLK] }
    return [$inst findITerm Y]
}

proc clock_cell_input {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
    return [$inst findITerm A]
}

# Children of each tree net, and the registers on it
proc clock_tree_map {root} {
    global tree_children tree_registers
    set block [ord::get_db_block]
    set tree_children [dict create]
    set tree_registers [dict create]
    set queue [list [$block findNet $root]]
    set order {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend order $net
        set children {}
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[clock_tree_cell $inst] && $iterm eq [clock_cell_input $inst]} {
                set child [[clock_cell_output $inst] getNet]
                if {$child ne "NULL"} {
                    lappend children $child
                    lappend queue $child
                }
            } elseif {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $iterm
            }
        }
        dict set tree_children $net $children
        dict set tree_registers $net $registers
    }
    return $order
}

proc leaf_arrival {net} {
    global tree_registers
    set total 0.0
    set registers [dict get $tree_registers $net]
    foreach iterm $registers {
        set total [expr {$total + [get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise]}]
    }
    expr {$total / [llength $registers]}
}

# Earliest and latest leaf below a net
proc subtree_range {net} {
    global tree_children tree_registers leaf_mean subtree_low subtree_high
    set low 1e18
    set high -1e18
    if {[llength [dict get $tree_registers $net]]} {
        set low [dict get $leaf_mean $net]
        set high $low
    }
    foreach child [dict get $tree_children $net] {
        lassign [subtree_range $child] child_low child_high
        set low [expr {min($low, $child_low)}]
        set high [expr {max($high, $child_high)}]
    }
    dict set subtree_low $net $low
    dict set subtree_high $net $high
    list $low $high
}

proc measure_leaves {root parasitics} {
    global leaf_mean tree_registers
    {*}$parasitics
    set order [clock_tree_map $root]
    set leaf_mean [dict create]
    foreach net $order {
        if {[llength [dict get $tree_registers $net]]} {
            dict set leaf_mean $net [leaf_arrival $net]
        }
    }
    subtree_range [[ord::get_db_block] findNet $root]
    return $order
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc flavor_swap {inst step} {
    global flavors
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavor]} { return "" }
    set index [expr {[lsearch -exact $flavors $flavor] + $step}]
    if {$index < 0 || $index >= [llength $flavors]} { return "" }
    set other [[ord::get_db] findMaster $stem[lindex $flavors $index]]
    if {$other eq "NULL"} { return "" }
    return $other
}

# The tree builder balances the branches behind clock gates against the rest
# only coarsely: on the derivative's placed design the leaves of clk spread
# over 43 ps while each leaf's registers lie within 2 ps of each other. A
# configuration may give a window for the leaves' mean arrivals. The tree
# buffers then change threshold, top down: a branch whose leaves all lie
# early gets a slower buffer, one that lies late a faster one. The cells keep
# their size and place, so nothing is legalized again. Delay buffers in
# front of early branches (BUFx2, 22 to 36 ps each at SS) came in steps too
# coarse for a 20 ps window and overshot the latest leaf by 5 ps.
# The parasitics are the command that estimates or extracts them.
proc even_clock_leaves {root window rounds parasitics} {
    global leaf_mean subtree_low subtree_high tree_children flavors clock_flavors
    set flavors $clock_flavors
    set swaps 0
    # Delay that one step of threshold adds to a branch, first guessed, then
    # taken from the last round
    set step_delay 6.0
    set planned [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set order [measure_leaves $root $parasitics]
        set means [lsort -real [dict values $leaf_mean]]
        set first [lindex $means 0]
        set last [lindex $means end]
        puts [format "clock_even: %s leaves round %d: %d leaves from %.1f to %.1f ps" $root $round [llength $means] $first $last]

        # What the last round's swaps gave against what they were counted at
        if {[dict size $planned]} {
            set planned_total 0.0
            set moved_total 0.0
            dict for {net shift} $planned {
                set planned_total [expr {$planned_total + abs([lindex $shift 0])}]
                set moved_total [expr {$moved_total + abs([dict get $leaf_mean $net] - [lindex $shift 1])}]
            }
            if {$planned_total > 0 && $moved_total > 0} {
                set step_delay [expr {$step_delay * $moved_total / $planned_total}]
            }
            puts [format "clock_even: %s leaves moved %.1f ps where %.1f ps were planned, a step now counts %.1f ps" \
                $root $moved_total $planned_total $step_delay]
        }
        if {$round == 1} {
            set goal_high $last
        }
        set low_goal [expr {$goal_high - $window}]
        if {($last - $first <= $window && $last <= $goal_high + 1.0) || $round == $rounds} break

        # Top down: a branch whose leaves all lie early gets a slower
        # threshold on its driver, one that overshoots the goal a faster one,
        # and its children are then looked at with that shift
        set shifted [dict create]
        set planned [dict create]
        foreach net $order {
            set parent_shift [expr {[dict exists $shifted $net] ? [dict get $shifted $net] : 0.0}]
            set low [expr {[dict get $subtree_low $net] + $parent_shift}]
            set high [expr {[dict get $subtree_high $net] + $parent_shift}]
            set driver [net_driver $net]
            set shift 0.0
            if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                if {$low < $low_goal && $high + $step_delay <= $goal_high} {
                    set other [flavor_swap $driver 1]
                    if {$other ne ""} {
                        $driver swapMaster $other
                        set shift $step_delay
                        incr swaps
                    }
                } elseif {$high > $goal_high + 1.0 && $low - $step_delay >= $low_goal} {
                    set other [flavor_swap $driver -1]
                    if {$other ne ""} {
                        $driver swapMaster $other
                        set shift [expr {-$step_delay}]
                        incr swaps
                    }
                }
            }
            set total [expr {$parent_shift + $shift}]
            if {$total != 0 && [dict exists $leaf_mean $net]} {
                dict set planned $net [list $total [dict get $leaf_mean $net]]
            }
            foreach child [dict get $tree_children $net] {
                dict set shifted $child $total
            }
        }
        puts [format "clock_even: %s leaves round %d: %d threshold swaps in all" $root $round $swaps]
    }
    puts [format "clock_even: %s leaves evened with %d threshold swaps of tree buffers" $root $swaps]
}

