source $::env(DESIGN_DIR)/insertion.tcl

# The partitions' registers see the arrival at their clock pin and the insertion of their own
# tree, which the tree builder takes from the views. Each clock is checked here at the slow
# corner against the mean of the top's own registers, midway between early and late as the port
# budgets count. A partition that comes early by more than BALANCE_TOLERANCE gets delay buffers
# in front of its clock pin, in the south margin below it, where every partition has its clock
# pins, as long as each brings it nearer. One that comes late is only reported: the top's
# registers would need a later tree. Placement estimates serve here: on the first routed top they
# came within 25 ps of the extracted tree, where global-route estimates put the top's registers
# 80 ps late.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tolerance $::env(BALANCE_TOLERANCE)
set corner slow

foreach clock_object [get_clocks *] {
  set clock [get_name $clock_object]
  set rows [vsu_partition_arrivals $clock $corner]
  if {![llength $rows]} continue
  set target [mean_clock_arrival $clock $corner]
  foreach row $rows {
    lassign $row pin early late inner_min inner_max
    lassign [split $pin /] inst port
    set iterm [[$block findInst $inst] findITerm $port]
    lassign [$iterm getAvgXY] ok x y
    set bottom [[[$block findInst $inst] getBBox] yMin]
    if {$y - $bottom > 2 * $units} {
      error "balance: $pin is not on the south edge of $inst"
    }
    set x [expr {double($x) / $units}]
    set y [expr {double($bottom) / $units / 2}]
    set arrival [expr {($early + $late + $inner_min + $inner_max) / 2}]
    set added 0
    while {$target - $arrival > $tolerance && $added < 8} {
      begin_trial
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(BALANCE_DELAY_CELL) -location [list $x $y] \
        -buffer_name ${inst}_${clock}_delay -net_name ${inst}_${clock}_delay
      estimate_parasitics -placement
      set trial [lindex [vsu_partition_arrivals $clock $corner] [lsearch -index 0 $rows $pin]]
      lassign $trial - trial_early trial_late trial_min trial_max
      set delayed [expr {($trial_early + $trial_late + $trial_min + $trial_max) / 2}]
      if {abs($target - $delayed) >= abs($target - $arrival)} {
        end_trial -undo
        estimate_parasitics -placement
        break
      }
      end_trial -keep
      lassign $trial - early late inner_min inner_max
      set arrival $delayed
      incr added
    }
    if {$arrival - $target > $tolerance} {
      set verdict "late, left as it is"
    } elseif {$target - $arrival > $tolerance} {
      set verdict "early, left as it is"
    } else {
      set verdict "within $tolerance ps"
    }
    puts [format "balance: %s %.1f ps at the pin and %.1f ps inside, %.1f ps against %.1f ps for the top's registers, %d delay buffers, %s" \
      $pin [expr {($early + $late) / 2}] [expr {($inner_min + $inner_max) / 2}] $arrival $target $added $verdict]
  }
}
