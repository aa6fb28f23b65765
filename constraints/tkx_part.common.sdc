# tkx_part constraints shared by both modes

# Clock margins
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Drivers and loads, clock included
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lane ingress from the top's west stage beside the west edge
set lane_inputs [get_ports {in_valid in_data[*] in_close in_last}]
set_input_delay {*}$outside -max 3.2 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

# Edge rows from the neighbours' tile registers across a 40 um channel
set row_inputs [get_ports {north_row_in[*] south_row_in[*]}]
set_input_delay {*}$outside -max 3.2 $row_inputs
set_input_delay {*}$outside -min 0.0 $row_inputs

# Edge rows to the neighbours, 2.7 ns left inside the sender
set row_outputs [get_ports {north_row_out[*] south_row_out[*]}]
set_output_delay {*}$outside -max 5.52 $row_outputs
set_output_delay {*}$outside -min 0.0 $row_outputs

# Survivor token to the top's aligner, which needs the rest of the cycle
set survivor_outputs [get_ports {surv_valid surv_data[*] surv_more surv_final}]
set_output_delay {*}$outside -max 6.2 $survivor_outputs
set_output_delay {*}$outside -min 0.0 $survivor_outputs

# Aligner returns in the same cycle
set control_inputs [get_ports {ctl_advance ctl_column_done}]
set_input_delay {*}$outside -max 4.2 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# Drain stream to the top's merge
set drain_outputs [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$outside -max 6.2 $drain_outputs
set_output_delay {*}$outside -min 0.0 $drain_outputs
set_input_delay {*}$outside -max 3.2 [get_ports ctl_drain_ready]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_drain_ready]

# Status to the top
set status_outputs [get_ports {stat_sweep stat_slot_free stat_middle_count[*] stat_heap_op}]
set_output_delay {*}$outside -max 6.2 $status_outputs
set_output_delay {*}$outside -min 0.0 $status_outputs

# Reset from the top's reset pipeline, released synchronously and timed as data
set_input_delay {*}$outside -max 3.2 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 3.2 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.52 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
