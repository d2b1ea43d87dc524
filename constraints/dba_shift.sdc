# dba, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives the shift clock on both clock ports.
set shift_period 10000.0
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# Every port takes 30% of the shift period
set port_budget [expr {0.30 * $shift_period}]
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan, compute chains 0 to 14 and the fabric chain 15
# scan_en reaches the scan flops and clock gates of both domains.
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$compute -max $port_budget [get_ports scan_en]
set_input_delay {*}$compute -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $port_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$compute -max $port_budget $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max $port_budget $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$fabric -max $port_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max $port_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# Compute ports
set compute_inputs [get_ports {upd_valid upd_data[*] pub_ready pass_in_data[*] pass_in_sb[*] rst_n}]
set compute_outputs [get_ports {upd_ready pub_valid pub_data[*] pass_out_data[*] pass_out_sb[*]}]
set_input_delay {*}$compute -max $port_budget $compute_inputs
set_input_delay {*}$compute -min 0 $compute_inputs
set_output_delay {*}$compute -max $port_budget $compute_outputs
set_output_delay {*}$compute -min 0 $compute_outputs

# Fabric ports
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] hresetn}]
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric -max $port_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max $port_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Clock-domain crossings
# The crossings are bound at one shift period and have no hold check. The
# functional mode's 750 ps would not serve here, because rst_n takes 30% of
# the shift period as its input delay.
set crossing_bound $shift_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_csr.hold_*] -to [get_clocks clk]
set_false_path -hold -from [get_cells u_csr.hold_*] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_cells u_cfg.snap_hold*] -to [get_clocks hclk]
set_false_path -hold -from [get_cells u_cfg.snap_hold*] -to [get_clocks hclk]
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
