# Views of the final layout for the chip, one session each: HANDOFF_VIEW is
# abstract (LEF, netlist and SPEF), SS or FF (the Liberty model of the corner)

source [file join [file dirname [info script]] settings.tcl]

# read.tcl is left out, so the session keeps the thread count of the command
# line.
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM
set view $::env(HANDOFF_VIEW)
if {$view ni {abstract SS FF}} { error "handoff: HANDOFF_VIEW is abstract, SS or FF, not $view" }
set out build/dba/handoff
set spef $out/dba.spef
file mkdir $out

# One corner's libraries and the final database
# The SRAMs have a typical model only, which serves both corners, and the
# SDC derates it.
set tag [expr {$view eq "FF" ? "FF" : "SS"}]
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
read_db build/dba/final.odb

if {$view eq "abstract"} {
    # Abstract
    # Every layer that the block uses is blocked over the whole die, so the
    # chip routes nothing across it and the LEF stays small.
    write_abstract_lef -bloat_occupied_layers $out/dba.lef

    # Netlist
    set fillers {}
    foreach flavor {L R SL} {
        lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
    }
    write_verilog -remove_cells $fillers $out/dba.v

    # Parasitics
    # The kit has one set of extraction rules, so one SPEF serves both
    # corners. The via values of setRC.tcl and the top layers' resistance are
    # set as in the finishing step, or the extraction guesses the resistance
    # of the via to the pad layer.
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
} else {
    # Functional constraints for the model
    # write_timing_model adds the delay of a port's driving cell to every arc
    # from that port, the clock ports included, which would hide hold at the
    # chip, so the drivers go. It cannot keep exceptions with -to or -through
    # and drops them with an error, so they are left out here, and the model
    # comes out the same. They bound the crossings inside the block and the
    # reset's path to its synchronizer, so rst_n keeps a plain check against
    # clk in the model.
    file mkdir build/dba/model
    set model_sdc build/dba/model/dba_func_$view.sdc
    set handle [open constraints/dba_func.sdc]
    set lines [split [read $handle] \n]
    close $handle
    set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_max_delay|set_false_path)\s}]
    set handle [open $model_sdc w]
    puts -nonewline $handle [join $kept \n]
    close $handle

    # Timing on the handed-off SPEF behind the built tree
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    report_clock_latency

    # Model
    write_timing_model -library_name dba_$view -cell_name dba $out/dba_$view.lib

    if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
}
