set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]

# register clock pins that a clock net reaches through buffers, not through gates or inverters
proc tree_sinks {net} {
  set found {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        foreach out [[$iterm getInst] getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Each macro gets a leaf buffer of its own, beside its clock pins, on the net that feeds the
# leaf buffer of the register nearest to them: the macro is clocked with the registers around
# it, and no register leaf takes the macro's pin and wire.
set macro_pins {}
set macro_index 0
foreach item $::macro_clock_pins {
  lassign $item pin root
  dict lappend macro_pins [[$pin getInst] getName] $item
}
dict for {macro items} $macro_pins {
  lassign [lindex $items 0] pin root
  set sinks [tree_sinks [$block findNet $root]]
  if {![llength $sinks]} {
    error "cts: no register on the tree of $root for $macro"
  }
  lassign [$pin getAvgXY] ok x y
  set best ""
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  set leaf_buffer [[[$best getNet] getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[incr macro_index]"]
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "clknet_macro_$macro_index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  $buffer setLocation [expr {$x - round(4.0 / $to_um)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s, beside the leaf of %s" $macro [$buffer getName] [$feed getName] \
    [[$best getInst] getName]]
}
global_connect
detailed_placement

# The SDC again with the tree built, since its port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# latency target, by buffers between the clock port and the root of the tree
foreach {clock target} $::env(TREE_LATENCY) {
  set latency [mean_clock_arrival $clock slow]
  set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
  lassign [$port getFirstPinLocation] ok x y
  set added 0
  while {$latency < $target - 10 && $added < 12} {
    set net [[$port getNet] getName]
    insert_buffer -net $net -buffer_cell $::env(TREE_DELAY_CELL) -location [list [expr {$x * $to_um}] [expr {$y * $to_um + 2}]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr added
    estimate_parasitics -placement
    set latency [mean_clock_arrival $clock slow]
  }
  puts [format "cts: %s mean latency %.1f ps at the slow corner against %s, %d delay buffers at the root" \
    $clock $latency $target $added]
}
detailed_placement
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Setup and hold. Every bc_ and fb_ input may change 20 ps before the mean clock and every macro
# input holds for about 50 ps, which takes about one hold buffer for every three cells, more
# than the repair's default cap of a fifth.
repair_timing_helper -max_buffer_percent 60
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(DESIGN_DIR)/../common/tree_report.tcl
source $::env(DESIGN_DIR)/../common/dont_use_check.tcl
