set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session ${corner}_$mode
source [file join [file dirname [info script]] flat_design.tcl]

# The top's constraints hold, as at sign-off, and the budgets count from the
# mean clock of every register of both levels.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The top's constraints name only its own crossings, so each partition copy
# takes the exceptions and derates of its own constraints, with their
# reasons there. Port budgets and clocks stay the top's.
set kept {set set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate}
foreach {instance sdc} $::env(FLAT_BLOCK_SDCS) {
  set file [open $sdc]
  set text [read $file]
  close $file
  current_instance $instance
  set applied 0
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set words [string trim $command]
    set command ""
    if {![regexp {^\S+} $words first] || $first ni $kept
        || [regexp {get_ports|all_inputs|all_outputs|at_mean_arrival} $words]} continue
    if {[catch { uplevel #0 $words } message]} {
      current_instance
      flat_fail "$sdc under $instance: $message"
    }
    if {$first ne "set"} {
      incr applied
    }
  }
  current_instance
  puts "flat: $applied exceptions and derates of $sdc under $instance"
}

proc flat_worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $paths]} {
    return [list "untimed" "" ""]
  }
  set path [lindex $paths 0]
  list [format "%.1f" [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc flat_registers {prefix kind} {
  set found {}
  foreach pin [all_registers -edge_triggered $kind] {
    if {[string match "$prefix*" [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

proc flat_line {summary name delay args} {
  lassign [flat_worst $delay {*}$args] slack from to
  set side [expr {$delay eq "max" ? "setup" : "hold"}]
  set line [format "%-30s %-5s %9s  %s -> %s" $name $side $slack $from $to]
  puts $summary $line
  puts "flat: $::corner $::mode $line"
  return $slack
}

set summary [open $reports/summary.txt w]
puts $summary "flat timing at $corner in $mode, slack in ps"
foreach line $flat_read {
  puts $summary "read $line"
}
puts $summary [format "nets without parasitics: %d, all without loads (unannotated.txt)" $flat_nets_lacking]
if {$physical_cells} {
  puts $summary "cells with a layout only, untimed: $physical_cells"
}

# all paths
foreach {delay side} {max setup min hold} {
  flat_line $summary "all paths" $delay
  set total [sta::total_negative_slack -$delay]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts $summary [format "%-30s %-5s %9.1f  total negative slack, %d failing ends" "" "" $total $failing]
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/$side.txt
}

# paths across a partition edge, clock pins aside
set edges {}
foreach {instance module} $::env(FLAT_BLOCKS) {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[lindex [split [get_full_name $pin] /] end] ni {clk ring_clk}} {
      lappend edges $pin
    }
  }
}
foreach {delay side} {max setup min hold} {
  flat_line $summary "across a partition edge" $delay -through $edges
  report_checks -path_delay $delay -through $edges -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/crossing_$side.txt
}

# head to grant loop: any slice's head register through the arbiter to
# the grant loads of each slice, in one cycle
set heads [get_pins u_slice_*/hd_*]
set loop [open $reports/grant_loop.txt w]
foreach slice {0 1 2 3} {
  set grants [get_pins u_slice_$slice/gnt_*]
  foreach delay {max min} {
    flat_line $summary "grant loop to slice $slice" $delay -through $heads -through $grants
    with_output_to_variable text {
      report_checks -path_delay $delay -through $heads -through $grants -fields {slew cap fanout} -digits 1
    }
    puts $loop $text
  }
}
close $loop

# broadcast: splitter register to each slice's input station. The top's
# wire joins the splitter's pins to slice 0's on one net, so the paths are
# found from the splitter's registers rather than through its pins.
set sent [flat_registers u_splitter/ -clock_pins]
set broadcast [open $reports/broadcast.txt w]
foreach slice {0 1 2 3} {
  set taken [get_pins "u_slice_$slice/bc_* u_slice_$slice/fb_*"]
  foreach delay {max min} {
    flat_line $summary "broadcast to slice $slice" $delay -from $sent -through $taken
    with_output_to_variable text {
      report_checks -path_delay $delay -from $sent -through $taken -fields {slew cap fanout} -digits 1
    }
    puts $broadcast $text
  }
}
close $broadcast

# drain chain: each slice's drain register into its channel's station, then
# station to station and on to the L2 register
set drain [open $reports/drain.txt w]
set hops {}
foreach slice {0 1 2 3} {
  lappend hops "drain slice $slice to c$slice" \
    [list -through [get_pins u_slice_$slice/dr_*] -to [flat_registers u_drain_$slice. -data_pins]]
}
foreach {from to name} {u_drain_0. u_drain_1. "drain c0 to c1" u_drain_1. u_drain_2. "drain c1 to c2"
                        u_drain_2. u_drain_3. "drain c2 to c3" u_drain_3. u_l2. "drain c3 to L2"} {
  lappend hops $name [list -from [flat_registers $from -clock_pins] -to [flat_registers $to -data_pins]]
}
foreach {name arguments} $hops {
  foreach delay {max min} {
    flat_line $summary $name $delay {*}$arguments
    with_output_to_variable text {
      report_checks -path_delay $delay {*}$arguments -fields {slew cap fanout} -digits 1
    }
    puts $drain $text
  }
}
close $drain
close $summary
