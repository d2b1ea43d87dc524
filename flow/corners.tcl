# Slow and fast corners, and the constraints behind a built clock tree, for
# the steps from the clock tree on

source [file join [file dirname [info script]] read.tcl]

set clock_wire_layer M5
set extraction_rules $platform_dir/rcx_patterns.rules

# The SRAM models exist at the typical corner only, and the SDC derates them.
# The fast corner reads a copy under another library name, because one name
# can't serve two corners.
proc sram_view {macro corner} {
    global lib_dir
    set source $lib_dir/$macro.lib
    if {$corner eq "ss"} { return $source }
    file mkdir $::build_dir/lib
    set copy $::build_dir/lib/${macro}_$corner.lib
    set handle [open $source]
    set text [read $handle]
    close $handle
    set handle [open $copy w]
    puts -nonewline $handle [string map [list "library($macro)" "library(${macro}_$corner)"] $text]
    close $handle
    return $copy
}

proc read_stage_corners {name} {
    global lef_dir lib_dir vt_allowed corner_libraries
    define_corners ss ff
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram_256x64.lef
    foreach corner {ss ff} {
        set tag [string toupper $corner]
        set files {}
        foreach vt $vt_allowed {
            lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            foreach group {SIMPLE AO OA} {
                lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
            lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        }
        foreach macro {fakeram_256x128 fakeram_256x64} {
            lappend files [sram_view $macro $corner]
        }
        foreach file $files {
            read_liberty -corner $corner $file
        }
        dict set corner_libraries $corner $files
    }
    read_db $::build_dir/$name.odb
}

# Both modes are timed in one session: the functional one on the corner
# scenes ss and ff, scan shift on ss_shift and ff_shift. The first read with
# a mode name takes over the default mode, so func is read first.
proc read_modes {} {
    global clock_wire_layer corner_libraries
    read_sdc -mode func constraints/dba_func.sdc
    read_sdc -mode shift constraints/dba_shift.sdc
    if {"ss_shift" ni [lmap scene [sta::scenes] { $scene name }]} {
        foreach corner {ss ff} {
            define_scene ${corner}_shift -mode shift -liberty [dict get $corner_libraries $corner]
        }
    }
    read_constraints
    set_wire_rc -clock -layer $clock_wire_layer
}

# Behind the built tree the SDCs are read again, so that the port budgets
# move onto the mean clock arrival at the registers. Parasitics are the
# command that estimates or extracts them.
proc read_modes_built {parasitics} {
    read_modes
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
    {*}$parasitics
    set ::clock_tree_built 1
    read_sdc -mode func constraints/dba_func.sdc
    read_sdc -mode shift constraints/dba_shift.sdc
}

# Worst setup and hold slack and the register clock latency of each scene
proc report_corners {stage} {
    foreach {scene label} {ss "func ss" ff "func ff" ss_shift "shift ss" ff_shift "shift ff"} {
        foreach {side kind} {max setup min hold} {
            with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format slack_only]
            set slacks [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)$} $text]
            set worst [tcl::mathfunc::min {*}[lmap {line value} $slacks { set value }]]
            puts "$stage: $label $kind worst slack $worst ps"
        }
    }
    foreach scene {ss ff} {
        report_clock_latency -scenes $scene
    }
}
