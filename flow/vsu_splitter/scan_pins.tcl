# eight chains on clk and one on ring_clk
set scan_chains {clk 8 ring_clk 1}
source $::env(DESIGN_DIR)/../common/scan_stitch.tcl

# register file west, sequencer and page walker north, clocks, resets, test, scan and ring
# south, and the buses to the slices and the arbiter east
set pin_plan {
  {south M5 {clk ring_clk rst_n ring_rst_n scan_en test_mode scan_in* scan_out* ring_*}}
  {west M6 {rf_*}}
  {north M5 {seq_* ptw_*}}
  {east M6 {*}}
}
set pin_bit_order {bc_*}

# the shared broadcast and fault buses leave at the y where every slice takes them
set pin_follow_patterns {bc_valid bc_tag* bc_unit bc_eew* bc_rot* bc_data* bc_mask* bc_lane* fb_*}
set pin_follow_file [expr {[info exists ::env(PIN_FOLLOW_FILE)] ? $::env(PIN_FOLLOW_FILE) : ""}]
set pins_file $::env(RESULTS_DIR)/pins.txt
source $::env(DESIGN_DIR)/../common/pins.tcl
