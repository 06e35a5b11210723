source $::env(DESIGN_DIR)/release.tcl
source $::env(DESIGN_DIR)/bit_order.tcl

# The top's own flops take five chains on clk and one on ring_clk, on scan_in[5:0]. The pins are
# placed with the floorplan, so the flow skips the first global placement, and the chains are
# stitched after the second.
set scan_chains {clk 5 ring_clk 1}
source $::env(DESIGN_DIR)/../common/scan_stitch.tcl
source $::env(DESIGN_DIR)/port_buffers.tcl
