# Synthesis of dba at the slow corner, LVT and RVT only (SLVT is kept for repair)
# Called as: gatesyn tools/synth.tcl OUT_DIR THREADS FILE...

lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $threads

# Libraries
set corner SS
foreach vt {LVT RVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {SIMPLE AO OA} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Every register must become a DFFHQN, the only flop with a scan twin (SDFH).
# Flops and clock gates must be LVT, so their RVT versions are barred.
set_dont_use {
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFL* DFFASR* DHL* DLL* SDF*
    ICG*_ASAP7_75t_R DFFHQN*_ASAP7_75t_R
    *x1p*_ASAP7* *xp*_ASAP7*
}

read_rtl -top dba $sources

# The arrays stay modules so that their gates carry the array's path, which
# the floorplan uses to fence them.
set_keep_hierarchy -in_place dba_insert_array

# Registers keep their names and polarity so that the netlist can be proved
# register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/dba_func.sdc

synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths -noattr $out_dir/dba.v
