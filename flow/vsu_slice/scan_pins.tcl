# six chains on clk and one on ring_clk
set scan_chains {clk 6 ring_clk 1}
source $::env(DESIGN_DIR)/../common/scan_stitch.tcl

# every signal pin on the west edge, clocks, resets, test, scan and ring on the south edge
set pin_plan {
  {south M3 {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out* ring_*}}
  {west M4 {*}}
}
set pin_bit_order {bc_* dr_*}
set pin_follow_file ""
set pins_file $::env(RESULTS_DIR)/pins.txt
source $::env(DESIGN_DIR)/../common/pins.tcl
