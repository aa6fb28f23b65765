# tkx_top constraints shared by both modes

# Clock margins
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.375 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Drivers and loads, clocks included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# West link. west_ready depends on west_data[0] and west_last within the cycle, and these three pins sit together.
set west_inputs [get_ports {west_valid west_data[*] west_last}]
set_input_delay {*}$core -max 3.8 $west_inputs
set_input_delay {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 3.4 [get_ports west_ready]
set_output_delay {*}$core -min 0.0 [get_ports west_ready]

# East link
set east_outputs [get_ports {east_valid east_data[*] east_last}]
set_output_delay {*}$core -max 3.4 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs
set_input_delay {*}$core -max 3.8 [get_ports east_ready]
set_input_delay {*}$core -min 0.0 [get_ports east_ready]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
                           ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]
set_input_delay {*}$fabric -max 6.3 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 6.3 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Test inputs, static within a mode, reach registers of both clocks
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 3.8 $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_input_delay {*}$fabric -max 6.3 -add_delay $test_inputs
set_input_delay {*}$fabric -min 0.0 -add_delay $test_inputs

# Scan. Chains 0 to 16 shift on clk and chain 17 on hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                 scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
                                 scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]
                                  scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$core -max 3.8 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max 3.4 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max 6.3 [get_ports {scan_in[17]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$fabric -max 6.3 [get_ports {scan_out[17]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[17]}]

# Resets
# rst_n is asynchronous and reaches only the core reset synchronizer: bound it by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk: its release is resynchronized
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous and reaches only the fabric reset synchronizer: bound it by one hclk period
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn]
# hresetn has no hold relation to hclk: its release is resynchronized
set_false_path -hold -from [get_ports hresetn]

# Crossings into clk
set request_sync [get_pins u_registers/u_req_sync/stage1*/D]
# The request reaches the core through a two-flop synchronizer: bound its first stage by one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to $request_sync
# The synchronizer's first stage may go metastable, so it has no hold requirement
set_false_path -hold -from [get_clocks hclk] -to $request_sync
set request_fields [get_cells {u_ahb/req_address* u_ahb/req_write*}]
# Address, data and direction are held in flops while the request is up and are read only after it has
# passed the synchronizer: bound them by one clk period
set_max_delay $clk_period -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# They are stable by the time the core samples them, so they have no hold requirement
set_false_path -hold -from $request_fields -to [get_clocks clk]

# Crossings into hclk
set fabric_syncs [get_pins {u_ahb/u_core_reset_sync/stage1*/D u_ahb/u_results_sync/stage1*/D u_ahb/u_ack_sync/stage1*/D}]
# Core reset state, results valid and the acknowledge reach the fabric through two-flop synchronizers:
# bound their first stages by one hclk period
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks clk] -to $fabric_syncs
# The synchronizers' first stages may go metastable, so they have no hold requirement
set_false_path -hold -from [get_clocks clk] -to $fabric_syncs
set read_fields [get_cells u_registers/read_data*]
# The core's read data (read_data_q, named after its port by synthesis) is held in flops without reset until the
# fabric has taken it, and is read only after the acknowledge has passed the synchronizer: bound it by one hclk
# period
set_max_delay $hclk_period -ignore_clock_latency -from $read_fields -to [get_clocks hclk]
# It is stable by the time the fabric samples it, so it has no hold requirement
set_false_path -hold -from $read_fields -to [get_clocks hclk]
