set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($units)}]
set height [expr {[[$block getDieArea] yMax] / double($units)}]

proc vsu_edge {name} {
  if {[regexp {^rf_(st|ix)_} $name]} {
    return west
  }
  if {[regexp {^(seq|ptw|flt)_} $name]} {
    return north
  }
  if {[regexp {^l2_} $name]} {
    return east
  }
  return south
}

# where a port's bit enters the design: the partition pins that its net
# reaches, directly or through the top's own cells, nearest first
proc vsu_reach {bterm edge units} {
  set nets [list [$bterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set found {}
    set next {}
    foreach net $nets {
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          lassign [$iterm getAvgXY] ok x y
          if {$ok} {
            lappend found [expr {($edge eq "west" || $edge eq "east" ? $y : $x) / double($units)}]
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other isClocked] || [$other getSigType] ne "SIGNAL"} {
            continue
          }
          if {[dict exists $seen [$other_net getName]] || [llength [$other_net getITerms]] > 16} {
            continue
          }
          lappend next $other_net
        }
      }
    }
    if {[llength $found]} {
      set found [lsort -real $found]
      return [lindex $found [expr {[llength $found] / 2}]]
    }
    set nets [lsort -unique $next]
  }
  return {}
}

# the centre of the one station region that drives the port, or that all its
# loads stand in
proc vsu_station {bterm units} {
  set regions {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
      continue
    }
    set group [[$iterm getInst] getGroup]
    if {$group eq "NULL"} {
      continue
    }
    lappend regions [$group getRegion]
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] != 1} {
    return {}
  }
  set box [lindex [[lindex $regions 0] getBoundaries] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# targets along each edge
set targets [dict create west {} east {} north {} south {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set edge [vsu_edge $name]
  set across [expr {$edge eq "west" || $edge eq "east" ? 1 : 0}]
  set centre [vsu_station $bterm $units]
  if {!$across && $centre ne ""} {
    set target [lindex $centre 0]
  } else {
    set target [vsu_reach $bterm $edge $units]
  }
  if {$target eq ""} {
    if {$centre ne ""} {
      set target [lindex $centre $across]
    } elseif {$across} {
      set target [expr {$height / 2}]
    } else {
      set target [expr {$width / 2}]
    }
  }
  dict lappend targets $edge [list $name $target]
}

# pins in the order of their targets, two tracks apart at least
set layers {west M4 east M4 north M5 south M5}
set placed 0
dict for {edge pins} $targets {
  set layer [dict get $layers $edge]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {double([$tech_layer getPitch]) / $units}]
  set offset 0.012
  set step [expr {2 * $pitch}]
  set length [expr {$edge eq "west" || $edge eq "east" ? $height : $width}]
  set low [expr {$offset + ceil((1.0 - $offset) / $pitch) * $pitch}]
  set high [expr {$length - 1.0}]
  set pins [lsort -real -index 1 $pins]
  set slots {}
  set last [expr {$low - $step}]
  foreach pin $pins {
    set slot [expr {$offset + round(([lindex $pin 1] - $offset) / $pitch) * $pitch}]
    set slot [expr {max($slot, $last + $step, $low)}]
    lappend slots $slot
    set last $slot
  }
  for {set index [expr {[llength $slots] - 1}]} {$index >= 0} {incr index -1} {
    set limit [expr {$high - ([llength $slots] - 1 - $index) * $step}]
    if {[lindex $slots $index] > $limit} {
      lset slots $index $limit
    }
  }
  if {[llength $slots] && [lindex $slots 0] < $low} {
    error "vsu pins: [llength $pins] pins do not fit the $edge edge"
  }
  foreach pin $pins slot $slots {
    set name [lindex $pin 0]
    switch $edge {
      west {
        set location [list 0 $slot]
      }
      east {
        set location [list $width $slot]
      }
      north {
        set location [list $slot $height]
      }
      south {
        set location [list $slot 0]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
  puts [format "vsu pins: %4d on the %s edge (%s)" [llength $pins] $edge $layer]
}
puts "vsu pins: $placed placed"
