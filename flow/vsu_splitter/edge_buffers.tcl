# The outputs that leave the unit at its edge get their port buffers at the pins. Global placement
# leaves a port buffer anywhere on the line from its driver to its pin, and one buffer of
# ptw_req_valid stood 121 um from the pin, so the wire inside the splitter reached the top with
# a slow edge that the top's share had to carry.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set name [$bterm getName]
  set listed 0
  foreach pattern $::env(EDGE_OUTPUTS) {
    if {[string match $pattern $name]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }

  # the port buffer drives the pin alone
  set drivers {}
  set loads 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {[llength $drivers] != 1 || $loads != 0} {
    error "edge buffers: $name has [llength $drivers] drivers and $loads cell loads"
  }
  set buffer [lindex $drivers 0]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "edge buffers: $name is driven by [[$buffer getMaster] getName], not a buffer"
  }

  # the buffer's corner at the pin, inside the core
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - $height)}]
  lassign [$buffer getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
  set farthest [expr {max($farthest, $distance)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
if {$moved == 0} {
  error "edge buffers: no output matches $::env(EDGE_OUTPUTS)"
}
puts [format "edge buffers: %d moved to their pins, the farthest by %.1f um" $moved $farthest]
