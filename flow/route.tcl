# Global route, repair on the global routes, then detailed route

source [file join [file dirname [info script]] corners.tcl]
read_stage_corners cts
read_modes_built {estimate_parasitics -placement}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

# Layer adjustments
# The lower layers keep a fifth of their tracks for pin access. A quarter
# left two gcells above the macro row one track over (R07), with M2 at 14%
# use over the die and detailed routing clean in every run; a fifth cleared
# one of them (R08). M4 carries the macro pins' escapes out of the channels,
# and no cell pin, so it keeps a twentieth: with 15% one gcell of it at the
# mouth of the book channel stayed one track over (R10), and with 10% so did
# one there in the 1.2 GHz grade (R17, at 26% use of M4 over the die). M6
# carries the pass bus straight over the macro row, where no pin needs
# access, so it keeps a tenth back.
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M6 0.10

set congestion $::log_dir/route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# Repair on the global routes
estimate_parasitics -global_routing
report_corners route_global

# A configuration with a window for the clock leaves evens them again on the
# global routes, which move a leaf by -17 to +4 ps from the placement
# estimate. The buffers keep their size and place, so the routes stand.
if {[info exists clock_route_window]} {
    source [file join [file dirname [info script]] clock_even.tcl]
    even_clock_leaves clk $clock_route_window $clock_even_rounds {estimate_parasitics -global_routing}
}
global_route -start_incremental
repair_design
# The extracted layout reads setup 10 to 15 ps better than these global
# routes. With a buffer at every port, the repair at 46 ps stopped short on
# the publish registers, whose paths from pub_ready read 40 ps worse here than
# at sign-off, and left the multipliers at 66 ps. At 62 it works on past
# them, and sign-off read 76.9 ps (R14).
set setup_margin 62
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# From this repair to sign-off the worst hold at the fast corner fell by
# 8.2 ps in R04 and 7.5 ps in R06 (legalizing, the fresh global route and
# extraction). The margin is the larger loss and 4 ps, so sign-off should
# read about 4 ps over the 8 ps of hold uncertainty. A round 20 ps took about
# 7,500 more hold buffers (R06 against R09), 6,300 of them on scan links
# between flops of one leaf.
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# A fresh global route of every net, as detailed routing will take it.
# Its report would also list the markers that the incremental update left in
# the database, so those go first. The first route's -allow_congestion holds
# for this one too, so the overflow check below decides.
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
file delete -force $congestion
global_route -congestion_report_file $congestion -verbose
save_stage route_global
estimate_parasitics -global_routing
report_corners route_repaired

# Overflow over the die, the arrays and the pass bus, which must be zero
# before detailed routing
if {[catch {exec python3 scripts/route_overflow.py $congestion $::build_dir/route_global.def \
        --require-zero --absent-is-clean} overflow]} {
    puts $overflow
    error "route: global routing left overflow, so detailed routing is not started"
}
puts $overflow

# Detailed route
set_thread_count $threads
detailed_route -output_drc $::log_dir/route_drc.rpt -verbose 1
save_stage route

# Reports
# Extraction drops the router's patches, so it comes after the saved stage.
extract_parasitics -for_timing -ext_model_file $extraction_rules
report_corners route
report_design_area

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
