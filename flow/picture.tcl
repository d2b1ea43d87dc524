# Picture of the placed layout

source [file join [file dirname [info script]] settings.tcl]
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef} {
    read_lef $platform_dir/lef/$lef
}
read_def build/dba/place.def
save_image -resolution 0.25 build/dba/place.png
