# Clock trees for clk and hclk, the SRAMs hung on the register tree, then
# setup and hold repair in both modes at both corners

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_even.tcl]
read_stage_corners place
read_modes
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port buffers
# Every data port gets a buffer of its own at its pin, and the short net
# between the two is kept from the repairs, which may still size the buffer.
# The block's timing model lumps a port's net into the pin's capacitance, so
# the delay along a long net there is missing from the model. Repair had moved
# the first cell behind some pass-bus pins 78 um into the core, and the model
# then asked the chip for 10 ps less hold than the layout needs (R14).
proc port_pin_location {bterm} {
    global block
    set core [$block getCoreArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
    list $x $y
}

set port_buffers {}
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} continue
    if {[llength [$net getITerms]] == 0} continue

    # The port keeps its net, so the net keeps the port's name, and the
    # cells move to a new net behind the buffer.
    set index [llength $port_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    # Spare cells are kept from repair, and move behind the buffer all the same
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $inner
        $inst setDoNotTouch $keep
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
    lappend port_nets [$net getName]
}
global_connect
detailed_placement
if {[llength $port_buffers]} {
    set_dont_touch [get_nets $port_nets]
}
puts "cts: [llength $port_buffers] port buffers"

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# before the registers that feed them, by an amount that nobody chose. They
# come off the clock net here and get a buffer of their own once the tree
# stands. Where a macro's clock comes through its own clock gate, the gate
# comes off the tree instead, so that it is no balanced sink, and the buffer
# then drives the gate.
proc macro_clock_gate {pin} {
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate [macro_clock_gate $pin]
    if {$gate eq ""} {
        lappend srams [list $inst [[$pin getNet] getName] ""]
        $pin disconnect
    } else {
        set gate_clock [$gate findITerm CLK]
        lappend srams [list $inst [[$gate_clock getNet] getName] $gate]
        $gate_clock disconnect
    }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Trees
# The skew bound keeps the port registers inside sign-off's window round the
# mean arrival. Sign-off limits clock slew at the typical corner to 60 ps,
# and with an aim of 60 ps at the slow corner the routed leaves reached 72 ps
# there, so the aim is 40 ps. The buffers are SLVT: against LVT ones the
# latest register came 13 ps earlier and the registers' spread fell from 40
# to 28 ps at the slow corner, without derates, on the placed design (R06).
set clock_max_skew 40
set clock_max_slew 40
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL \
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

# Scan chains in leaf order
# A chain link from one flop's QN to the next one's SI has no logic, so where
# the two flops hang on different leaves the skew between the leaves decides
# its hold. Stitched by location alone, 6,400 of 13,400 links needed a hold
# buffer. Each chain keeps its flops and is reordered so that the flops of
# one leaf follow each other, with the leaves in the order of the chain's
# serpentine.
# The next flop of a chain on a net, directly or behind the buffers and
# inverter pairs of repair: the flop and the net on which its SI sits
proc scan_sink {net} {
    global link_buffers
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [list [$iterm getInst] $net]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set found [scan_sink [[$inst findITerm Y] getNet]]
        if {[llength $found]} {
            lappend link_buffers $inst
            return $found
        }
    }
    return {}
}

proc leads_to_scan_out {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { return 1 }
    }
    foreach next [$net getITerms] {
        if {[$next isInputSignal] && [leads_to_scan_out $next]} { return 1 }
    }
    return 0
}

# A buffer or inverter that serves the way to scan_out alone: its output
# reaches no other port and feeds only cells of that kind.
proc serves_scan_out_alone {iterm} {
    if {![leads_to_scan_out $iterm]} { return 0 }
    set net [[[$iterm getInst] findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach next [$net getITerms] {
        if {[$next isInputSignal] && ![serves_scan_out_alone $next]} { return 0 }
    }
    return 1
}

# Where the chain's end leaves the last flop's net for scan_out: the port
# itself, or the input of the first buffer or inverter on the way that
# serves it alone. Repair may have routed the way through an inverter that
# also drives logic, and moving that one would move the logic too (R18).
proc scan_out_tail {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![leads_to_scan_out $iterm]} continue
        if {[serves_scan_out_alone $iterm]} {
            lappend found $iterm
        } else {
            lappend found {*}[scan_out_tail [[[$iterm getInst] findITerm Y] getNet]]
        }
    }
    return $found
}

set leaf_changes_before 0
set link_buffers_removed 0
set leaf_changes_after 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set found [scan_sink [$bterm getNet]]
    if {![llength $found]} { error "cts: no scan flop behind [$bterm getName]" }
    set head [lindex $found 1]
    set link_buffers {}
    set members {}
    while {[llength $found]} {
        set inst [lindex $found 0]
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
        set found [scan_sink $net]
    }
    if {[llength $members] < 2} { error "cts: chain at [$bterm getName] has [llength $members] flops" }

    set tail [scan_out_tail $net]
    if {[llength $tail] != 1} { error "cts: chain at [$bterm getName] ends on [llength $tail] scan outputs" }

    # Leaves by the mean position of their flops in the chain
    set position 0
    set leaves [dict create]
    set previous ""
    foreach inst $members {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr leaf_changes_before }
        set previous $leaf
        dict lappend leaves $leaf [list $position $inst]
        incr position
    }
    set ranked {}
    dict for {leaf entries} $leaves {
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / double([llength $entries])}]
        lappend ranked [list $mean $entries]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
        foreach entry [lindex $group 1] { lappend order [lindex $entry 1] }
    }

    # Restitch. A port buffer at the chain's end and the spare flops are kept
    # from the repairs, and are let go for the moment of their move.
    set held {}
    if {[$tail getTypeName] eq "dbITerm" && [[$tail getInst] isDoNotTouch]} {
        lappend held [$tail getInst]
    }
    foreach inst $order {
        if {[$inst isDoNotTouch]} { lappend held $inst }
    }
    foreach inst $held { $inst setDoNotTouch 0 }
    foreach inst $order { [$inst findITerm SI] disconnect }
    $tail disconnect
    set net $head
    set previous ""
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr leaf_changes_after }
        set previous $leaf
    }
    $tail connect $net
    foreach inst $held { $inst setDoNotTouch 1 }

    # Repair buffers and inverters that served only old links go. Every old
    # link held an even number of inverters, so the new direct links keep
    # the chain's polarity.
    foreach inst $link_buffers {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]] == 0 && [llength [$output getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr link_buffers_removed
        }
    }
}
puts "cts: scan links between leaves $leaf_changes_before before reordering, $leaf_changes_after after;\
    $link_buffers_removed buffers of old links removed"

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

# SRAM clocks ahead of the registers
# A macro input needs 50 ps of hold, which with the macros on register leaves
# took 1,883 hold buffers (R04), while writes into the macros kept over
# 100 ps of setup and their reads 150 ps. So each SRAM gets a buffer
# of its own on the branch above its nearest register leaf, at the tap whose
# arrival comes nearest the planned offset before the registers' mean.
if {![info exists sram_clock_offset]} {
    set sram_clock_offset 50.0
}
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_gate_buffer BUFx12_ASAP7_75t_SL

proc tree_ancestors {net} {
    set nets [list $net]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
        lappend nets $net
    }
    return $nets
}

# A gate's buffer at the tap's driver, or at the macro where the port drives the tap
proc sram_buffer_at {buffer tap x y} {
    set driver [net_driver $tap]
    if {$driver ne ""} {
        $buffer setLocation {*}[$driver getLocation]
    } else {
        $buffer setLocation $x $y
    }
}

# The tap whose arrival at the macro pin comes nearest the target; the
# buffer ends on it
proc best_sram_tap {name buffer tap_input taps gate buffer_x pin_y target} {
    set best ""
    set best_error 1e18
    foreach tap $taps {
        $tap_input disconnect
        $tap_input connect $tap
        if {$gate ne ""} {
            sram_buffer_at $buffer $tap $buffer_x $pin_y
        }
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set error [expr {abs($arrival - $target)}]
        puts [format "cts: %s from %s arrives %.1f ps (target %.1f)" $name [$tap getName] $arrival $target]
        if {$error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    $tap_input disconnect
    $tap_input connect $best
    if {$gate ne ""} {
        sram_buffer_at $buffer $best $buffer_x $pin_y
    }
    list $best $best_error
}

set register_mean [mean_clock_arrival clk ss]
set sram_target [expr {$register_mean - $sram_clock_offset}]
set gate_taps {}
set sram_entries {}
set index 0
foreach sram $srams {
    lassign $sram inst root gate
    set name [$inst getName]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set leaf ""
    set best_distance 1e18
    foreach net [register_leaves $root] {
        lassign [[net_driver $net] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set leaf $net
            set best_distance $distance
        }
    }
    if {$leaf eq ""} { error "cts: no register leaf of $root for $name" }

    # The buffer stands just outside the macro's pin edge. Where the macro
    # has its own clock gate, the gate stands there instead and the buffer
    # stands at the tap's driver, from where it drives the wire to the gate.
    # Hung on a tap directly, the gate took up to 100 ps on that wire, and
    # with the buffer at the gate the far macros' taps came 20 ps off their
    # target. The gate adds its own delay, so the buffer may take a tap
    # further up, but not the clock port's net: a long wire there made every
    # register 70 ps later.
    set buffer_master [expr {$gate eq "" ? $sram_clock_buffer : $sram_gate_buffer}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] sram_clock_buffer_$index]
    set sram_net [odb::dbNet_create $block sram_clock_net_$index]
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    if {$gate eq ""} {
        $pin connect $sram_net
        set taps [lrange [tree_ancestors $leaf] 0 3]
    } else {
        [$gate findITerm CLK] connect $sram_net
        [[$gate findITerm GCLK] getNet] setSigType CLOCK
        set taps {}
        foreach tap [tree_ancestors $leaf] {
            if {[net_driver $tap] ne ""} { lappend taps $tap }
        }
    }
    set tap_input [$buffer findITerm A]
    set macro_box [$inst getBBox]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
        set buffer_x [expr {[$macro_box xMin] - 3 * $dbu}]
    } else {
        set buffer_x [expr {[$macro_box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    if {$gate ne ""} {
        $gate setLocation $buffer_x $pin_y
        $gate setPlacementStatus PLACED
    }

    lassign [best_sram_tap $name $buffer $tap_input $taps $gate $buffer_x $pin_y $sram_target] best best_error
    if {$gate ne ""} {
        lappend gate_taps [list $name $buffer $tap_input $taps $gate $buffer_x $pin_y]
    }
    lappend sram_entries [list $name $buffer $tap_input $taps $gate $buffer_x $pin_y]
    puts [format "cts: %s on %s through %s, %.1f ps from the target" $name [$best getName] [$buffer getName] $best_error]
    incr index
}
estimate_parasitics -placement
puts [format "cts: register mean %.1f ps, SRAM target %.1f ps" $register_mean $sram_target]

# The gated macros once more, now that their buffers load the upper tree,
# which made the registers 20 ps later
if {[llength $gate_taps]} {
    set register_mean [mean_clock_arrival clk ss]
    set sram_target [expr {$register_mean - $sram_clock_offset}]
    foreach entry $gate_taps {
        lassign $entry name buffer tap_input taps gate buffer_x pin_y
        lassign [best_sram_tap $name $buffer $tap_input $taps $gate $buffer_x $pin_y $sram_target] best best_error
        puts [format "cts: %s on %s through %s, %.1f ps from the target" $name [$best getName] [$buffer getName] $best_error]
    }
    estimate_parasitics -placement
    puts [format "cts: register mean %.1f ps, SRAM target %.1f ps" [mean_clock_arrival clk ss] $sram_target]
}

# The leaves evened, once the SRAM buffers load the tree
if {[info exists clock_leaf_window]} {
    even_clock_leaves clk $clock_leaf_window $clock_even_rounds {estimate_parasitics -placement}
}

# The SRAM taps chosen again where the evening moved the registers' mean.
# The evened leaves come 17 to 42 ps later than the taps' first target, a
# tree level apart (R36).
if {[info exists sram_retap_after_even] && $sram_retap_after_even} {
    set register_mean [mean_clock_arrival clk ss]
    set sram_target [expr {$register_mean - $sram_clock_offset}]
    foreach entry $sram_entries {
        lassign $entry name buffer tap_input taps gate buffer_x pin_y
        lassign [best_sram_tap $name $buffer $tap_input $taps $gate $buffer_x $pin_y $sram_target] best best_error
        puts [format "cts: %s on %s through %s, %.1f ps from the target" $name [$best getName] [$buffer getName] $best_error]
    }
    estimate_parasitics -placement
    puts [format "cts: register mean %.1f ps, SRAM target %.1f ps" [mean_clock_arrival clk ss] $sram_target]
}

# Timing behind the tree
read_modes_built {estimate_parasitics -placement}
report_corners cts_built

# Repair
repair_design
# The global routes read setup 11 ps worse than this placement estimate
# (R06), so the repair here keeps that much more in hand than the route
# step's.
set setup_margin 57
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# The placement estimate here read hold at the fast corner up to 32 ps better
# than the global routes did (R06), so a margin here buys nothing that the
# route step can rely on. Only what is already missed is repaired, and the
# route step repairs with its margin.
set hold_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
save_stage cts

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::log_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::log_dir/cts_hold.rpt
report_corners cts
report_tns
report_design_area

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
