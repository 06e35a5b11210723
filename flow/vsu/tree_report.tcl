source $::env(DESIGN_DIR)/insertion.tcl

# Latency and skew of each clock over both levels at each corner: the top's own registers by their
# late arrival, as the partitions' reports give theirs, and each partition by the late arrival at
# its pin and the largest insertion that its view gives. The levels' means are taken midway
# between early and late, as the port budgets count.
set ::clock_tree_built 1
set tree_file [open $::env(REPORTS_DIR)/tree.txt w]
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach clock_object [get_clocks *] {
    set clock [get_name $clock_object]
    set latencies {}
    foreach pin [all_registers -rise_clock $clock_object -edge_triggered -clock_pins] {
      if {[get_property [$pin instance] is_macro]} continue
      lassign [vsu_arrival $pin $clock $corner] early late
      lappend latencies [list $late [get_full_name $pin]]
    }
    if {![llength $latencies]} continue
    set latencies [lsort -real -index 0 $latencies]
    set values [lmap item $latencies { lindex $item 0 }]
    set top_mean [mean_clock_arrival $clock $corner]
    set lowest [lindex $values 0]
    set highest [lindex $values end]
    set line [format "tree: %s at %s, top: %d registers, latency %.1f to %.1f ps, mean %.1f ps" \
      $clock $corner [llength $values] $lowest $highest $top_mean]
    set means [list $top_mean]
    foreach row [vsu_partition_arrivals $clock $corner] {
      lassign $row pin early late inner_min inner_max
      set mean [expr {($early + $late + $inner_min + $inner_max) / 2}]
      lappend means $mean
      set lowest [expr {min($lowest, $early + $inner_min)}]
      set highest [expr {max($highest, $late + $inner_max)}]
      append line [format "; %s %.1f + %.1f ps, mean %.1f ps" [lindex [split $pin /] 0] $late $inner_max $mean]
    }
    append line [format "; levels' means %.1f ps apart, insertion %.1f to %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}] $lowest $highest]
    puts $line
    puts $tree_file $line
    puts $tree_file "  earliest top register [lindex $latencies 0 1], latest [lindex $latencies end 1]"
    with_output_to_variable skew { report_clock_skew -clock $clock -scenes $corner -include_internal_latency -digits 1 }
    puts $tree_file $skew
  }
}
close $tree_file
