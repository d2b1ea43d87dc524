# Libraries, technology and wire values for every flow step

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

proc read_libraries {} {
    global lef_dir lib_dir vt_allowed
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram_256x64.lef
    foreach vt $vt_allowed {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        foreach group {SIMPLE AO OA} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    }
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram_256x64.lib
}

proc read_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
}

proc read_constraints {} {
    global platform_dir
    read_sdc constraints/dba_func.sdc
    source $platform_dir/setRC.tcl
    # The platform gives the two top layers no resistance.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

    # The bars of synthesis. Scan flops come in by the swap alone, and flops
    # and clock gates stay LVT.
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL}
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
