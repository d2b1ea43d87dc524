# Port timing of the hand-off netlist at one corner and mode (HANDOFF_TIMING)

source [file join [file dirname [info script]] handoff_common.tcl]

set corner [corner_from_env]
set mode $::env(HANDOFF_MODE)
set kind $::env(HANDOFF_TIMING)
if {$mode ni {func shift}} { error "handoff: HANDOFF_MODE is func or shift, not $mode" }
if {$kind ni {layout handoff}} { error "handoff: HANDOFF_TIMING is layout or handoff, not $kind" }
set name ${kind}_${mode}_$corner

read_kit_lefs
read_corner_libraries $corner
read_handoff_netlist

if {$kind eq "layout"} {
    # The block's constraints behind the built tree, as the sign-off reads
    # them, so that the port budgets count from the registers' clock arrival
    set ::clock_tree_built 1
    read_sdc constraints/dba_$mode.sdc
} else {
    # The hand-off SDC alone, as the chip would read it
    read_sdc $handoff_dir/dba_${mode}_$corner.sdc
}

write_port_timing $handoff_work/$name.ports.json

if {$kind eq "layout"} {
    # Reference registers of the port delays, from the constraints as the
    # timer holds them
    set effective $handoff_work/$name.effective.sdc
    write_sdc -digits 6 $effective
    set handle [open $effective]
    set references {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock pin]} {
            dict set references $clock $pin 1
        }
    }
    close $handle

    # Clock arrival at each register, midway between early and late, and at
    # the reference registers
    set handle [open $handoff_work/$name.clocks.json w]
    set entries {}
    foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
        set mids {}
        set early_least ""
        set late_most ""
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            if {[string match fakeram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
            lassign [clock_arrival $clock $pin] early late
            lappend mids [expr {($early + $late) / 2.0}]
            if {$early_least eq "" || $early < $early_least} { set early_least $early }
            if {$late_most eq "" || $late > $late_most} { set late_most $late }
        }
        set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
        set fields [list "\"clock\": \"$clock\"" "\"period\": [get_property [get_clocks $clock] period]" \
            "\"registers\": [llength $mids]" [format {"mean": %.4f} $mean] \
            [format {"least_mid": %.4f} [tcl::mathfunc::min {*}$mids]] [format {"most_mid": %.4f} [tcl::mathfunc::max {*}$mids]] \
            [format {"least_early": %.4f} $early_least] [format {"most_late": %.4f} $late_most]]
        set pins [dict keys [expr {[dict exists $references $clock] ? [dict get $references $clock] : {}}]]
        if {[llength $pins] > 1} { error "handoff: the port delays of $clock count from [llength $pins] registers: $pins" }
        if {[llength $pins] == 1} {
            set pin [lindex $pins 0]
            lassign [clock_arrival $clock [get_pins $pin]] early late
            lappend fields "\"reference\": \"$pin\"" [format {"early": %.4f} $early] [format {"late": %.4f} $late]
        }
        lappend entries "\{[join $fields {, }]\}"
    }
    puts $handle "\[\n[join $entries ",\n"]\n\]"
    close $handle
}
