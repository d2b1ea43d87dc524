# Settings and procedures of the hand-off sessions

# read.tcl is left out, so a session keeps the thread count of its command
# line.
source [file join [file dirname [info script]] settings.tcl]
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set handoff_from [expr {[info exists ::env(HANDOFF_FROM)] ? $::env(HANDOFF_FROM) : $::build_dir}]
set handoff_dir $handoff_from/handoff
set handoff_work $handoff_from/handoff_work
file mkdir $handoff_dir $handoff_work

proc corner_from_env {} {
    set corner $::env(HANDOFF_CORNER)
    if {$corner ni {SS FF}} { error "handoff: HANDOFF_CORNER is SS or FF, not $corner" }
    return $corner
}

proc read_kit_lefs {} {
    global lef_dir
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram_256x64.lef
}

# The kit's cells at one corner. With macros, the SRAMs' typical model joins
# them, because the kit has no other.
proc read_corner_libraries {corner {macros 1}} {
    global lib_dir vt_allowed
    foreach vt $vt_allowed {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {SIMPLE AO OA} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    if {$macros} {
        read_liberty $lib_dir/fakeram_256x128.lib
        read_liberty $lib_dir/fakeram_256x64.lib
    }
}

# The routed netlist and its parasitics, as the hand-off gives them
proc read_handoff_netlist {} {
    global handoff_dir
    read_verilog $handoff_dir/dba.v
    link_design dba
    read_spef $handoff_dir/dba.spef
}

# One line of JSON for each data port and side: the worst path's slack,
# arrival, required time, reconvergence credit and input delay in ps, its
# ends and clocks, whether an SRAM lies on it or on its clocks, and the least
# slack over its paths without reconvergence credit. A port without a timed
# path gets a line with no slack.
proc write_port_timing {file} {
    set handle [open $file w]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set ports [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_full_name $port }]]

    # Slack with no reconvergence credit, which is what the hand-off
    # constraints give when they count from a number. It is the least over
    # all of a port's paths, where a path report would show only the worst.
    set crpr $::sta_crpr_enabled
    set ::sta_crpr_enabled 0
    set bare [dict create]
    foreach port $ports {
        foreach side {max min} {
            dict set bare $port $side [get_property [get_ports $port] slack_$side]
        }
    }
    set ::sta_crpr_enabled $crpr

    foreach port $ports {
        if {$port in $clock_ports} continue
        set direction [get_property [get_ports $port] direction]
        set option [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach side {max min} {
            set worst {}
            set text ""
            if {[get_property [get_ports $port] slack_$side] ne "INF"} {
                with_output_to_variable text {
                    report_checks $option [get_ports $port] -path_delay $side -digits 4 -no_line_splits
                }
            }
            # One path for each path group, so one for each clock
            foreach body [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
                set fields [port_path_fields $body]
                if {$worst eq "" || [dict get $fields slack] < [dict get $worst slack]} { set worst $fields }
            }
            if {$worst ne ""} { dict set worst least_less_credit [format %.4f [dict get $bare $port $side]] }
            set line [list "\"port\": \"$port\"" "\"direction\": \"$direction\"" "\"side\": \"$side\""]
            dict for {key value} $worst {
                if {[string is double -strict $value] || $value in {true false}} {
                    lappend line "\"$key\": $value"
                } else {
                    lappend line "\"$key\": \"$value\""
                }
            }
            puts $handle "\{[join $line {, }]\}"
        }
    }
    close $handle
}

proc port_path_fields {body} {
    if {![regexp {^(\S+) \(([^)]*)\)\n} $body -> start start_kind]} { error "handoff: no startpoint in a path report" }
    if {![regexp {\nEndpoint: (\S+) \(([^)]*)\)\n} $body -> end end_kind]} { error "handoff: no endpoint in a path report" }
    set fields [dict create startpoint $start endpoint $end]
    foreach {key kind} [list source_clock $start_kind target_clock $end_kind] {
        dict set fields $key [expr {[regexp {clocked by (\S+)} $kind -> clock] ? $clock : ""}]
    }
    foreach {key label} {data_arrival_time "data arrival time" required_time "data required time" slack "slack"} {
        if {![regexp "\n *(-?\[0-9.\]+) +$label" $body -> value]} { error "handoff: no $label in a path report" }
        dict set fields $key $value
    }
    if {[regexp {\n *-?[0-9.]+ +(-?[0-9.]+) [v^] input external delay} $body -> value]} { dict set fields external $value }
    dict set fields crpr [expr {[regexp {\n *(-?[0-9.]+) +-?[0-9.]+ +clock reconvergence pessimism} $body -> value] ? $value : 0}]
    dict set fields macro [expr {[string first "(fakeram_" $body] >= 0 ? "true" : "false"}]
    return $fields
}

# Early and late arrival of a clock's rising edge at a pin, in ps
proc clock_arrival {clock pin} {
    with_output_to_variable text { report_arrival -digits 4 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}
