# dba, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The compute period is the configuration's: 0.943 ns in dba, 0.833 ns in
# its 1.2 GHz grade dba_1200. Sign-off sets CLK_PERIOD_NS from the mode's
# vars in signoff/CONFIG.toml, and the Makefile from the same entry.
if {![info exists ::env(CLK_PERIOD_NS)] || ![string is double -strict $::env(CLK_PERIOD_NS)]} {
    error "dba_func.sdc: CLK_PERIOD_NS is not set to the compute period in ns"
}
set clk_period [expr {1000.0 * $::env(CLK_PERIOD_NS)}]
set hclk_period 2500.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Ports without a budget of their own take 30% of their clock's period.
set clk_port_budget [expr {0.30 * $clk_period}]
set hclk_port_budget [expr {0.30 * $hclk_period}]

# Mode
# Scan shift is off in this mode. The clock gates' SE pins and every scan
# flop's SE follow scan_en.
set_case_analysis 0 [get_ports scan_en]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM models exist at the typical corner only, so they get twice the
# usual margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Update stream
set compute [at_mean_arrival clk]
set_input_delay {*}$compute -max 380 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$compute -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$compute -max 380 [get_ports upd_ready]
set_output_delay {*}$compute -min 0 [get_ports upd_ready]

# Publish stream
set_input_delay {*}$compute -max 420 [get_ports pub_ready]
set_input_delay {*}$compute -min 0 [get_ports pub_ready]
set_output_delay {*}$compute -max 420 [get_ports {pub_valid pub_data[*]}]
set_output_delay {*}$compute -min 0 [get_ports {pub_valid pub_data[*]}]

# Pass bus
set_input_delay {*}$compute -max 470 [get_ports {pass_in_data[*] pass_in_sb[*]}]
set_input_delay {*}$compute -min 0 [get_ports {pass_in_data[*] pass_in_sb[*]}]
set_output_delay {*}$compute -max 470 [get_ports {pass_out_data[*] pass_out_sb[*]}]
set_output_delay {*}$compute -min 0 [get_ports {pass_out_data[*] pass_out_sb[*]}]

# Scan ports of the compute chains, 0 to 14
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$compute -max $clk_port_budget [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$compute -max $clk_port_budget $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max $clk_port_budget $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out

# Compute reset
set_input_delay {*}$compute -max $clk_port_budget [get_ports rst_n]
set_input_delay {*}$compute -min 0 [get_ports rst_n]

# AHB-Lite
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset
set_input_delay {*}$fabric -max $hclk_port_budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Scan ports of the fabric chain, 15
set_input_delay {*}$fabric -max $hclk_port_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $hclk_port_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Clock-domain crossings
set crossing_bound 750
# clk and hclk have no phase relation. Every path between them passes a
# handshake, so each is held to an absolute 750 ps for setup, in both grades,
# and has no hold check. The minimum compute reset rests on the bound: the
# interface specification derives 8 clk cycles from it, and with the bound at
# one period of the 1.2 GHz grade that length would fall 2 ps short. The bound
# relies on two stable windows. The held configuration is loaded on the hclk
# edge that raises apply_req, and the compute side copies it on the clk edge
# after the request has passed both synchronizer stages, at least two clk
# periods (1.67 ns in the 1.2 GHz grade) later. The counter snapshot is loaded
# on the clk edge that raises snap_ack, and the fabric side copies it on the
# hclk edge after the acknowledge has passed both stages, at least two hclk
# periods (5 ns) later. Each stays still until its handshake has returned. A
# compute reset in a SNAPSHOT handshake keeps that window only when rst_n is
# held for the minimum length that the interface specification gives.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_csr.hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_csr.hold_*] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfg.snap_hold*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_cfg.snap_hold*] -to [get_clocks hclk]

# Requests and acknowledges enter two-flop synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_csr.apply_req*] -to [get_pins u_cfg.u_apply_req_sync.sync_first*/D]
set_false_path -hold -from [get_cells u_csr.apply_req*] -to [get_pins u_cfg.u_apply_req_sync.sync_first*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_csr.snap_req*] -to [get_pins u_cfg.u_snap_req_sync.sync_first*/D]
set_false_path -hold -from [get_cells u_csr.snap_req*] -to [get_pins u_cfg.u_snap_req_sync.sync_first*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfg.apply_ack*] -to [get_pins u_csr.u_apply_ack_sync.sync_first*/D]
set_false_path -hold -from [get_cells u_cfg.apply_ack*] -to [get_pins u_csr.u_apply_ack_sync.sync_first*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfg.snap_ack*] -to [get_pins u_csr.u_snap_ack_sync.sync_first*/D]
set_false_path -hold -from [get_cells u_cfg.snap_ack*] -to [get_pins u_csr.u_snap_ack_sync.sync_first*/D]

# The compute reset is asynchronous at the pin and enters its synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_sync.sync_first*/D]
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_sync.sync_first*/D]
