# Synthesis of dba onto the spare cells' kinds alone, for the metal-only
# ECO: its changed cones map one gate to one spare. LVT, as the spares are.
# Called as: gatesyn tools/synth_spare.tcl OUT_DIR THREADS FILE...
#
# The kinds are those of a spare group (flow/settings.tcl, spare_kinds):
# NAND2, NOR2, INV, AOI22, OAI22, XOR2, a 4x buffer and a scan flop, whose
# plain twin DFFHQN synthesis uses. Clock gates stay, as the RTL instantiates
# them, and so do the tie cells, for constants.

lassign $argv out_dir threads
set sources [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)

set_thread_count $threads

# Libraries
set corner SS
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Every cell barred but the spare kinds
set_dont_use {*_ASAP7_75t_L}
unset_dont_use {
    NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L BUFx4f_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
    TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L
}

read_rtl -top dba $sources

set_keep_hierarchy -in_place dba_insert_array

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/dba_func.sdc

synthesize -effort medium -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat -paths -noattr $out_dir/dba.v
