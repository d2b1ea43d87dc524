# Views of the final layout for the chip, one session each (HANDOFF_VIEW)

source [file join [file dirname [info script]] handoff_common.tcl]

set view $::env(HANDOFF_VIEW)
if {$view ni {abstract model}} { error "handoff: HANDOFF_VIEW is abstract or model, not $view" }

if {$view eq "abstract"} {
    read_kit_lefs
    read_corner_libraries SS
    read_db $handoff_from/final.odb

    # Abstract
    # Every layer that the block uses is blocked over the whole die, so the
    # chip routes nothing across it and the LEF stays small.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/dba.lef

    # Netlist
    # Taps and fill have neither logic nor a timing model, so they stay in
    # the GDS only.
    set physical {}
    foreach flavor {L R SL} {
        lappend physical FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor TAPCELL_ASAP7_75t_$flavor
    }
    write_verilog -remove_cells $physical $handoff_dir/dba.v

    # Parasitics
    # The kit has one set of extraction rules, so one SPEF serves both
    # corners. The via values of setRC.tcl and the top layers' resistance are
    # set as in the finishing step, or the extraction guesses the resistance
    # of the via to the pad layer.
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff_dir/dba.spef
} else {
    # The final database rather than the hand-off netlist, so that the
    # layout checks at the end of the step can run
    set corner [corner_from_env]
    read_kit_lefs
    read_corner_libraries $corner
    read_db $handoff_from/final.odb
    read_spef $handoff_dir/dba.spef

    # Functional constraints of the hand-off without the drivers and the
    # exceptions. write_timing_model adds the delay of a port's driving cell
    # to every arc from that port, the clock ports included, which would
    # hide hold at the chip, and the chip puts its own drivers on the pins.
    # The model cannot keep exceptions with -to or -through. They bound the
    # crossings inside the block and the reset's path to its synchronizer,
    # so rst_n keeps a plain check against clk in the model.
    read_sdc $handoff_work/model_func_$corner.sdc
    report_clock_latency -digits 1

    write_timing_model -library_name dba_$corner -cell_name dba $handoff_dir/dba_$corner.lib

    if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
}
