# Settings of the derivative dba_compact, read after flow/settings.tcl

# Floorplan
# The twice-patched RTL starts at 20,088.5 um2 with its registers at scan
# size and the eight macros. At 55% and 1.25:1 with the 2.7 um margin that
# asks for a core of 36,524 um2, 214.1 x 170.4 um. Rounded up to whole rows
# and sites it is 214.650 x 170.640 um (632 rows), which starts at 54.8%.
set die_width 220.050
set die_height 176.040
set die_aspect 1.25

# Regions
# Every unit gets a region, sized from its cells at one density across the
# band and the east strip. The flat logic of synthesis goes with the unit
# that most of its neighbours belong to (scripts/unit_areas.py). Prefixes
# are taken in order, the first match wins. The escaped brackets are those
# of the database's names, kept by the inner braces.
set unit_prefixes {
    bid     {{u_front.g_array\[0\].}}
    ask     {{u_front.g_array\[1\].}}
    stage1  {u_pass.stage1_}
    stage2  {u_pass.stage2_}
    sweep   {u_sweep.}
    cross   {u_cross. u_syn_mem.}
    publish {u_publish.}
    control {u_csr. u_cfg. u_reset_sync.}
    front   {u_front. u_book_mem. u_init.}
}
# Stage 1 sits on the joint where the last ladder macro meets the first book
# macro back to back.
set stage1_joint {u_front. u_book_mem.}
# A column along the west edge for the update stream's pins and buffers
set front_column 4.0
set region_density_cap 0.55
# Only the arrays and the pass bus stages are fenced, as in dba. Fenced at
# their boxes, the cross unit and the publisher missed setup by 220 to 430 ps
# at placement (R27), so the other units' boxes only size the spare grid.
set fenced_units {bid ask stage1 stage2}
set place_from spares

# Spare cells
# dba_eco1's stock by region, kept group for group: kinds per group and
# groups per region. The CSR's groups are larger, as the ECO 2 trial sized
# them there.
set spare_mix {
    flop SDFHx1_ASAP7_75t_L 2
    nand NAND2x1_ASAP7_75t_L 2
    nor  NOR2x1_ASAP7_75t_L 2
    inv  INVx1_ASAP7_75t_L 2
    aoi  AOI22x1_ASAP7_75t_L 1
    oai  OAI22x1_ASAP7_75t_L 2
    xor  XOR2x1_ASAP7_75t_L 1
    buf  BUFx4f_ASAP7_75t_L 1
}
set spare_csr_mix {
    flop SDFHx1_ASAP7_75t_L 1
    nand NAND2x1_ASAP7_75t_L 6
    nor  NOR2x1_ASAP7_75t_L 5
    inv  INVx1_ASAP7_75t_L 7
    aoi  AOI22x1_ASAP7_75t_L 1
    oai  OAI22x1_ASAP7_75t_L 2
    xor  XOR2x1_ASAP7_75t_L 1
    buf  BUFx4f_ASAP7_75t_L 1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# Spare region, its groups and the unit regions that hold them
set spare_groups {
    csr   12 {control}
    ctrl  5  {control publish}
    front 8  {front}
    array 6  {bid ask}
    sweep 4  {sweep}
    cross 7  {cross}
}
