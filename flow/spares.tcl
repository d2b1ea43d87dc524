# Spare cells for later metal-only changes, sourced by the ECO 1 step once
# ECO 1's own cells are legalized. Groups of spares go on a grid over the
# standard-cell rows, denser over the control logic, each in free sites near
# its grid point with every other cell locked. Every spare input is tied to
# its group's tie cells and every output is left open. Spare flops stand on
# ungated leaves of their region's clock and join chains of that clock.
#
# Needs from the ECO step: block, db, dbu, scan_master, start_cells and the
# procs centre, distance and clock_port. SPARE_TRIAL names the trial mapping
# of ECO 2 (a patch of scripts/eco_patch.py) that sizes the stock by the CSR.

# Kinds of a group: name, master, count. The restricted synthesis of ECO 1's
# and ECO 2's cones used OAI22 as often as NOR2, so a group has two.
set spare_mix {
    flop SDFHx1_ASAP7_75t_L 2
    nand NAND2x1_ASAP7_75t_L 2
    nor  NOR2x1_ASAP7_75t_L 2
    inv  INVx1_ASAP7_75t_L 2
    aoi  AOI22x1_ASAP7_75t_L 1
    oai  OAI22x1_ASAP7_75t_L 2
    xor  XOR2x1_ASAP7_75t_L 1
    buf  BUFx4f_ASAP7_75t_L 1
}
set spare_tie_low  TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L

# Grid pitch in um. The control logic, where fixes land, takes every
# point, the front end every other one, and the insertion arrays, products
# and dividers every fourth.
set spare_pitch 18.0
set spare_dense {csr ctrl}
set spare_medium {front}
# A grid point needs this many placed cells within half a pitch, so that no
# group lands in an empty corner or by a macro
set spare_min_cells 40
# Spare flops a leaf may take, with ECO 1's flops counted: there are few
# ungated leaves outside the fences (36 on clk and 4 on hclk)
set spare_leaf_load 4

# Regions by the units of the registers nearby
proc spare_region {name} {
    foreach {prefix region} {
        u_csr csr
        u_cfg ctrl u_publish ctrl u_front.u_sched ctrl u_pass ctrl u_init ctrl u_reset_sync ctrl
        u_front.g_array array
        u_front front u_book_mem front u_syn_mem front
        u_sweep sweep
        u_cross cross
    } {
        if {[string match "${prefix}*" $name] || [string match "\\${prefix}*" $name]} { return $region }
    }
    return ""
}

# Bins of placed cells and of registers by region
set bin_size [expr {int($spare_pitch * $dbu / 2)}]
set cell_bins [dict create]
set region_bins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [centre $inst] x y
    set bin [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
    dict incr cell_bins $bin
    if {[string match SDFH* [$master getName]]} {
        set region [spare_region [$inst getName]]
        if {$region ne ""} { dict lappend region_bins $bin $region }
    }
}

proc majority {items} {
    set counts [dict create]
    foreach item $items { dict incr counts $item }
    set best ""
    set most 0
    foreach {item count} $counts {
        if {$count > $most} { set best $item; set most $count }
    }
    return $best
}

# The fence that holds a point, if any
proc fence_at {x y} {
    global block
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                return $region
            }
        }
    }
    return ""
}

# Grid points with their regions, on a grid of half the pitch: the CSR and
# AHB slave take every point of it, since their stock is the trial's
set core [$block getCoreArea]
set half [expr {int($spare_pitch * $dbu / 2)}]
set points {}
set column 0
for {set x [expr {[$core xMin] + $half}]} {$x < [$core xMax]} {incr x $half} {
    set row 0
    for {set y [expr {[$core yMin] + $half}]} {$y < [$core yMax]} {incr y $half} {
        set bx [expr {$x / $bin_size}]
        set by [expr {$y / $bin_size}]
        set cells 0
        set regions {}
        foreach dx {-1 0} {
            foreach dy {-1 0} {
                set bin [list [expr {$bx + $dx}] [expr {$by + $dy}]]
                if {[dict exists $cell_bins $bin]} { incr cells [dict get $cell_bins $bin] }
                if {[dict exists $region_bins $bin]} { lappend regions {*}[dict get $region_bins $bin] }
            }
        }
        set region [majority $regions]
        set coarse [expr {$column % 2 == 0 && $row % 2 == 0}]
        set coarse_column [expr {$column / 2}]
        set coarse_row [expr {$row / 2}]
        if {$cells >= $spare_min_cells && $region ne ""} {
            if {$region eq "csr"
                    || ($coarse && $region in $spare_dense)
                    || ($coarse && $region in $spare_medium && ($coarse_column + $coarse_row) % 2 == 0)
                    || ($coarse && $coarse_column % 2 == 0 && $coarse_row % 2 == 0)} {
                lappend points [list $x $y $region]
            }
        }
        incr row
    }
    incr column
}

set by_region [dict create]
foreach point $points { dict incr by_region [lindex $point 2] }
puts "spares: [llength $points] grid points: $by_region"

# The trial: ECO 2 mapped onto this netlist with the spare kinds alone. The
# groups by the CSR hold at least twice its count of each kind.
set trial_counts [dict create]
if {[info exists ::env(SPARE_TRIAL)]} {
    set handle [open $::env(SPARE_TRIAL)]
    set trial [read $handle]
    close $handle
    foreach cell [dict get $trial cells] {
        dict incr trial_counts [dict get $cell master]
    }
    foreach register [dict get $trial added_registers] {
        dict incr trial_counts [$scan_master getName]
    }
}
set csr_groups 0
foreach point $points {
    if {[lindex $point 2] eq "csr"} { incr csr_groups }
}
if {$csr_groups == 0} { error "spares: no grid point by the CSR" }
# Their groups hold one flop each: hclk has only a few ungated leaves
# outside the fences
set csr_mix {}
foreach {kind master count} $spare_mix {
    set need [expr {[dict exists $trial_counts $master] ? 2 * [dict get $trial_counts $master] : 0}]
    if {$kind eq "flop"} { set count 1 }
    set per_group [expr {max($count, ($need + $csr_groups - 1) / $csr_groups)}]
    lappend csr_mix $kind $master $per_group
    puts "spares: trial [expr {$need / 2}] $kind, [expr {$per_group * $csr_groups}] by the CSR in $csr_groups groups"
}
dict for {master count} $trial_counts {
    if {[lsearch -exact $spare_mix $master] < 0} { error "spares: the trial needs $master, which no spare kind is" }
}

# Ungated leaves: clock nets on register pins with no clock gate between
# them and the port, by clock
proc ungated_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return "" }
        set next [[$inst findITerm A] getNet]
        if {$next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}
set leaf_sinks [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[$inst getGroup] ne "NULL"} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} continue
    dict lappend leaf_sinks [$clock getName] $inst
}
set ungated [dict create]
dict for {leaf sinks} $leaf_sinks {
    set port [ungated_port [$block findNet $leaf]]
    if {$port ne ""} { dict lappend ungated $port $leaf }
}
foreach port {clk hclk} {
    if {![dict exists $ungated $port]} { error "spares: $port has no ungated leaf outside the fences" }
    puts "spares: [llength [dict get $ungated $port]] ungated $port leaves"
}
set leaf_taken [dict create]
foreach {leaf count} $leaf_added {
    dict set leaf_taken $leaf $count
}

# The nearest ungated leaf of a clock with room, and its sink nearest to a point
proc spare_leaf {port point} {
    global ungated leaf_sinks leaf_taken spare_leaf_load
    set best ""
    set best_distance 0
    foreach leaf [dict get $ungated $port] {
        if {[dict exists $leaf_taken $leaf] && [dict get $leaf_taken $leaf] >= $spare_leaf_load} continue
        foreach sink [dict get $leaf_sinks $leaf] {
            set d [distance [centre $sink] $point]
            if {$best eq "" || $d < $best_distance} {
                set best [list $leaf $sink]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { error "spares: no $port leaf with room" }
    dict incr leaf_taken [lindex $best 0]
    return $best
}

# The groups
set spare_insts {}
set spare_flops {}
set spare_nets {}
set group_count [dict create]
foreach point $points {
    lassign $point x y region
    dict incr group_count $region
    set group [dict get $group_count $region]
    set prefix "spare_${region}_${group}"
    set fence [fence_at $x $y]
    set mix [expr {$region eq "csr" ? $csr_mix : $spare_mix}]
    set low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}_tielo]
    set high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}_tiehi]
    set low_net [odb::dbNet_create $block ${prefix}_lo]
    set high_net [odb::dbNet_create $block ${prefix}_hi]
    [$low findITerm L] connect $low_net
    [$high findITerm H] connect $high_net
    lappend spare_nets $low_net $high_net
    set members [list $low $high]
    foreach {kind master count} $mix {
        for {set n 1} {$n <= $count} {incr n} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}${n}]
            lappend members $inst
            if {$kind eq "flop"} {
                [$inst findITerm D] connect $low_net
                lappend spare_flops [list $inst $region [list $x $y]]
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
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$fence ne ""} { [lindex [$fence getGroups] 0] addInst $inst }
        lappend spare_insts $inst
    }
}

# Spare flops: on an ungated leaf of the region's clock, by that leaf's
# nearest sink, with its scan enable
foreach item $spare_flops {
    lassign $item flop region point
    set port [expr {$region eq "csr" ? "hclk" : "clk"}]
    lassign [spare_leaf $port $point] leaf sink
    [$flop findITerm CLK] connect [$block findNet $leaf]
    set enable [[$sink findITerm SE] getNet]
    set keep [$enable isDoNotTouch]
    $enable setDoNotTouch 0
    [$flop findITerm SE] connect $enable
    $enable setDoNotTouch $keep
    lassign [$sink getLocation] x y
    $flop setLocation $x $y
    lappend spare_nets [$block findNet $leaf] $enable
}

# Chains: traced back from each scan_out port, through the buffers on the
# links and each flop's scan input, to its scan_in port. Backwards the way is
# unique, since a flop's output also feeds its logic.
proc trace_chain {index} {
    global block
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
        set at_input 0
        foreach bterm [$net getBTerms] {
            if {[string match scan_in* [$bterm getName]]} { set at_input 1 }
        }
        if {$at_input} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "spares: chain $index has an undriven link [$net getName]" }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
            set net [[$inst findITerm SI] getNet]
        } else {
            set input ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set input $iterm }
            }
            set net [$input getNet]
        }
    }
    return [lreverse $flops]
}
set chain_count [expr {$scan_chains_clk + $scan_chains_hclk}]
set chain_of [dict create]
set chain_length [dict create]
set chain_domain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
    set flops [trace_chain $index]
    dict set chain_length $index [llength $flops]
    dict set chain_domain $index [expr {$index < $scan_chains_clk ? "clk" : "hclk"}]
    foreach inst $flops { dict set chain_of [$inst getName] $index }
}

# Each spare flop goes in front of the nearest chain flop of its clock, in
# a chain no more than 5% longer than the shortest of that clock, so that
# the clk chains stay within 10%
set spare_links 0
foreach item $spare_flops {
    set flop [lindex $item 0]
    set port [expr {[lindex $item 1] eq "csr" ? "hclk" : "clk"}]
    set shortest ""
    dict for {index length} $chain_length {
        if {[dict get $chain_domain $index] ne $port} continue
        if {$shortest eq "" || $length < $shortest} { set shortest $length }
    }
    set limit [expr {$shortest + max(1, int(0.05 * $shortest))}]
    set best ""
    set best_distance 0
    dict for {name index} $chain_of {
        if {[dict get $chain_domain $index] ne $port || [dict get $chain_length $index] >= $limit} continue
        set inst [$block findInst $name]
        set d [distance [centre $inst] [centre $flop]]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} { error "spares: no $port chain for [$flop getName]" }
    set si [$best findITerm SI]
    set link [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $link
    set q [odb::dbNet_create $block "[$flop getName]_scan_q"]
    [$flop findITerm QN] connect $q
    $si connect $q
    set index [dict get $chain_of [$best getName]]
    dict set chain_of [$flop getName] $index
    dict incr chain_length $index
    lappend spare_nets $link $q
    incr spare_links
}
set clk_lengths {}
dict for {index length} $chain_length {
    if {[dict get $chain_domain $index] eq "clk"} { lappend clk_lengths $length }
}
set clk_lengths [lsort -integer $clk_lengths]
puts "spares: chain lengths [dict values $chain_length]"
if {[lindex $clk_lengths end] > (1.0 + $scan_balance) * [lindex $clk_lengths 0]} {
    error "spares: clk chains [lindex $clk_lengths 0] to [lindex $clk_lengths end] flops are out of balance"
}

# Legalized with every other cell locked
set spare_names [dict create]
foreach inst $spare_insts { dict set spare_names [$inst getName] 1 }
set held [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $spare_names [$inst getName]]} continue
    dict set held [$inst getName] [$inst getPlacementStatus]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $held [$inst getName]]} { $inst setPlacementStatus [dict get $held [$inst getName]] }
}

# The spares stay where they are and as they are from here on
foreach inst $spare_insts {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
set spare_nets [lsort -unique $spare_nets]
set worst_shift 0
foreach item $spare_flops {
    set flop [lindex $item 0]
    set leaf [[$flop findITerm CLK] getNet]
    set nearest ""
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getInst] eq $flop} continue
        set d [distance [centre [$iterm getInst]] [centre $flop]]
        if {$nearest eq "" || $d < $nearest} { set nearest $d }
    }
    if {$nearest > $worst_shift} { set worst_shift $nearest }
}
puts [format "spares: %d cells in %d groups, %d flops, %d nets joined or made; flops at most %.1f um from their leaf's nearest sink" \
    [llength $spare_insts] [llength $points] [llength $spare_flops] [llength $spare_nets] [expr {double($worst_shift) / $dbu}]]
set handle [open $::build_dir/eco/spares.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spare_insts] {
    lassign [centre $inst] x y
    puts $handle [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
