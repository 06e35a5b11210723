set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session ${corner}_$mode
source [file join [file dirname [info script]] flat_design.tcl]

# constraints as flat timing sets them: the top's files, then each copy's
# exceptions and derates under its instance path
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set kept {set set_max_delay set_min_delay set_false_path set_multicycle_path set_timing_derate}
foreach {instance sdc} $::env(FLAT_BLOCK_SDCS) {
  set file [open $sdc]
  set text [read $file]
  close $file
  current_instance $instance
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
  }
  current_instance
}

proc group_number {value} {
  if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
    return ""
  }
  return $value
}

proc group_pick {values pick} {
  set known [lmap value $values { group_number $value }]
  set known [lsearch -all -inline -not -exact $known ""]
  if {![llength $known]} {
    return ""
  }
  tcl::mathfunc::$pick {*}$known
}

# mean clock arrival of each copy's registers, midway between early and
# late, macros and clock gates left out, as the partitions' budgets count it
set instances [dict keys $::env(FLAT_BLOCKS)]
set means {}
foreach clock {clk ring_clk} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $instances} continue
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} continue
    set early [group_number [get_property $pin arrival_min_rise]]
    set late [group_number [get_property $pin arrival_max_rise]]
    if {$early eq "" || $late eq ""} continue
    dict lappend times $level [expr {($early + $late) / 2.0}]
  }
  foreach instance $instances {
    if {![dict exists $times $instance]} {
      flat_fail "no $clock register of $instance has a clock arrival"
    }
    set list [dict get $times $instance]
    dict set means $instance $clock [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
  }
}

# Pins are grouped by the prefix of their port name and by direction. The
# ring ports and each level's last scan bit run on ring_clk, the resets and
# the strap on no clock, and the rest on clk.
proc group_of {port width} {
  if {$port in {clk ring_clk scan_en test_mode}} {
    return ""
  }
  if {$port in {rst_n ring_rst_n} || [string match slice_id* $port]} {
    return [list [regsub {\[.*} $port {}] none]
  }
  if {[regexp {^(scan_in|scan_out)\[(\d+)\]$} $port -> base bit]} {
    set last [expr {$width - 1}]
    if {$bit == $last} {
      return [list "$base\[$last\]" ring_clk]
    }
    return [list "$base\[[expr {$last - 1}]:0\]" clk]
  }
  if {[regexp {^(ring_in_|ring_out_)} $port -> base]} {
    return [list $base ring_clk]
  }
  if {[regexp {^([a-z]+_)} $port -> base]} {
    return [list $base clk]
  }
  flat_fail "port $port fits no group"
}

# The time at a partition pin is taken at the cells inside the copy on the
# pin's net: the arrival at its loads for an input, and the required time at
# its driver for an output.
proc group_inside {hpin instance} {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} [get_full_name $hpin]]]
  if {![llength $net]} {
    flat_fail "no net inside $instance for [get_full_name $hpin]"
  }
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || ![string match $instance/* [get_full_name $pin]]} continue
    lappend found $pin
  }
  return $found
}

proc group_figures {hpin instance direction} {
  set setup_slack {}
  set hold_slack {}
  set setup_time {}
  set hold_time {}
  foreach pin [group_inside $hpin $instance] {
    set pin_direction [get_property $pin direction]
    if {$direction eq "input" && $pin_direction ne "input"} continue
    if {$direction eq "output" && $pin_direction ne "output"} continue
    lappend setup_slack [get_property $pin slack_max]
    lappend hold_slack [get_property $pin slack_min]
    foreach edge {rise fall} {
      set late [group_number [get_property $pin arrival_max_$edge]]
      set early [group_number [get_property $pin arrival_min_$edge]]
      if {$direction eq "input"} {
        lappend setup_time $late
        lappend hold_time $early
        continue
      }
      set slack [group_number [get_property $pin slack_max_$edge]]
      if {$late ne "" && $slack ne ""} {
        lappend setup_time [expr {$late + $slack}]
      }
      set slack [group_number [get_property $pin slack_min_$edge]]
      if {$early ne "" && $slack ne ""} {
        lappend hold_time [expr {$early - $slack}]
      }
    }
  }
  set pick [expr {$direction eq "input" ? {max min} : {min max}}]
  list [group_pick $setup_slack min] [group_pick $setup_time [lindex $pick 0]] \
    [group_pick $hold_slack min] [group_pick $hold_time [lindex $pick 1]]
}

# a strap tied in the top has a tie cell for its driver outside the copy
proc group_tied {hpin} {
  set net [$hpin net]
  if {$net in {"" NULL}} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      return [string match TIE* [get_property [$pin instance] ref_name]]
    }
  }
  return 0
}

set output [open $reports/port_groups.txt w]
puts $output "session $corner $mode"
foreach line $flat_read {
  puts $output "read $line"
}
foreach {instance module} $::env(FLAT_BLOCKS) {
  puts $output "copy $instance $module"
}
foreach instance $instances {
  foreach clock {clk ring_clk} {
    puts $output [format "mean %s %s %.1f" $instance $clock [dict get $means $instance $clock]]
  }
}

set listed {}
foreach {instance module} $::env(FLAT_BLOCKS) {
  set pins [get_pins -of_objects [get_cells $instance]]
  set widths {}
  foreach pin $pins {
    set port [lindex [split [get_full_name $pin] /] end]
    regexp {^(\w+)(?:\[(\d+)\])?$} $port -> base bit
    set width [expr {$bit eq "" ? 1 : $bit + 1}]
    if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
      dict set widths $base $width
    }
  }

  set groups {}
  set buses {}
  foreach pin $pins {
    set port [lindex [split [get_full_name $pin] /] end]
    set group [group_of $port [dict get $widths [regsub {\[.*} $port {}]]]
    if {$group eq ""} continue
    lassign $group name clock
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    dict lappend groups [list $name $direction $clock] $pin
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
      dict lappend buses [list $base $name $direction] $bit
    } else {
      dict lappend buses [list $port $name $direction] ""
    }
  }

  # every port of each module once, with its group, a bus as one range
  if {$module ni $listed} {
    dict for {key bits} $buses {
      lassign $key base name direction
      if {$bits eq "{}"} {
        puts $output "port $module $base $name $direction"
        continue
      }
      set bits [lsort -integer -unique $bits]
      if {[lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
        puts $output "port $module $base\[[lindex $bits end]:[lindex $bits 0]\] $name $direction"
      } else {
        flat_fail "bus $base of $module has gaps"
      }
    }
    lappend listed $module
  }

  # worst slack of each group, and the time at its pins furthest into the budget
  dict for {key members} $groups {
    lassign $key name direction clock
    set mean [expr {$clock eq "none" ? 0.0 : [dict get $means $instance $clock]}]
    set rows {setup {} hold {}}
    set tied 0
    foreach hpin $members {
      if {$name eq "slice_id" && [group_tied $hpin]} {
        incr tied
        continue
      }
      lassign [group_figures $hpin $instance [get_property $hpin direction]] setup_slack setup_time hold_slack hold_time
      dict lappend rows setup [list [get_full_name $hpin] $setup_slack $setup_time]
      dict lappend rows hold [list [get_full_name $hpin] $hold_slack $hold_time]
    }
    foreach side {setup hold} {
      set head [format "group %s %s %s %s %s" $instance $name $direction $side $clock]
      if {$tied == [llength $members]} {
        puts $output "$head tied [llength $members]"
        continue
      }
      if {$tied} {
        flat_fail "$instance $name is tied on $tied of [llength $members] pins"
      }
      set timed {}
      foreach row [dict get $rows $side] {
        if {[lindex $row 1] ne "" && [lindex $row 2] ne ""} {
          lappend timed $row
        }
      }
      if {![llength $timed]} {
        puts $output "$head untimed [llength $members]"
        continue
      }
      set worst [lindex [lsort -real -index 1 $timed] 0]
      set latest [expr {($direction eq "in") == ($side eq "setup") ? "-decreasing" : "-increasing"}]
      set extreme [lindex [lsort -real $latest -index 2 $timed] 0]
      puts $output [format "%s pins %d timed %d slack %.1f at %s time %.1f extreme %.1f at %s" $head \
        [llength $members] [llength $timed] [lindex $worst 1] [lindex $worst 0] [expr {[lindex $worst 2] - $mean}] \
        [expr {[lindex $extreme 2] - $mean}] [lindex $extreme 0]]
    }
  }
}
close $output
puts "flat: port groups of $corner $mode in $reports/port_groups.txt"
