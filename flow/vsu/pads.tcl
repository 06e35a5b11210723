set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pitch $::env(VSU_PAD_PITCH)
set pad $::env(VSU_PAD)
set height [expr {[[$block getDieArea] yMax] / double($units)}]

# Pad footprints of the chip grid above, each centred on a bundle of M9 straps of its net: the
# straps under one footprint lie within one pad width of each other.
set out [open $::env(RESULTS_DIR)/vsu_pads.txt w]
set count 0
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $units}]
      }
    }
  }
  set bundles {}
  foreach x [lsort -real -unique $centres] {
    if {[llength $bundles] && $x - [lindex $bundles end 0] < $pad} {
      lset bundles end 1 $x
    } else {
      lappend bundles [list $x $x]
    }
  }
  foreach bundle $bundles {
    set x [expr {([lindex $bundle 0] + [lindex $bundle 1]) / 2}]
    for {set y [expr {$pitch / 2}]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      puts $out [format "%s %.3f %.3f %.1f" $net $x $y $pad]
      incr count
    }
  }
}
close $out
puts "vsu grid: $count pad footprints of $pad um"

# the via bands follow the straps as built
source $::env(DESIGN_DIR)/fastroute.tcl

# the via bands under the M8 straps, for the bus plan
set out [open $::env(RESULTS_DIR)/vsu_straps.txt w]
foreach band [lsort -unique $straps] {
  puts $out [format "band %.3f %.3f" {*}$band]
}
close $out
