# Spare groups by seq_ready's register and the held count (north), the issue queue, the ring node
# (south) and the fault compare, the rest on a grid. They are placed once global placement has put
# the logic by its pins, and the chains are then stitched again by location, spare flops included.
set spare_plan {
  {cells {seq_ready_q* held*} 4}
  {cells {op_*} 2}
  {cells {u_ring_node.*} 4}
  {cells {fault_* walk_*} 4}
  {grid 10}
}
source $::env(DESIGN_DIR)/../common/spares.tcl
spares::place $spare_plan

set scan_chains {clk 8 ring_clk 1}
source $::env(DESIGN_DIR)/../common/scan_stitch.tcl
source $::env(DESIGN_DIR)/../common/loadless.tcl
