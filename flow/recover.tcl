# Leakage recovery on the routed layout: SLVT cells with setup to spare go to LVT

source [file join [file dirname [info script]] corners.tcl]
read_stage_corners route
set db [ord::get_db]
set block [ord::get_db_block]

# Routed metal
# The stage changes masters only, so the wires are counted before extraction
# and must be the same when the stage is saved.
proc wire_signature {} {
    global block
    set entries 0
    set length 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr entries [$wire length]
        incr length [$wire getLength]
    }
    list $entries $length
}
set wires_routed [wire_signature]

# Timing on extracted wires, read as the finishing step reads it
read_modes_built [list extract_parasitics -for_timing -ext_model_file $extraction_rules]
report_corners recover_start

proc worst_slack {side scenes} {
    set worst ""
    foreach scene $scenes {
        with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
        set slacks [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)$} $text]
        if {![llength $slacks]} { error "recover: no $side slack at $scene" }
        foreach {line value} $slacks {
            if {$worst eq "" || $value < $worst} { set worst $value }
        }
    }
    return $worst
}

# Power in mW at the slow corner
# The inputs get the timer's default activity by name, since a defaulted one
# stops the step. It is no workload, so the figures only compare layouts.
set_power_activity -input -activity 0.1 -duty 0.5
proc power_figures {} {
    with_output_to_variable text {report_power -scene ss -digits 4}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $text -> leakage total]} {
        error "recover: no total in the power report"
    }
    list [expr {1e3 * $leakage}] [expr {1e3 * $total}]
}

set setup_before [worst_slack max {ss ss_shift}]
set hold_before [worst_slack min {ff ff_shift}]
lassign [power_figures] leakage_before power_before

# Limits
# Every path through a changed cell keeps 47 ps of setup at the slow corner
# in both modes, and its hold at the fast corner no less than the routed
# layout's worst. A pin's slack is the worst of all four scenes, so it is
# never looser than the slow corner's setup or the fast corner's hold. The
# sign-off's timer read the worst setup 1 ps below this step's on the first
# recovered layout, so the step keeps 5 ps more than the 47 ps.
set setup_floor 52.0
set hold_floor $hold_before

proc cell_slack {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        set late [get_property $pin slack_max]
        set early [get_property $pin slack_min]
        if {[string is double -strict $late] && $late < $setup} { set setup $late }
        if {[string is double -strict $early] && $early < $hold} { set hold $early }
    }
    list $setup $hold
}

proc misses {inst} {
    global setup_floor hold_floor
    lassign [cell_slack $inst] setup hold
    expr {$setup < $setup_floor || $hold < $hold_floor}
}

# Footprint and pins
# A swap needs the same size, site, symmetry, pins and pin shapes, and the
# same blockages but for the threshold implant. Every SLVT cell of the kit
# has such an LVT twin. The only drive strengths that share a footprint and
# pin shapes are clock cells (CKINVDC, ICGx*DC) and INVxp33 with INVxp67,
# which synthesis bars, so drive sizes stay as they are.
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [expr {[$box isVia] ? [[$box getTechVia] getName] : [[$box getTechLayer] getName]}]
                lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
    }
    set blockages {}
    foreach box [$master getObstructions] {
        if {[$box isVia]} {
            set layer [[$box getTechVia] getName]
        } elseif {[[$box getTechLayer] getType] eq "IMPLANT"} {
            continue
        } else {
            set layer [[$box getTechLayer] getName]
        }
        lappend blockages [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
        [$master getSymmetryX] [$master getSymmetryY] [$master getSymmetryR90] [lsort $pins] [lsort $blockages]
}

set twins [dict create]
proc lvt_twin {master} {
    global db twins
    set name [$master getName]
    if {![dict exists $twins $name]} {
        set twin [$db findMaster [regsub {_SL$} $name _L]]
        if {$twin eq "NULL" || [footprint $twin] ne [footprint $master]} {
            set twin ""
            puts "recover: $name has no LVT twin of its footprint and pins, so it stays"
        }
        dict set twins $name $twin
    }
    dict get $twins $name
}

# Candidates
# Clock tree cells, the SRAM clock buffers and gates, port buffers, spare
# cells and every dont_touch instance stay.
proc kept_by_name {name} {
    foreach pattern {port_buffer_* sram_clock_* spare_*} {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc on_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst]] {
        if {[llength [get_property $pin clocks]]} { return 1 }
    }
    return 0
}

set kept [dict create]
set candidates {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$inst isDoNotTouch]} {
        dict incr kept "dont_touch"
    } elseif {[kept_by_name [$inst getName]]} {
        dict incr kept "port buffer, SRAM clock or spare"
    } elseif {[string match ICG* [$master getName]] || [on_clock $inst]} {
        dict incr kept "clock network"
    } elseif {[lvt_twin $master] eq ""} {
        dict incr kept "no LVT twin"
    } else {
        lappend candidates [list $inst [lvt_twin $master] [lindex [cell_slack $inst] 0]]
    }
}
puts "recover: [llength $candidates] SLVT cells are candidates"
dict for {reason count} $kept { puts "recover: $count SLVT cells kept ($reason)" }

# Swaps in batches
# The cells go by setup slack, most first. After each batch its cells are
# timed again, and those that miss a limit go back to SLVT. A path through
# several cells of a batch can miss where some of them alone would not, so
# the cells sent back try again in smaller batches, down to single cells.
# Slack only falls as cells change, so a cell already under the setup limit
# is dropped.
set changed [dict create]
proc swap {inst master} {
    global changed
    if {![dict exists $changed $inst]} { dict set changed $inst [$inst getMaster] }
    if {![$inst swapMaster $master]} { error "recover: [$inst getName] refused [$master getName]" }
}
proc undo {inst} {
    global changed
    swap $inst [dict get $changed $inst]
    dict unset changed $inst
}

set start_time [clock seconds]
set waiting $candidates
foreach batch_size {1000 100 10 1} {
    set level_time [clock milliseconds]
    set kept_lvt 0
    set dropped 0
    set returned {}
    for {set first 0} {$first < [llength $waiting]} {incr first $batch_size} {
        set batch {}
        foreach candidate [lrange $waiting $first [expr {$first + $batch_size - 1}]] {
            if {[lindex [cell_slack [lindex $candidate 0]] 0] < $setup_floor} {
                incr dropped
            } else {
                lappend batch $candidate
            }
        }
        foreach candidate $batch { swap {*}[lrange $candidate 0 1] }
        set missed [lmap candidate $batch { expr {[misses [lindex $candidate 0]] ? $candidate : [continue]} }]
        foreach candidate $missed { undo [lindex $candidate 0] }
        incr kept_lvt [expr {[llength $batch] - [llength $missed]}]
        lappend returned {*}$missed
    }
    puts [format "recover: batches of %d: %d cells to LVT, %d back to SLVT, %d without slack, %.1f s" \
        $batch_size $kept_lvt [llength $returned] $dropped [expr {([clock milliseconds] - $level_time) / 1000.0}]]
    set waiting [lsort -real -decreasing -index 2 [lmap candidate $returned {
        lreplace $candidate 2 2 [lindex [cell_slack [lindex $candidate 0]] 0]
    }]]
}

# Final check
# A changed cell also loads its driver differently, which moves paths that
# do not pass through it. Changed cells on or beside a path that misses a
# limit go back until none does.
proc cells_beside {side scene limit} {
    global changed
    set found {}
    foreach end [find_timing_paths -path_delay $side -scenes $scene -slack_max $limit \
            -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach load [get_pins -quiet -of_objects $net] {
                    set inst [sta::sta_to_db_inst [get_property $load instance]]
                    if {[dict exists $changed $inst]} { lappend found $inst }
                }
            }
        }
    }
    lsort -unique $found
}

set setup_limit [expr {min($setup_floor, $setup_before)}]
for {set round 0} {$round < 10} {incr round} {
    set back [lmap inst [dict keys $changed] { expr {[misses $inst] ? $inst : [continue]} }]
    set missed [llength $back]
    foreach scene {ss ss_shift} {
        if {[worst_slack max $scene] < $setup_limit} {
            lappend back {*}[cells_beside max $scene [expr {$setup_limit - 0.001}]]
        }
    }
    foreach scene {ff ff_shift} {
        if {[worst_slack min $scene] < $hold_floor} {
            lappend back {*}[cells_beside min $scene [expr {$hold_floor - 0.001}]]
        }
    }
    set back [lsort -unique $back]
    if {![llength $back]} break
    foreach inst $back { undo $inst }
    puts "recover: final check round $round sent [llength $back] cells back to SLVT,\
        $missed of them on paths that miss a limit"
}

set missed [lmap inst [dict keys $changed] { expr {[misses $inst] ? [$inst getName] : [continue]} }]
if {[llength $missed]} {
    error "recover: [llength $missed] changed cells miss a limit, first [lindex $missed 0]"
}
set setup_after [worst_slack max {ss ss_shift}]
set hold_after [worst_slack min {ff ff_shift}]
if {$setup_after < $setup_limit} {
    error "recover: worst setup at SS is $setup_after ps, below $setup_limit ps"
}
if {$hold_after < $hold_before} {
    error "recover: worst hold at FF fell from $hold_before to $hold_after ps"
}
puts "recover: swaps and checks took [expr {[clock seconds] - $start_time}] s"

# Reports
set kinds [dict create]
dict for {inst from} $changed {
    dict incr kinds "[$from getName] -> [[$inst getMaster] getName]"
}
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "recover: %5d %s" $count $kind]
}
puts "recover: drive sizes unchanged, no smaller drive shares a changed cell's footprint and pins"
lassign [power_figures] leakage_after power_after
puts [format "recover: power at SS, inputs at the timer's default activity, not the workload's:\
    leakage %.4f -> %.4f mW, total %.2f -> %.2f mW" \
    $leakage_before $leakage_after $power_before $power_after]
report_corners recover
puts [format "recover: swapped %d cells, leakage %.4f -> %.4f mW, setup SS %.2f -> %.2f ps, hold FF %.2f -> %.2f ps" \
    [dict size $changed] $leakage_before $leakage_after $setup_before $setup_after $hold_before $hold_after]

# Saved stage
if {[wire_signature] ne $wires_routed} {
    error "recover: the routed wires changed ([wire_signature] against $wires_routed)"
}
save_stage recover

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
