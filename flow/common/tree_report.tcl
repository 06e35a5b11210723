# latency and skew of each tree at each corner
set tree_file [open $::env(REPORTS_DIR)/tree.txt w]
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set latencies {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set head "($name ^) r "
      with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        lappend latencies [list [expr {$late - $rise}] [get_full_name $pin]]
      }
    }
    if {![llength $latencies]} continue
    set latencies [lsort -real -index 0 $latencies]
    set values [lmap item $latencies { lindex $item 0 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "tree: %s at %s, %d sinks, latency %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $name $corner [llength $values] [lindex $values 0] [lindex $values end] $mean \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    puts $line
    puts $tree_file $line
    puts $tree_file "  earliest [lindex $latencies 0 1], latest [lindex $latencies end 1]"
    with_output_to_variable skew { report_clock_skew -clock $name -scenes $corner -digits 1 }
    puts $tree_file $skew
  }
}
close $tree_file
