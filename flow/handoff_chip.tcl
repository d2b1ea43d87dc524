# The block's abstract and model in a chip-level wrapper, timed at one corner

source [file join [file dirname [info script]] handoff_common.tcl]

set corner [corner_from_env]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $handoff_dir/dba.lef
read_corner_libraries $corner 0
read_liberty $handoff_dir/dba_$corner.lib
read_verilog $handoff_work/dba_chip.v
link_design dba_chip

# The model's checks hold the block's own derates, and its delay arcs none,
# so the chip puts its 5% on the model as on any cell. The reset's hold is
# set false at the port.
read_sdc $handoff_work/chip_func_$corner.sdc

write_port_timing $handoff_work/chip_func_$corner.ports.json
report_clock_latency -include_internal_latency -digits 1
