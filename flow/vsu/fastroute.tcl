set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M7 0.25

# M6 carries the buses at its real track count, less the bands of the stacked
# vias under the M8 straps. They stand on every M5 strap of the slices, so no
# M6 track in a band crosses a slice, although the router sees only the via
# pads and would count the tracks between them.
set_global_routing_layer_adjustment M6 0.0
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($units)}]
set die_height [expr {[$die yMax] / double($units)}]

# The bands as built: under each M8 strap, the span of the M6 pads of the stacks from M5 that
# stand on it, or the whole strap where none does yet. Before the grid exists, the planned straps.
set straps {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  set pads {}
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        continue
      }
      lassign [$wire getViaXY] via_x via_y
      set layers {}
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {"M5" ni $layers} {
        continue
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
          lappend pads [list [expr {($via_y + [$box yMin]) / double($units)}] [expr {($via_y + [$box yMax]) / double($units)}]]
        }
      }
    }
  }
  foreach swire [$supply getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8" &&
          [$wire xMax] - [$wire xMin] > [$die xMax] / 2} {
        set low [expr {[$wire yMin] / double($units)}]
        set high [expr {[$wire yMax] / double($units)}]
        set band_low $high
        set band_high $low
        foreach pad $pads {
          lassign $pad pad_low pad_high
          if {($pad_low + $pad_high) / 2 > $low && ($pad_low + $pad_high) / 2 < $high} {
            set band_low [expr {min($band_low, $pad_low)}]
            set band_high [expr {max($band_high, $pad_high)}]
          }
        }
        if {$band_low > $band_high} {
          lappend straps [list $low $high]
        } else {
          lappend straps [list $band_low $band_high]
        }
      }
    }
  }
}
if {![llength $straps]} {
  set pitch $::env(VSU_M8_PITCH)
  set width $::env(VSU_M8_WIDTH)
  set spacing $::env(VSU_M8_SPACING)
  for {set centre $::env(VSU_M8_OFFSET)} {$centre + 1.5 * $width + $spacing < $die_height} \
      {set centre [expr {$centre + $pitch}]} {
    foreach middle [list $centre [expr {$centre + $width + $spacing}]] {
      lappend straps [list [expr {$middle - $width / 2}] [expr {$middle + $width / 2}]]
    }
  }
}

set reach [expr {0.032 + 0.016}]
foreach strap [lsort -unique $straps] {
  lassign $strap low high
  set_global_routing_region_adjustment \
    [list 0 [expr {max(0.0, $low - $reach)}] $die_width [expr {min($die_height, $high + $reach)}]] \
    -layer M6 -adjustment 1.0
}
puts "vsu global route: M6 closed in [llength [lsort -unique $straps]] bands under the M8 straps"
