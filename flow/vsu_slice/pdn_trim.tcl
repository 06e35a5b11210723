# The register-file straps keep only the length over their file and 6 um beyond its inner edge,
# where they meet the rails and the top's M8 pairs. Over the full height, the metadata file's
# straps took the M5 tracks through the logic west of the data macros, and M3 overflowed there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(6 * $dbu)}]
set snap [expr {round(0.05 * $dbu)}]
set core [$block getCoreArea]

# each strap's centre and the span it keeps
set spans {}
foreach pair $::file_strap_centres {
  lassign $pair ground power inst
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    set span [list [$core yMin] [expr {[$box yMax] + $reach}]]
  } else {
    set span [list [expr {[$box yMin] - $reach}] [$core yMax]]
  }
  lappend spans [list [expr {round($ground * $dbu)}] {*}$span] [list [expr {round($power * $dbu)}] {*}$span]
}

proc kept_span {spans x snap} {
  foreach span $spans {
    if {abs([lindex $span 0] - $x) <= $snap} {
      return [lrange $span 1 2]
    }
  }
  return {}
}

# stripes, their vias and their pins
set trimmed 0
set removed 0
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  foreach swire [$net_object getSWires] {
    foreach box [$swire getWires] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set span [kept_span $spans $x $snap]
      if {$span eq ""} {
        continue
      }
      lassign $span low high
      if {[$box isVia]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$y < $low || $y > $high} {
          odb::dbSBox_destroy $box
          incr removed
        }
      } elseif {[[$box getTechLayer] getName] eq "M5"} {
        set layer [$box getTechLayer]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [expr {max([$box yMin], $low)}]
        set y1 [expr {min([$box yMax], $high)}]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
        incr trimmed
      }
    }
  }
  foreach bterm [$net_object getBTerms] {
    foreach bpin [$bterm getBPins] {
      set shapes {}
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set span [kept_span $spans [expr {([$box xMin] + [$box xMax]) / 2}] $snap]
        if {$span ne "" && [$layer getName] eq "M5"} {
          lassign $span low high
          set shape [list [$box xMin] [expr {max([$box yMin], $low)}] [$box xMax] [expr {min([$box yMax], $high)}]]
        }
        lappend shapes [list $layer $shape]
      }
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach shape $shapes {
        odb::dbBox_create $bpin [lindex $shape 0] {*}[lindex $shape 1]
      }
      $bpin setPlacementStatus $status
    }
  }
}
if {$trimmed != [llength $spans]} {
  error "pdn_trim: trimmed $trimmed register-file straps, expected [llength $spans]"
}
puts "pdn_trim: $trimmed register-file straps trimmed, $removed vias beyond them removed"
