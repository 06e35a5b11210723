# The flow buffers the ports ahead of global placement, while the station regions hold, and a
# region keeps out every cell that is not its own. The buffers of ports inside a region, such as
# the l2_ outputs on the east edge, then stood in the margins over slice 3, up to 55 um from
# their pins, and their wires crowded M7 over that slice. The scan chains are stitched to their
# ports after that buffering, so a chain's last register can drive its scan_out port directly.
# Here each scan port gets a buffer of its own where it lacks one (the clock ports and those
# under case analysis stay as the flow left them), and each port's buffer is put at its pin,
# once the regions are gone; legalization follows.
set block [ord::get_db_block]
set core [$block getCoreArea]

# the port's buffer, or "" where the port meets other logic
proc port_buffer {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : ""}
}

set ports {}
set master ""
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL" || [$bterm getSigType] ne "SIGNAL" || ![llength [[$bterm getNet] getITerms]]} continue
  lappend ports $bterm
  set buffer [port_buffer $bterm]
  if {$buffer ne ""} {
    set master [$buffer getMaster]
  }
}

set added 0
foreach bterm $ports {
  if {[port_buffer $bterm] ne "" || ![regexp {^scan_(in|out)\[} [$bterm getName]]} continue
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master port_buffer_[incr added]]
  set inner [odb::dbNet_create $block port_buffer_net_$added]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
}

set moved 0
foreach bterm $ports {
  set inst [port_buffer $bterm]
  if {$inst eq ""} continue
  set master [$inst getMaster]
  lassign [$bterm getFirstPinLocation] ok x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "vsu ports: $added ports buffered after the scan stitch, $moved port buffers put at their pins"
