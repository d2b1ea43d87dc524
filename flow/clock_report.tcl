# Clock arrival at every sink of a stage, one corner a session, without the
# OCV derates: CLOCK_STAGE (cts or final) and CLOCK_CORNER (ss or ff)

source [file join [file dirname [info script]] settings.tcl]
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)
if {$stage ni {cts final} || $corner ni {ss ff}} {
    error "clock_report: CLOCK_STAGE is cts or final and CLOCK_CORNER ss or ff, not $stage and $corner"
}
set tag [string toupper $corner]

# Libraries of the corner and the stage's database
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram_256x64.lef
foreach vt $vt_allowed {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_db $::build_dir/$stage.odb

# Timing behind the built tree
# The skew and insertion targets count the tree's own spread, so the OCV
# derates, which every timing check applies on top, are taken off here.
read_sdc constraints/dba_func.sdc
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/dba_func.sdc

# Slack at the SRAM pins, with the derates, which rests on their typical
# views: writes and reads for setup, writes for hold
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_report $::build_dir/sram_timing_${stage}_$corner.rpt
report_checks -path_delay max -to $macro_inputs -format end -group_path_count 3 > $macro_report
report_checks -path_delay max -from $macro_outputs -format end -group_path_count 3 >> $macro_report
report_checks -path_delay min -to $macro_inputs -format end -group_path_count 3 >> $macro_report
puts "clock_report: $macro_report"
unset_timing_derate

# Sink classes
# A register behind a clock gate is gated, a macro clock pin is an SRAM pin,
# a clock gate's own clock pin is a gate, and every other register clock pin
# is a plain register.
set block [ord::get_db_block]
proc behind_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return 1 }
        if {![regexp {^(BUF|INV|HB)} $master]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set out $::build_dir/clock_${stage}_$corner.csv
set handle [open $out w]
puts $handle "clock,class,pin,arrival_ps"
foreach clock {clk hclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        set iterm [$block findITerm $name]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set class sram
        } elseif {[string match ICG* [[$inst getMaster] getName]]} {
            set class gate
        } elseif {[behind_gate [$iterm getNet]]} {
            set class gated
        } else {
            set class register
        }
        set arrival [get_property $pin arrival_max_rise]
        puts $handle [format "%s,%s,%s,%.2f" $clock $class $name $arrival]
    }
}
close $handle
puts "clock_report: $out"
