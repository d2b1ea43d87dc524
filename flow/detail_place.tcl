# Electrical repair, timing repair and legal placement, then the placed reports

source [file join [file dirname [info script]] read.tcl]
read_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers

# scan_en reaches every scan flop and clock gate, so a fan-out limit gives it a
# buffer tree.
set_max_fanout 24 [current_design]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
global_connect
write_verilog $::build_dir/place.v
save_stage place

# Checks
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_setup -verbose -unconstrained_endpoints

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $::log_dir/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded > $::log_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::log_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::log_dir/place_electrical.rpt
report_worst_slack -max
report_tns
report_design_area

if {[info exists ::env(LAYOUT_HOOK)]} { source $::env(LAYOUT_HOOK) }
