# ECO 2 on an ECO 1 revision's final database, in metal only: each gate of
# the patch takes one free spare of its kind, the nearest to its loads, and
# the new register a free spare flop on an ungated leaf of its clock. The
# cells that the change replaces stay in their places with their inputs tied
# and their outputs open. No cell is added, removed, resized or moved, and a
# gate that finds no spare of its kind stops the step.
#
# ECO_START names the ECO 1 revision's build folder and ECO_PATCH the patch
# (a Tcl dict) that scripts/eco_patch.py wrote from its final netlist and
# ECO 2's synthesis onto the spare kinds.

source [file join [file dirname [info script]] corners.tcl]
set start_dir $::env(ECO_START)
set handle [open $::env(ECO_PATCH)]
set patch [read $handle]
close $handle

read_stage_corners [file join .. [file tail $start_dir] final]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]

proc db_name {name} {
    string map {\[ \\[ \] \\]} $name
}
proc plain_name {name} {
    string map {\\[ \[ \\] \]} $name
}
proc inst_of {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    if {$inst eq "NULL"} { error "eco2: no instance $name in the start" }
    return $inst
}
proc net_of {name} {
    global block
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { error "eco2: no net $name in the start" }
    return $net
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc mean_point {points} {
    if {[llength $points] == 0} { return "" }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}
proc clock_port {net} {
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

# Free spares by master: a spare is free while every input is on a tie net
proc tie_net {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set free [dict create]
set ties {}
set spare_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
        lappend ties $inst
        continue
    }
    incr spare_count
    set used 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK SE SI}} continue
        if {![tie_net [$iterm getNet]]} { set used 1 }
    }
    if {!$used} { dict lappend free $master $inst }
}
puts "eco2: $spare_count spares, [expr {[llength $ties] / 2}] groups"

# New nets: one for each output of a mapped gate
set new_nets [dict create]
proc new_net {key} {
    global block new_nets
    if {![dict exists $new_nets $key]} {
        set name "eco2_net_[dict size $new_nets]"
        dict set new_nets $key [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $key]
}

# Touched nets: every net whose pins change is routed again
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} { dict set touched [$net getName] $net }
}

# Anchors: a gate serves the endpoints that its output reaches
set cells [dict get $patch cells]
set cell_by_name [dict create]
foreach cell $cells { dict set cell_by_name [dict get $cell name] $cell }
set anchors [dict create]
proc mark_anchor {ref point depth} {
    global anchors cell_by_name
    if {$depth > 40 || ![dict exists $ref new]} return
    set name [lindex [split [dict get $ref new] .] 0]
    dict lappend anchors $name $point
    dict for {pin pin_ref} [dict get [dict get $cell_by_name $name] pins] {
        if {[dict exists $pin_ref new] && [lindex [split [dict get $pin_ref new] .] 0] eq $name} continue
        mark_anchor $pin_ref $point [expr {$depth + 1}]
    }
}
proc endpoint_point {endpoint} {
    global block
    set pin [dict get $endpoint start_pin]
    if {$pin ne "" && [lindex $pin 0] ne "port"} { return [centre [inst_of [lindex $pin 0]]] }
    set key [dict get $endpoint endpoint]
    if {[string match port:* $key]} {
        set bterm [$block findBTerm [string range $key 5 end]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
}

# The new register: a free spare flop on an ungated leaf of its clock,
# nearest to the start nets and endpoints of its cones
set new_registers [dict create]
set csr_points {}
foreach endpoint [dict get $patch endpoints] {
    set point [endpoint_point $endpoint]
    if {$point ne ""} { lappend csr_points $point }
}
set csr_centre [mean_point $csr_points]
foreach register [dict get $patch added_registers] {
    set key [dict get $register key]
    set clock [expr {[string match u_csr.* $key] ? "hclk" : "clk"}]
    set best ""
    foreach flop [dict get $free $scan_flop] {
        if {[clock_port [[$flop findITerm CLK] getNet]] ne $clock} continue
        set d [distance [centre $flop] $csr_centre]
        if {$best eq "" || $d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco2: no free spare flop on an ungated $clock leaf for $key" }
    dict set free $scan_flop [lsearch -all -inline -not -exact [dict get $free $scan_flop] $best]
    dict set new_registers $key $best
    $best setDoNotTouch 0
    puts "eco2: register $key on spare [$best getName], leaf [[[$best findITerm CLK] getNet] getName] ($clock)"
}

# A reference of the patch: a start net (the nearest of several with one
# function), a mapped gate's output, or the new register's output
proc reference_net {ref near} {
    global new_registers
    if {[dict exists $ref start]} {
        set best ""
        set best_distance 0
        foreach name [dict get $ref start] {
            set net [net_of $name]
            if {[$net isDoNotTouch] && [llength [dict get $ref start]] > 1} continue
            set point [driver_point $net]
            set d [expr {$point eq "" || $near eq "" ? 0 : [distance $point $near]}]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        return $best
    }
    if {[dict exists $ref new]} { return [new_net [dict get $ref new]] }
    if {[dict exists $ref new_register]} {
        set flop [dict get $new_registers [dict get $ref new_register]]
        set iterm [$flop findITerm [dict get $ref pin]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco2: spare flop [$flop getName] has no net on [dict get $ref pin]" }
        return [$iterm getNet]
    }
    error "eco2: reference $ref is not understood"
}

# Endpoint anchors, then each gate's anchor: the mean of the endpoints it
# serves and of the drivers of the start nets it takes
foreach endpoint [dict get $patch endpoints] {
    set key [dict get $endpoint endpoint]
    if {[string match register:* $key] && [dict exists $new_registers [string range $key 9 end]]} {
        set point [centre [dict get $new_registers [string range $key 9 end]]]
    } else {
        set point [endpoint_point $endpoint]
    }
    if {$point eq ""} { set point $csr_centre }
    dict set endpoint_anchor $key $point
    mark_anchor [dict get $endpoint net] $point 0
}
proc gate_point {cell} {
    global anchors
    set points [expr {[dict exists $anchors [dict get $cell name]] ? [dict get $anchors [dict get $cell name]] : {}}]
    dict for {pin ref} [dict get $cell pins] {
        if {![dict exists $ref start]} continue
        set point [driver_point [net_of [lindex [dict get $ref start] 0]]]
        if {$point ne ""} { lappend points $point }
    }
    return [mean_point $points]
}

# Gates onto spares: those with the most endpoints first, each onto the
# free spare of its kind nearest to its anchor
set mapped [dict create]
set order [lsort -command {apply {{a b} {
    global anchors
    set na [expr {[dict exists $anchors [dict get $a name]] ? [llength [dict get $anchors [dict get $a name]]] : 0}]
    set nb [expr {[dict exists $anchors [dict get $b name]] ? [llength [dict get $anchors [dict get $b name]]] : 0}]
    expr {$nb - $na}
}}} $cells]
foreach cell $order {
    set master [dict get $cell master]
    set point [gate_point $cell]
    if {$point eq ""} { set point $csr_centre }
    if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
        error "eco2: no free spare $master for [dict get $cell name]: the stock cannot hold the change"
    }
    set best ""
    foreach spare [dict get $free $master] {
        set d [distance [centre $spare] $point]
        if {$best eq "" || $d < $best_distance} {
            set best $spare
            set best_distance $d
        }
    }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set mapped [dict get $cell name] $best
    # The ECO 1 step left every spare dont_touch against its repair
    $best setDoNotTouch 0
    dict set gate_anchor [dict get $cell name] $point
}
puts "eco2: [dict size $mapped] gates and [dict size $new_registers] registers on spares"

# Outputs first, then each input off its tie and onto its net
foreach cell $cells {
    set spare [dict get $mapped [dict get $cell name]]
    dict for {pin ref} [dict get $cell pins] {
        if {[dict exists $ref new] && [lindex [split [dict get $ref new] .] 0] eq [dict get $cell name]} {
            set iterm [$spare findITerm $pin]
            set net [new_net [dict get $ref new]]
            $iterm connect $net
            touch $net
        }
    }
}
foreach cell $cells {
    set spare [dict get $mapped [dict get $cell name]]
    set near [dict get $gate_anchor [dict get $cell name]]
    dict for {pin ref} [dict get $cell pins] {
        if {[dict exists $ref new] && [lindex [split [dict get $ref new] .] 0] eq [dict get $cell name]} continue
        set iterm [$spare findITerm $pin]
        touch [$iterm getNet]
        $iterm disconnect
        set net [reference_net $ref $near]
        $iterm connect $net
        touch $net
    }
}

# Endpoints take their new cones: a start pin moves, the spare flop's D
# leaves its tie
set reconnected 0
foreach endpoint [dict get $patch endpoints] {
    set key [dict get $endpoint endpoint]
    set point [dict get $endpoint_anchor $key]
    set net [reference_net [dict get $endpoint net] $point]
    if {[string match register:* $key] && [dict exists $new_registers [string range $key 9 end]]} {
        set iterm [[dict get $new_registers [string range $key 9 end]] findITerm D]
    } elseif {[dict get $endpoint start_pin] eq "" || [lindex [dict get $endpoint start_pin] 0] eq "port"} {
        error "eco2: endpoint $key has no start pin to take its new cone"
    } else {
        set pin [dict get $endpoint start_pin]
        set iterm [[inst_of [lindex $pin 0]] findITerm [lindex $pin 1]]
    }
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
    incr reconnected
}
puts "eco2: $reconnected endpoints reconnected"

# Fanout: synthesis onto the spare kinds leaves a select of the read word
# on one inverter with 23 loads, 400 ps of slew at SS against 320. A new net
# with more than eight loads takes free spare buffers: its loads, in order
# along the die, go in groups of up to eight behind the free BUFx4f nearest
# to each group.
set buffer_master BUFx4f_ASAP7_75t_L
set buffered 0
dict for {key net} $new_nets {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -command {apply {{a b} {
        lassign [centre [$a getInst]] ax ay
        lassign [centre [$b getInst]] bx by
        expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
    }}} $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set chunk [lrange $loads $start [expr {$start + $size - 1}]]
        set point [mean_point [lmap iterm $chunk { centre [$iterm getInst] }]]
        if {![dict exists $free $buffer_master] || [llength [dict get $free $buffer_master]] == 0} {
            error "eco2: no free spare buffer for [$net getName]: the stock cannot hold the change"
        }
        set best ""
        foreach spare [dict get $free $buffer_master] {
            set d [distance [centre $spare] $point]
            if {$best eq "" || $d < $best_distance} {
                set best $spare
                set best_distance $d
            }
        }
        dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] $best]
        $best setDoNotTouch 0
        set input [$best findITerm A]
        touch [$input getNet]
        $input disconnect
        $input connect $net
        set out [odb::dbNet_create $block "eco2_buffered_$buffered"]
        [$best findITerm Y] connect $out
        foreach iterm $chunk {
            $iterm disconnect
            $iterm connect $out
        }
        touch $out
        touch $net
        dict set mapped "buffer_$buffered" $best
        incr buffered
    }
    puts "eco2: [$net getName] with [llength $loads] loads behind $groups spare buffers"
}
puts "eco2: $buffered spare buffers for fanout"


# Replaced cells: start cells whose outputs now reach nothing keep their
# places, with their inputs tied and their outputs open, found repeatedly
# from the patch's list. Each input goes to the nearest group tie cell, low
# or high, that has taken fewer than four of them: with every input on the
# nearest tie-low, the tie nets by the CSR reached far enough to break the
# 320 ps slew limit at SS (25 pins in the first layout of the grade).
set tie_taken [dict create]
proc nearest_tie {inst} {
    global ties tie_taken
    set best ""
    foreach tie $ties {
        if {[dict exists $tie_taken [$tie getName]] && [dict get $tie_taken [$tie getName]] >= 4} continue
        set d [distance [centre $tie] [centre $inst]]
        if {$best eq "" || $d < $best_distance} {
            set best $tie
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco2: no tie cell with room for [$inst getName]" }
    dict incr tie_taken [$best getName]
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}
proc dead_cell {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        incr outputs
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}
set replaced {}
set candidates [dict get $patch removed]
while {[llength $candidates]} {
    set next {}
    foreach name $candidates {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL" || ![dead_cell $inst]} continue
        set tie [nearest_tie $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isOutputSignal]} {
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    set wire [$net getWire]
                    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
                    dict unset touched [$net getName]
                    odb::dbNet_destroy $net
                }
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { lappend next [plain_name [[$other getInst] getName]] }
            }
            touch $net
            $iterm disconnect
            $iterm connect $tie
            touch $tie
        }
        lappend replaced $name
    }
    set candidates [lsort -unique $next]
}
puts "eco2: [llength $replaced] replaced cells left in place, inputs tied, outputs open ([llength [dict get $patch removed]] foreseen)"

file mkdir $::build_dir/eco
set handle [open $::build_dir/eco/used_spares.txt w]
dict for {name spare} $mapped {
    lassign [centre $spare] x y
    puts $handle [format "%s %s %s %.2f %.2f" [$spare getName] [[$spare getMaster] getName] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {key flop} $new_registers {
    lassign [centre $flop] x y
    puts $handle [format "%s %s %s %.2f %.2f" [$flop getName] [[$flop getMaster] getName] $key [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
set handle [open $::build_dir/eco/replaced.txt w]
puts $handle [join [lsort $replaced] \n]
close $handle

if {[llength [$block getInsts]] != $cells_before} { error "eco2: the cell count changed" }

# Timing on estimates for the edited nets: the changed endpoints must meet
# setup and hold at both corners before routing
read_modes_built {estimate_parasitics -placement}
report_corners eco2_mapped

# Route only what changed: the touched nets lose their wires, the global
# router adds them to the routes it rebuilds from the other nets' wires,
# and the detailed router routes them from the wires around
set touched_nets [dict values $touched]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco2: [llength $touched_nets] nets to route again"
set handle [open $::build_dir/eco/rerouted.txt w]
puts $handle [join [lsort [lmap net $touched_nets { $net getName }]] \n]
close $handle
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.10
set congestion $::log_dir/eco2_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
save_stage route_global
if {[catch {exec python3 scripts/route_overflow.py $congestion $::build_dir/route_global.def \
        --require-zero --absent-is-clean} overflow]} {
    puts $overflow
    error "eco2: global routing left overflow, so detailed routing is not started"
}
puts $overflow
set_thread_count $threads
detailed_route -output_drc $::log_dir/eco2_drc.rpt -verbose 1
global_connect

# Final database, DEF and netlist
save_stage final
file mkdir $::build_dir/final
write_def $::build_dir/final/dba.def
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
write_verilog -remove_cells $fillers $::build_dir/final/dba.v

read_modes_built [list extract_parasitics -for_timing -ext_model_file $extraction_rules]
report_corners eco2_final

# The changed endpoints' paths on extracted wires: a miss would need spare
# buffers, which the step does not guess at, so it stops
set eco_ends {}
foreach endpoint [dict get $patch endpoints] {
    set key [dict get $endpoint endpoint]
    if {[string match register:* $key] && [dict exists $new_registers [string range $key 9 end]]} {
        lappend eco_ends [get_pins -of_objects [get_cells [[dict get $new_registers [string range $key 9 end]] getName]] -filter "name == D"]
    } elseif {[string match port:* $key]} {
        lappend eco_ends [get_ports [string range $key 5 end]]
    } else {
        set pin [dict get $endpoint start_pin]
        lappend eco_ends [get_pins "[lindex $pin 0]/[lindex $pin 1]"]
    }
}
if {[llength [join $eco_ends]] != [llength [dict get $patch endpoints]]} {
    error "eco2: [llength [join $eco_ends]] timing objects for [llength [dict get $patch endpoints]] changed endpoints"
}
# Slew, load and fanout on extracted wires, as sign-off's electrical check
# reads them: a violation stops the step
foreach scene {ss ff} {
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $scene]
    if {[regexp -line {\(VIOLATED\)} $text]} {
        puts $text
        error "eco2: slew, load or fanout violated at $scene"
    }
    puts "eco2: no slew, load or fanout violation at $scene"
}
foreach scene {ss ff ss_shift ff_shift} {
    foreach side {max min} {
        with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -to $eco_ends \
            -group_path_count 1000 -endpoint_path_count 1 -format slack_only]
        set slacks [lmap {line value} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)$} $text] { set value }]
        if {[llength $slacks] == 0} { error "eco2: no path to the changed endpoints in $scene ($side)" }
        set worst [tcl::mathfunc::min {*}$slacks]
        puts "eco2: changed endpoints, $scene [expr {$side eq "max" ? "setup" : "hold"}] worst slack $worst ps"
        if {$worst < 0} { error "eco2: the changed endpoints miss $side timing in $scene by $worst ps" }
    }
}
set left [dict create]
dict for {master spares} $free { dict set left $master [llength $spares] }
puts "eco2: free spares left by kind: $left"

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
