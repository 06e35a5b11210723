# Spare groups by the slot and park control and by the hd_ and gnt_ logic, the rest on a grid.
# They are placed once global placement has put the logic by its pins, and the chains are then
# stitched again by location, spare flops included.
set spare_plan {
  {cells {u_store.slot_* u_store.park_* u_store.fetch_* u_store.drain_slot* u_store.queue_count*} 5}
  {cells {u_store.hd_* u_store.g_grant* u_store.granted_head*} 3}
  {grid 8}
}
source $::env(DESIGN_DIR)/../common/spares.tcl
spares::place $spare_plan

set scan_chains {clk 6 ring_clk 1}
source $::env(DESIGN_DIR)/../common/scan_stitch.tcl
source $::env(DESIGN_DIR)/../common/loadless.tcl
