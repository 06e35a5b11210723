set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef $::env(OUTLINE_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(OUTLINE_TOP)

set block [ord::get_db_block]
set db [ord::get_db]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# standard-cell and macro area
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_$flavor]
  }
  set area [expr {[$master getWidth] * [$master getHeight] * $to_um * $to_um}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# The die is the released outline, on a 0.432 um grid that keeps the site
# and M5 track grids aligned at both edges, and the core snaps to rows and
# sites inside it.
set site_width 0.054
set row_height 0.270
set margin 1.08
set height $::env(OUTLINE_HEIGHT)
set width $::env(OUTLINE_WIDTH)
set rows [expr {int(floor(($height - 2 * $margin) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(floor(($width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set core_area [expr {$core_width * $core_height}]

puts [format "outline %s: %d cells, %.1f um2 of cells (scan flops), %.1f um2 of macros" \
  $::env(OUTLINE_TOP) $cells $cell_area $macro_area]
puts [format "outline %s: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.3f" \
  $::env(OUTLINE_TOP) $width $height $core_width $core_height \
  [expr {$cell_area / ($core_area - $macro_area)}]]

set out [open $::env(OUTLINE_FILE) w]
puts $out [format "DIE_AREA = 0 0 %.3f %.3f" $width $height]
puts $out [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
