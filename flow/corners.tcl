# Slow and fast corners, and the constraints behind a built clock tree, for
# the steps from the clock tree on

source [file join [file dirname [info script]] read.tcl]

set clock_wire_layer M5

# The SRAM models exist at the typical corner only, so both corners read the
# same macro views and the SDC derates them.
proc read_stage_corners {name} {
    global lef_dir lib_dir vt_allowed
    define_corners ss ff
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram_256x64.lef
    foreach corner {ss ff} {
        set tag [string toupper $corner]
        foreach vt $vt_allowed {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            foreach group {SIMPLE AO OA} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        }
        read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
        read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
    }
    read_db build/dba/$name.odb
}

# The SDC is read twice: the first pass gives the wire values and timed
# clocks, and the second, with the tree marked as built, puts the port
# budgets on the mean clock arrival at the registers.
proc read_constraints_built {parasitics} {
    global clock_wire_layer
    read_constraints
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    read_sdc constraints/dba_func.sdc
}

# Worst setup and hold slack and the register clock latency at each corner
proc report_corners {stage} {
    foreach corner {ss ff} {
        foreach {side kind} {max setup min hold} {
            set text [with_output_to_variable report_checks -path_delay $side -scenes $corner -format slack_only]
            regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
            puts "$stage: $corner $kind worst slack $slack ps"
        }
        report_clock_latency -scenes $corner
    }
}
