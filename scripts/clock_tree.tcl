set corner $::env(FLAT_CORNER)
set session clock_$corner
source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

proc clock_midway {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc clock_figures {items} {
  set values [lsort -real [lmap item $items { lindex $item 0 }]]
  list [llength $values] [lindex $values 0] [lindex $values end] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# sinks of clk: every edge-triggered register and every SRAM clock pin, of
# both levels; clock gates pass the clock on and are not sinks
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
set macros 0
foreach inst [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[get_property $inst ref_name] ni $::env(CLOCK_MACROS)} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![get_property [get_property $pin liberty_port] is_clock]} continue
    incr macros
    if {$pin ni $sinks} {
      lappend sinks $pin
    }
  }
}

set levels [dict create top {}]
set entries [dict create top 0.0]
foreach {instance module} $::env(FLAT_BLOCKS) {
  dict set levels $instance {}
}

# the top's tree ends where the clock enters a partition, at the first cells
# on its clk port
foreach {instance module} $::env(FLAT_BLOCKS) {
  set port [get_pins $instance/clk]
  set first {}
  set pins [[$port net] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [string match $instance/* [get_full_name $pin]]
        && [set time [clock_midway $pin]] ne ""} {
      lappend first $time
    }
  }
  $pins finish
  if {![llength $first]} {
    flat_fail "clk reaches no cell inside $instance"
  }
  dict set entries $instance [tcl::mathfunc::min {*}$first]
}

# Insertion is the rising arrival at the pin, midway between early and late,
# so that the derates of on-chip variation cancel.
set unreached {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set time [clock_midway $pin]
  if {$time eq ""} {
    lappend unreached $name
    continue
  }
  set level [lindex [split $name /] 0]
  if {![dict exists $levels $level] || $level eq $name} {
    set level top
  }
  dict lappend levels $level [list $time $name]
}
if {[llength $unreached]} {
  flat_fail "clk reaches no rising edge at [llength $unreached] sinks, first [lindex $unreached 0]"
}

set summary [open $reports/summary.txt w]
set listing [open $reports/insertion.txt w]
puts $summary "clock insertion from the clk port at $corner, ps, midway between early and late"
foreach line $flat_read {
  puts $summary "read $line"
}
puts $summary "entry is the arrival where the clock enters a partition, own tree the mean beyond it"
puts $summary [format "%-12s %7s %8s %8s %8s %8s %8s %8s" level sinks minimum maximum mean spread entry "own tree"]
set all {}
dict for {level items} $levels {
  if {![llength $items]} {
    flat_fail "no sinks of clk in $level"
  }
  lassign [clock_figures $items] count low high mean
  set entry [dict get $entries $level]
  puts $summary [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
    $level $count $low $high $mean [expr {$high - $low}] $entry [expr {$mean - $entry}]]
  foreach item [lsort -real -index 0 $items] {
    puts $listing [format "%8.1f %s" {*}$item]
  }
  lappend all {*}$items
}
lassign [clock_figures $all] count low high mean
set skew [expr {$high - $low}]
puts $summary [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f" "all" $count $low $high $mean $skew]
puts $summary "SRAM clock pins among the sinks: $macros"
set earliest [lindex [lsort -real -index 0 $all] 0 1]
set latest [lindex [lsort -real -index 0 $all] end 1]
puts $summary "earliest $earliest, latest $latest"

set broken {}
if {$high > $insertion_limit} {
  lappend broken [format "insertion %.1f ps at %s is above the limit of %s ps" $high $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend broken [format "skew %.1f ps across both levels is above the limit of %s ps" $skew $skew_limit]
}
foreach line $broken {
  puts $summary "limit broken: $line"
}
if {![llength $broken]} {
  puts $summary "within the limits of $insertion_limit ps insertion and $skew_limit ps skew"
}
close $listing
close $summary
puts [string trimright [read [set file [open $reports/summary.txt]]][close $file]]

if {[llength $broken]} {
  foreach line $broken {
    puts "clock: error: $line at $corner"
  }
  exit 1
}
