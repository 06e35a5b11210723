namespace eval pins {
  proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}
  }

  # centres of the registers that a port reaches, or that reach it, through logic
  proc registers {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create [$net getId] 1]
    set found {}
    set steps 0
    while {[llength $todo] && [incr steps] < 20000} {
      set todo [lassign $todo net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        if {[is_register $inst]} {
          set box [$inst getBBox]
          if {[$inst isPlaced]} {
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
          set next [$other getNet]
          if {$next eq "NULL" || [dict exists $seen [$next getId]]} continue
          dict set seen [$next getId] 1
          lappend todo $next
        }
      }
    }
    return $found
  }

  proc mean {values} {
    if {![llength $values]} { return "" }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
  }

  proc bus_of {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      return [list $bus $bit]
    }
    return [list $name 0]
  }
}

set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tech [[ord::get_db] getTech]

# pins to follow
set pin_follow {}
if {$pin_follow_file ne ""} {
  set file [open $pin_follow_file]
  foreach line [split [read $file] \n] {
    lassign $line name side layer x y
    if {$name eq ""} continue
    foreach pattern $pin_follow_patterns {
      if {[string match $pattern $name]} {
        dict set pin_follow $name [expr {$side in {west east} ? $y : $x}]
      }
    }
  }
  close $file
}

# sides
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set row ""
  foreach candidate $pin_plan {
    lassign $candidate side layer patterns
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set row $candidate
        break
      }
    }
    if {$row ne ""} break
  }
  if {$row eq ""} {
    error "pins: no side for port $name"
  }
  lassign $row side layer
  dict lappend sides "$side $layer" $bterm
}

set record [open $pins_file w]
dict for {key bterms} $sides {
  lassign $key side layer
  set vertical [expr {$side in {west east}}]
  set routing [$tech findLayer $layer]
  set width [$routing getWidth]
  set pitch [expr {$vertical ? [$routing getPitchY] : [$routing getPitchX]}]
  set tracks [$block findTrackGrid $routing]
  if {$vertical} {
    set low [$die yMin]
    set high [$die yMax]
    set grid [$tracks getGridY]
  } else {
    set low [$die xMin]
    set high [$die xMax]
    set grid [$tracks getGridX]
  }
  set grid [lsearch -all -inline -integer -not -exact [lmap at $grid { expr {$at > $low + $pitch && $at < $high - $pitch ? $at : -1} }] -1]

  # bus positions
  set buses {}
  foreach bterm $bterms {
    lassign [pins::bus_of [$bterm getName]] bus bit
    set places [pins::registers $bterm]
    set along [pins::mean [lmap place $places { lindex $place [expr {$vertical ? 1 : 0}] }]]
    dict lappend buses $bus [list $bit $along $bterm]
  }
  set order {}
  dict for {bus bits} $buses {
    set known [lsearch -all -inline -not -index 1 $bits {}]
    set along [pins::mean [lmap item $known { lindex $item 1 }]]
    if {$along eq ""} { set along [expr {($low + $high) / 2.0}] }
    lappend order [list $bus $along]
  }
  set order [lsort -real -index 1 [lsort -index 0 $order]]

  # pins that follow another partition's pins take the free track nearest to them
  set count [llength $bterms]
  if {[llength $grid] < $count} {
    error "pins: $count pins on the $side side, but only [llength $grid] tracks of $layer"
  }
  set taken [lrepeat [llength $grid] 0]
  set placed {}
  foreach bterm $bterms {
    set name [$bterm getName]
    if {![dict exists $pin_follow $name]} continue
    set want [expr {round([dict get $pin_follow $name] * $to_dbu)}]
    set best -1
    for {set index 0} {$index < [llength $grid]} {incr index} {
      if {[lindex $taken $index]} continue
      if {$best < 0 || abs([lindex $grid $index] - $want) < abs([lindex $grid $best] - $want)} {
        set best $index
      }
    }
    lset taken $best 1
    dict set placed $name [lindex $grid $best]
  }

  # the other pins in their order, spread evenly over the free tracks
  set free [lsearch -all -exact $taken 0]
  set others [expr {$count - [dict size $placed]}]
  set step [expr {$others ? max(1, [llength $free] / $others) : 1}]
  set first [expr {$others ? ([llength $free] - $step * ($others - 1)) / 2 : 0}]
  set slot 0
  foreach item $order {
    lassign $item bus
    set bits [dict get $buses $bus]
    set ordered 0
    foreach pattern $pin_bit_order {
      if {[string match $pattern $bus]} { set ordered 1 }
    }
    if {$ordered} {
      # bit order, rising or falling as the registers do
      set bits [lsort -integer -index 0 $bits]
      set known [lsearch -all -inline -not -index 1 $bits {}]
      if {[llength $known] > 1 && [lindex $known 0 1] > [lindex $known end 1]} {
        set bits [lreverse $bits]
      }
    } else {
      set mean [pins::mean [lmap item [lsearch -all -inline -not -index 1 $bits {}] { lindex $item 1 }]]
      if {$mean eq ""} { set mean 0 }
      set bits [lmap item $bits { lset item 1 [expr {[lindex $item 1] eq "" ? $mean : [lindex $item 1]}] }]
      set bits [lsort -real -index 1 [lsort -integer -index 0 $bits]]
    }
    foreach item $bits {
      set bterm [lindex $item 2]
      set name [$bterm getName]
      if {[dict exists $placed $name]} {
        set at [dict get $placed $name]
      } else {
        set at [lindex $grid [lindex $free [expr {$first + $slot * $step}]]]
        incr slot
      }
      set length [expr {4 * $width}]
      switch $side {
        west  { set x [expr {[$die xMin] + $length / 2}]; set y $at }
        east  { set x [expr {[$die xMax] - $length / 2}]; set y $at }
        south { set x $at; set y [expr {[$die yMin] + $length / 2}] }
        north { set x $at; set y [expr {[$die yMax] - $length / 2}] }
      }
      set size [expr {$vertical ? [list [expr {$length / double($to_dbu)}] [expr {$width / double($to_dbu)}]] \
                                : [list [expr {$width / double($to_dbu)}] [expr {$length / double($to_dbu)}]]}]
      place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($to_dbu)}] [expr {$y / double($to_dbu)}]] \
        -pin_size $size -force_to_die_boundary
      puts $record [format "%s %s %s %.3f %.3f" $name $side $layer [expr {$x / double($to_dbu)}] [expr {$y / double($to_dbu)}]]
    }
  }
  puts [format "pins: %d on the %s side on %s, %d following another partition, the rest %d tracks apart" \
    $count $side $layer [dict size $placed] $step]
}
close $record
