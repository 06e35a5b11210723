source $::env(DESIGN_DIR)/plan.tcl

set plan [vsu_plan]
set ::env(DIE_AREA) [list 0 0 [dict get $plan width] [dict get $plan height]]
# one row and one site in from the die, so that the rails at the core's edge
# stay inside the die
set ::env(CORE_AREA) [list 0.054 0.270 [expr {[dict get $plan width] - 0.054}] \
  [expr {[dict get $plan height] - 0.270}]]
puts [format "vsu floorplan: die %.3f x %.3f um, partitions %.3f um tall from y %.3f" \
  [dict get $plan width] [dict get $plan height] [dict get $plan partition_height] \
  [dict get $plan bottom]]

source $::env(DESIGN_DIR)/../common/dont_use.tcl
