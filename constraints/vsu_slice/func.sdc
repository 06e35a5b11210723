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

# the SRAM macros have only a typical view, so they take twice the derate
set macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# drivers and loads: the top's channel repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]

# Every output holds its data 20 ps past the edge, since its receiver in the top may be clocked
# up to 20 ps after the slice's mean clock (8.6 ps seen at the drain line in flat timing).

# broadcast and fault broadcast, splitter register to the input station.
# The earliest arrival is the splitter register's clock-to-output at FF,
# less 20 ps for skew between the levels' mean clocks.
set broadcast [get_ports {bc_* fb_*}]
set_input_delay {*}$main -max 900 $broadcast
set_input_delay {*}$main -min 30 $broadcast

# head status out, grant back in the same cycle through the arbiter in
# c2; the grant leaves no earlier than a head register's clock-to-output
set_output_delay {*}$main -max 1050 [get_ports hd_*]
set_output_delay {*}$main -min -20 [get_ports hd_*]
set_input_delay {*}$main -max 1040 [get_ports gnt_*]
set_input_delay {*}$main -min 30 [get_ports gnt_*]

# drain line to the station in the channel west of the slice
set_output_delay {*}$main -max 900 [get_ports dr_*]
set_output_delay {*}$main -min -20 [get_ports dr_*]

# credits to the station in c0
set_output_delay {*}$main -max 1000 [get_ports cr_*]
set_output_delay {*}$main -min -20 [get_ports cr_*]

# scan chains of clk, whose ends sit where stitching puts them
set_input_delay {*}$main -max 625 [get_ports {scan_in[5:0]}]
set_input_delay {*}$main -min -20 [get_ports {scan_in[5:0]}]
set_output_delay {*}$main -max 625 [get_ports {scan_out[5:0]}]
set_output_delay {*}$main -min -20 [get_ports {scan_out[5:0]}]

# ring_clk
set ring [at_mean_arrival ring_clk]

# register ring, node to node
set_input_delay {*}$ring -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring -min -20 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring -min -20 [get_ports ring_out_*]

# scan chain of ring_clk, as those of clk
set_input_delay {*}$ring -max 625 [get_ports {scan_in[6]}]
set_input_delay {*}$ring -min -20 [get_ports {scan_in[6]}]
set_output_delay {*}$ring -max 625 [get_ports {scan_out[6]}]
set_output_delay {*}$ring -min -20 [get_ports {scan_out[6]}]

# crossings between clk and ring_clk

# the ring request enters the clk side only through its two-flop
# synchronizer, so its first stage needs a bound and no hold check
set request_sync [get_cells u_ring_node.u_request_sync.stage1*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# the address, write flag and data of a held access stay still from
# before the request rises until the acknowledge returns, or until the ring
# side drops the request in a clk reset, when the clk side takes no access,
# so the clk side reads them unsynchronized within one clk period
set held_access [get_cells {u_ring_node.ring_out_write* u_ring_node.ring_out_addr* u_ring_node.ring_out_data*}]
set_max_delay -ignore_clock_latency 1250 -from $held_access -to [get_clocks clk]
set_false_path -hold -from $held_access -to [get_clocks clk]

# the acknowledge enters the ring side only through its synchronizer
set acknowledge_sync [get_cells u_ring_node.u_acknowledge_sync.stage1*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync

# the ring side learns of a clk reset only through its own synchronizer
set clk_reset_sync [get_cells u_ring_node.u_clk_reset_sync.stage1*]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to $clk_reset_sync
set_false_path -hold -from [get_clocks clk] -to $clk_reset_sync

# read data is loaded on the clk edge at which the acknowledge rises, never
# in a clk reset, and stays still until the next access, so the ring side
# takes it unsynchronized
set read_data [get_cells u_ring_node.read_data*]
set_max_delay -ignore_clock_latency 1250 -from $read_data -to [get_clocks ring_clk]
set_false_path -hold -from $read_data -to [get_clocks ring_clk]

# static strap

# slice_id is tied in the top and never switches, and both clocks read it.
# It has an arrival but no clock, and is bounded like the resets.
set_input_delay 0 [get_ports slice_id*]
set_max_delay -ignore_clock_latency 1250 -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]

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
