# clocks, at the 900 MHz grade
create_clock -name clk -period 1111 [get_ports clk]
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

# drivers and loads: the top's port buffers and channel repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the registers. Each budget
# toward a slice or the top's stations is release 1.2's with both sides'
# shares scaled by 1111/1250, except the three that flat timing of the first
# routed layouts at 1111 ps moved, as noted below. At the unit's edge the
# top's share is its port buffers and channel wire, which do not shrink with
# the clock, so those budgets stay release 1.2's and the splitter takes the
# whole cut.
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# store and index data from the register file, west edge
set register_file [get_ports {rf_st_valid rf_st_data* rf_st_mask* rf_ix_valid rf_ix_data*}]
set_input_delay {*}$main -max 600 $register_file
set_input_delay {*}$main -min -20 $register_file
set_output_delay {*}$main -max 600 [get_ports {rf_st_ready rf_ix_ready}]
set_output_delay {*}$main -min 0 [get_ports {rf_st_ready rf_ix_ready}]

# sequencer issue, north edge
set_input_delay {*}$main -max 725 [get_ports seq_* -filter "direction == input"]
set_input_delay {*}$main -min -20 [get_ports seq_* -filter "direction == input"]
set_output_delay {*}$main -max 725 [get_ports seq_ready]
set_output_delay {*}$main -min 0 [get_ports seq_ready]

# page walker, north edge
set_input_delay {*}$main -max 660 [get_ports ptw_rsp_*]
set_input_delay {*}$main -min -20 [get_ports ptw_rsp_*]
set_output_delay {*}$main -max 660 [get_ports ptw_req_*]
set_output_delay {*}$main -min 0 [get_ports ptw_req_*]

# broadcast, east edge to every slice's input station
set_output_delay {*}$main -max 890 [get_ports bc_*]
set_output_delay {*}$main -min 0 [get_ports bc_*]

# Fault broadcast, as the broadcast, but its register reached fb_hi 26 ps
# after the scaled share allowed, while the top and slice 3 left 413 ps of
# theirs. The top gives the splitter 80 ps.
set_output_delay {*}$main -max 810 [get_ports fb_*]
set_output_delay {*}$main -min 0 [get_ports fb_*]

# Progress to the station in c1. The splitter's path to cp_passed had 3 ps to
# spare where the top left 633 ps of its share, so the top gives it 50 ps.
set_output_delay {*}$main -max 840 [get_ports cp_*]
set_output_delay {*}$main -min 0 [get_ports cp_*]

# Credits from the station in c0. Slice 3's credit reached cr_park 115 ps
# after the scaled budget, most of it on the top's wire, while the splitter's
# counters left 326 ps. The splitter gives up 205 ps, 175 to the top and 30 to
# the slice's credit register.
set_input_delay {*}$main -max 650 [get_ports cr_*]
set_input_delay {*}$main -min -20 [get_ports cr_*]

# Completions come from the report block in the top's north margin, whose path to this pin
# took 505 ps in release 1.1's flat timing, so the top keeps its 600 and the splitter
# has 511, where its own path needed about 330 at 800 MHz.
set_input_delay {*}$main -max 600 [get_ports flt_*]
set_input_delay {*}$main -min -20 [get_ports flt_*]

# scan chains of clk, whose ends sit where stitching puts them
set_input_delay {*}$main -max 555 [get_ports {scan_in[7:0]}]
set_input_delay {*}$main -min -20 [get_ports {scan_in[7:0]}]
set_output_delay {*}$main -max 555 [get_ports {scan_out[7:0]}]
set_output_delay {*}$main -min 0 [get_ports {scan_out[7:0]}]

# ring_clk
set ring [at_mean_arrival ring_clk]

# register ring, node to node
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min -20 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# scan chain of ring_clk, as those of clk
set_input_delay {*}$ring -max 555 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min -20 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 555 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]

# crossings between clk and ring_clk

# the ring request enters the clk side only through its two-flop
# synchronizer, so its first stage needs a bound and no hold check
set request_sync [get_cells u_ring_node.u_request_sync.stage1*]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# the address, write flag and data of a held access stay still from
# before the request rises until the acknowledge returns, or until the ring
# side drops the request in a clk reset, when the clk side takes no access,
# so the clk side reads them unsynchronized within one clk period
set held_access [get_cells {u_ring_node.ring_out_write* u_ring_node.ring_out_addr* u_ring_node.ring_out_data*}]
set_max_delay -ignore_clock_latency 1111 -from $held_access -to [get_clocks clk]
set_false_path -hold -from $held_access -to [get_clocks clk]

# the acknowledge enters the ring side only through its synchronizer
set acknowledge_sync [get_cells u_ring_node.u_acknowledge_sync.stage1*]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# the ring side learns of a clk reset only through its own synchronizer
set clk_reset_sync [get_cells u_ring_node.u_clk_reset_sync.stage1*]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to $clk_reset_sync
set_false_path -hold -from [get_clocks clk] -to $clk_reset_sync

# read data is loaded on the clk edge at which the acknowledge rises, never
# in a clk reset, and stays still until the next access, so the ring side
# takes it unsynchronized
set read_data [get_cells u_ring_node.read_data*]
set_max_delay -ignore_clock_latency 1111 -from $read_data -to [get_clocks ring_clk]
set_false_path -hold -from $read_data -to [get_clocks ring_clk]

# asynchronous resets

# rst_n reaches only the first stage of its reset synchronizer. It has an
# arrival but no clock, and the bound leaves the top the rest of one clk
# period for its wire.
set_input_delay 0 [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n likewise, within half a ring_clk period
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
