# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads: the neighbours' port buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# store and index data from the register file, west edge
set register_file [get_ports {rf_st_valid rf_st_data* rf_st_mask* rf_ix_valid rf_ix_data*}]
set_input_delay {*}$main -max 500 $register_file
set_input_delay {*}$main -min 0 $register_file
set_output_delay {*}$main -max 500 [get_ports {rf_st_ready rf_ix_ready}]
set_output_delay {*}$main -min 0 [get_ports {rf_st_ready rf_ix_ready}]

# sequencer issue, north edge at the west end
set_input_delay {*}$main -max 625 [get_ports seq_* -filter "direction == input"]
set_input_delay {*}$main -min 0 [get_ports seq_* -filter "direction == input"]
set_output_delay {*}$main -max 625 [get_ports seq_ready]
set_output_delay {*}$main -min 0 [get_ports seq_ready]

# page walker, north edge at the west end
set_input_delay {*}$main -max 560 [get_ports ptw_rsp_*]
set_input_delay {*}$main -min 0 [get_ports ptw_rsp_*]
set_output_delay {*}$main -max 560 [get_ports ptw_req_*]
set_output_delay {*}$main -min 0 [get_ports ptw_req_*]

# fault report, north edge above c2
set_output_delay {*}$main -max 625 [get_ports flt_*]
set_output_delay {*}$main -min 0 [get_ports flt_*]

# L2 write port and credit return, east edge
set l2_port [get_ports {l2_valid l2_addr* l2_data* l2_be*}]
set_output_delay {*}$main -max 680 $l2_port
set_output_delay {*}$main -min 0 $l2_port
set_input_delay {*}$main -max 680 [get_ports l2_credit]
set_input_delay {*}$main -min 0 [get_ports l2_credit]

# scan chains of clk, in the top and in each partition
set scan_inputs [get_ports {scan_in[4:0] scan_in[13:6] scan_in[20:15] scan_in[27:22] scan_in[34:29] scan_in[41:36]}]
set_input_delay {*}$main -max 300 $scan_inputs
set_input_delay {*}$main -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out[4:0] scan_out[13:6] scan_out[20:15] scan_out[27:22] scan_out[34:29] scan_out[41:36]}]
set_output_delay {*}$main -max 300 $scan_outputs
set_output_delay {*}$main -min 0 $scan_outputs

# ring_clk
set ring [at_mean_arrival ring_clk]

# register ring, south edge
set ring_inputs [get_ports {ring_in_valid ring_in_write ring_in_addr* ring_in_data*}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 [get_ports {ring_in_ready ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_in_ready ring_out_*}]

# scan chains of ring_clk, the last bit of each level's share, as those of clk
set ring_scan_inputs [get_ports {scan_in[5] scan_in[14] scan_in[21] scan_in[28] scan_in[35] scan_in[42]}]
set_input_delay {*}$ring -max 300 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set ring_scan_outputs [get_ports {scan_out[5] scan_out[14] scan_out[21] scan_out[28] scan_out[35] scan_out[42]}]
set_output_delay {*}$ring -max 300 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# crossings between clk and ring_clk

# the ring request enters the clk side only through its two-flop
# synchronizer, so its first stage needs a bound and no hold check
set request_sync [get_cells u_ring.u_request_sync.stage1*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# the address, write flag and data of a held access stay still from
# before the request rises until the acknowledge returns, or until the ring
# side drops the request in a clk reset, when the clk side takes no access,
# so the clk side reads them unsynchronized within one clk period
set held_access [get_cells {u_ring.ring_out_write* u_ring.ring_out_addr* u_ring.ring_out_data*}]
set_max_delay -ignore_clock_latency 1250 -from $held_access -to [get_clocks clk]
set_false_path -hold -from $held_access -to [get_clocks clk]

# the acknowledge enters the ring side only through its synchronizer
set acknowledge_sync [get_cells u_ring.u_acknowledge_sync.stage1*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# the ring side learns of a clk reset only through its own synchronizer
set clk_reset_sync [get_cells u_ring.u_clk_reset_sync.stage1*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to $clk_reset_sync
set_false_path -hold -from [get_clocks clk] -to $clk_reset_sync

# read data is loaded on the clk edge at which the acknowledge rises, never
# in a clk reset, and stays still until the next access, so the ring side
# takes it unsynchronized
set read_data [get_cells u_ring.read_data*]
set_max_delay -ignore_clock_latency 1250 -from $read_data -to [get_clocks ring_clk]
set_false_path -hold -from $read_data -to [get_clocks ring_clk]

# asynchronous resets

# rst_n reaches the first stage of a reset synchronizer in the top and in
# every partition, within one clk period. It has an arrival but no clock.
set_input_delay 0 [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise, within one ring_clk period
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
