# Fill, the tap check, the final database, DEF and netlist, then the figures
# of the routed design on extracted wires

source [file join [file dirname [info script]] corners.tcl]
# The low-power revision finishes its recovered layout (flow/recover.tcl)
if {[info exists ::env(FINISH_FROM)]} {
    read_stage_corners $::env(FINISH_FROM)
} else {
    read_stage_corners route
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc count_masters {pattern} {
    global block
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Fill
# A placement blockage keeps cells out of a routing channel while they move.
# Fill fills the channel too, so the blockages go first.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
set taps [count_masters TAPCELL*]
# Each threshold flavor gets fill of its own implant.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# Taps stay as the floorplan put them
if {$taps == 0 || [count_masters TAPCELL*] != $taps} {
    error "finish: [count_masters TAPCELL*] taps after fill, $taps before"
}

# Every row full
set used [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    dict incr used $y [$master getWidth]
}
set free [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict incr free [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set gaps 0
dict for {y length} $free {
    if {![dict exists $used $y] || [dict get $used $y] < $length} { incr gaps }
}
puts "finish: $taps taps, [count_masters FILLER*] fill cells, $gaps rows with gaps"
if {$gaps} { error "finish: $gaps rows are not filled" }

# Final database, DEF and netlist
save_stage final
file mkdir $::build_dir/final
write_def $::build_dir/final/dba.def
write_verilog -remove_cells $fillers $::build_dir/final/dba.v

# Figures
# Extraction drops the router's patches, so it comes after the written
# database and DEF.
read_modes_built [list extract_parasitics -for_timing -ext_model_file $extraction_rules]
report_corners finish
report_design_area

set cells 0
set area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "finish: %d cells, %.1f um2 without macros, taps and fill, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
