# Global placement packs the drain stations and the L2 stage towards the middle of their regions,
# a median of 16 um and up to 80 um away from the y of their bit, and each such bit then climbs
# the channel on M3, M5 or M7: global route left 250 tracks of overflow in the channels. The buses
# keep one y a bit from the slices' dr_ pins to the l2_ ports, so each station register and the
# cell that feeds it are moved here to the y of their bit, the slice's dr_ pin that reaches them,
# and each L2 register to the y of the l2_ port that it drives. Legalization follows.
set block [ord::get_db_block]

# the y of a partition pin on the nets into a cell, up to two cells back
proc bit_pin_y {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm isClocked]} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lassign [$other getAvgXY] ok x y
        return $y
      }
    }
    if {$depth > 1} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        set y [bit_pin_y [$driver getInst] [expr {$depth - 1}]]
        if {$y ne ""} {
          return $y
        }
      }
    }
  }
  return ""
}

# the y of the port that a cell drives, up to three cells on
proc bit_port_y {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      return $y
    }
    if {$depth > 1 && [llength [$net getITerms]] <= 3} {
      foreach other [$net getITerms] {
        if {$other eq $iterm || [$other getSigType] ne "SIGNAL"} continue
        set y [bit_port_y [$other getInst] [expr {$depth - 1}]]
        if {$y ne ""} {
          return $y
        }
      }
    }
  }
  return ""
}

set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(drain_\d|l2)\.} [$inst getName] -> station] || ![[$inst getMaster] isSequential]} continue
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
  if {$station eq "l2"} {
    set y [bit_port_y $inst 3]
    set cells [list $inst]
  } else {
    set y [bit_pin_y $inst 2]
    set cells [list $inst]
    set driver [[$data getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend cells [$driver getInst]
    }
  }
  if {$y eq ""} continue
  foreach cell $cells {
    lassign [$cell getLocation] x -
    $cell setLocation $x $y
  }
  incr moved
}
puts "vsu bit order: $moved station and L2 registers moved to the y of their bit"
