set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch $::env(VSU_PAD_PITCH)
set pad $::env(VSU_PAD)
set height [expr {[[$block getDieArea] yMax] / double($units)}]

# pad footprints of the chip grid above, centred on the M9 straps
set out [open $::env(RESULTS_DIR)/vsu_pads.txt w]
set count 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
      for {set y [expr {$pitch / 2}]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
        puts $out [format "%s %.3f %.3f %.1f" $net $x $y $pad]
        incr count
      }
    }
  }
}
close $out
puts "vsu grid: $count pad footprints of $pad um"

# the via bands follow the straps as built
source $::env(DESIGN_DIR)/fastroute.tcl

# the M8 straps, for the bus plan
set out [open $::env(RESULTS_DIR)/vsu_straps.txt w]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8" &&
          [$wire xMax] - [$wire xMin] > [[$block getDieArea] xMax] / 2} {
        puts $out [format "%s %.3f %.3f" $net [expr {[$wire yMin] / double($units)}] \
          [expr {[$wire yMax] / double($units)}]]
      }
    }
  }
}
close $out
