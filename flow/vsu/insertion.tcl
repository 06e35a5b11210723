# Clock arrivals at the partitions' clock pins and the insertion behind them, which each view gives
# as the tables of its clock pin's min_ and max_clock_tree_path arcs, by the slew at the pin.

# the partitions' clock pins that a clock reaches: {instance port master} of each
proc vsu_partition_pins {clock} {
  set scene [[lindex [sta::scenes] 0] name]
  set found {}
  foreach inst [get_cells -filter "is_macro"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![sta::is_clock $pin]} continue
      with_output_to_variable text { report_arrival -scene $scene $pin }
      if {[string first "($clock ^) r " $text] < 0} continue
      lappend found [list [get_full_name $inst] [get_property $pin lib_pin_name] [get_property $inst ref_name]]
    }
  }
  return $found
}

# {early late} arrival of the rising edge at a pin, at one scene
proc vsu_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "insertion: no arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# {min max} insertion of a view's clock pin at a slew, from the view's rise tables
proc vsu_view_insertion {master port view slew} {
  global vsu_view_text
  if {![info exists vsu_view_text($master,$view)]} {
    set file [open $::env(VSU_VIEWS)/${master}_$view.lib]
    set vsu_view_text($master,$view) [read $file]
    close $file
  }
  set text $vsu_view_text($master,$view)
  set start [string first "pin(\"$port\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set group [string range $text $start $end]
  set result {}
  foreach side {min max} {
    set at [string first "timing_type : ${side}_clock_tree_path;" $group]
    if {$at < 0} {
      error "insertion: the $view view of $master has no ${side}_clock_tree_path at $port"
    }
    regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"} $group -> template values
    regexp -start [string first "lu_table_template($template)" $text] {index_1\("([^"]+)"} $text -> slews
    lappend result [vsu_interpolate [split $slews ,] [split $values ,] $slew]
  }
  return $result
}

proc vsu_interpolate {xs ys x} {
  if {$x <= [lindex $xs 0]} {
    return [lindex $ys 0]
  }
  for {set index 1} {$index < [llength $xs]} {incr index} {
    set x1 [lindex $xs $index]
    if {$x <= $x1 || $index == [llength $xs] - 1} {
      set x0 [lindex $xs $index-1]
      set y0 [lindex $ys $index-1]
      set y1 [lindex $ys $index]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

# {pin early late insertion_min insertion_max} of each partition on a clock at a scene, whose
# view has the scene's name
proc vsu_partition_arrivals {clock scene} {
  set rows {}
  foreach item [vsu_partition_pins $clock] {
    lassign $item inst port master
    set pin [get_pins $inst/$port]
    lassign [vsu_arrival $pin $clock $scene] early late
    lassign [vsu_view_insertion $master $port $scene [get_property $pin slew_max]] inner_min inner_max
    lappend rows [list $inst/$port $early $late $inner_min $inner_max]
  }
  return $rows
}
