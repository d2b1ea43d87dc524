# Scan chains stitched by location after global placement: 15 chains on clk
# in vertical strips of equal length, one on hclk, so no chain changes domain

source [file join [file dirname [info script]] read.tcl]
read_stage place_global

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a net, through clock gates and buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set from [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : ""}]
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ($from eq "" || [[$iterm getMTerm] getName] eq $from)} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# Scan flops by domain, with their places
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} { error "scan: [$inst getName] is clocked from '$port'" }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# Order one group as a serpentine over bands of ten rows
proc serpentine {members} {
    set band 2.7
    set keyed {}
    foreach member $members {
        lassign $member x y
        set row [expr {int(floor($y / $band))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $member]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

# Cut the flops, sorted west to east, into strips of equal count
proc strips {members count} {
    set members [lsort -real -index 0 $members]
    set total [llength $members]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend result [serpentine [lrange $members $first $last]]
    }
    return $result
}

set chains [list {*}[strips [dict get $flops clk] $scan_chains_clk] {*}[strips [dict get $flops hclk] $scan_chains_hclk]]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Wire each chain from scan_in[i] through its flops to scan_out[i]. The RTL
# ties scan_out low, so the port leaves its tie net first.
set lengths {}
for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set net [port_net "scan_in\[$index\]"]
    foreach member $chain {
        # Spare flops are fixed and kept from repair, and join here all the same
        set inst [lindex $member 2]
        set keep [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName].scan_q"]
            $output connect $net
        }
        $inst setDoNotTouch $keep
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set tie [$out getNet]
    if {$tie ne "NULL"} {
        $out disconnect
        if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] <= 1} {
            foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $tie
        }
    }
    $out connect $net
    lappend lengths [llength $chain]
}

set clk_lengths [lrange $lengths 0 [expr {$scan_chains_clk - 1}]]
set shortest [tcl::mathfunc::min {*}$clk_lengths]
set longest [tcl::mathfunc::max {*}$clk_lengths]
puts "scan: chain lengths $lengths"
if {$longest > (1.0 + $scan_balance) * $shortest} { error "scan: clk chains $shortest to $longest flops are out of balance" }

save_stage scan_stitch
