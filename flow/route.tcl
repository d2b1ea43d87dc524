# Global route, repair on the global routes, then detailed route

source [file join [file dirname [info script]] corners.tcl]
read_stage_corners cts
read_modes_built {estimate_parasitics -placement}
set_routing_layers -signal $signal_layers

# Layer adjustments
# The lower layers keep a quarter of their tracks for pin access. M6 carries
# the pass bus straight over the macro row, where no pin needs access, so it
# keeps the least back.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M6 0.10

set congestion build/logs/route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_corners route_global
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
# Legalizing and the fresh global route give back about 8 ps of this, which
# leaves sign-off about 12 ps of hold at the fast corner.
set hold_margin 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# A fresh global route of every net, as detailed routing will take it.
# Its report would also list the markers that the incremental update left in
# the database, so those go first. Without -allow_congestion the router
# stops the run on overflow left on any layer.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
save_stage route_global
estimate_parasitics -global_routing
report_corners route_repaired

# Overflow over the die, the arrays and the pass bus, which must be zero
# before detailed routing
if {[catch {exec python3 scripts/route_overflow.py $congestion build/dba/route_global.def \
        --require-zero --absent-is-clean} overflow]} {
    puts $overflow
    error "route: global routing left overflow, so detailed routing is not started"
}
puts $overflow

# Detailed route
set_thread_count $threads
detailed_route -output_drc build/logs/route_drc.rpt -verbose 1
save_stage route

# Reports
# Extraction drops the router's patches, so it comes after the saved stage.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corners route
report_design_area

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
