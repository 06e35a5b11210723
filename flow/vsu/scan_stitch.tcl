source $::env(DESIGN_DIR)/release.tcl
source $::env(DESIGN_DIR)/bit_order.tcl

# Spare groups by the arbiter, the report block, slice 0's drain station and the L2 stage. The
# channels are 10 um wide, so a group keeps less room from the partitions than inside them.
set spare_plan {
  {cells {u_arbiter.*} 3}
  {cells {u_report.*} 2}
  {cells {u_drain_0.*} 1}
  {cells {u_l2.*} 2}
}
source $::env(DESIGN_DIR)/../common/spares.tcl
set spares::clearance 1.5
spares::place $spare_plan

# The top's own flops take five chains on clk and one on ring_clk, on scan_in[5:0]. The pins are
# placed with the floorplan, so the flow skips the first global placement, and the chains are
# stitched after the second.
set scan_chains {clk 5 ring_clk 1}
source $::env(DESIGN_DIR)/../common/scan_stitch.tcl
source $::env(DESIGN_DIR)/port_buffers.tcl
