# Release 1.2.1 on release 1.2's routed splitter: bit 2 of the ring node's
# CONTROL and the hold limit after seq_ready's register, made of spare cells
# and existing nets. No cell is added, removed, moved or resized.

read_db $::env(ECO_START)
set block [ord::get_db_block]

proc fail {message} {
  puts "eco: error: $message"
  exit 1
}

# registers go by their RTL name, without the escapes and the suffix that
# synthesis adds
proc register {name} {
  foreach inst [$::block getInsts] {
    set full [string map {\\ ""} [$inst getName]]
    if {[string first "${name}\$" $full] == 0} {
      return $inst
    }
  }
  fail "no register $name"
}

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "[$net getName] has no driver"
}

# the one load of a net whose master starts with a prefix
proc load_of {net prefix} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match ${prefix}* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    fail "[$net getName] has [llength $found] loads of type $prefix"
  }
  return [lindex $found 0]
}

# a net of the frozen netlist, checked against the gate and inputs it must have
proc expect {net prefix inputs} {
  set inst [driver $net]
  if {![string match ${prefix}* [[$inst getMaster] getName]]} {
    fail "[$net getName] is driven by [[$inst getMaster] getName], not $prefix"
  }
  foreach input $inputs {
    set seen 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $input} {
        set seen 1
      }
    }
    if {!$seen} {
      fail "[$net getName] does not read [$input getName]"
    }
  }
  return $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  $net setSigType SIGNAL
  lappend ::touched $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::rewired $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  $iterm connect $net
  lappend ::touched $net
  lappend ::edits "[$inst getName]/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}

# the nearest spare group to a cell that still has every cell asked for
set taken {}
proc spare_group {near cells} {
  set groups {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_([0-9]+)_flop_0$} [$inst getName] -> index]} {
      lappend groups $index
    }
  }
  lassign [$near getLocation] x y
  set best -1
  foreach index $groups {
    set free 1
    foreach cell $cells {
      if {[lsearch $::taken spare_${index}_$cell] >= 0} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [[instance spare_${index}_flop_0] getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    fail "no spare group left with $cells"
  }
  foreach cell $cells {
    set spare [instance spare_${best}_$cell]
    lappend ::taken spare_${best}_$cell
    $spare setDoNotTouch 0
  }
  puts [format "eco: group %d, %.1f um from %s, gives %s" $best [expr {$best_distance / 1000.0}] \
    [$near getName] [join $cells ", "]]
  return $best
}

proc spare {group cell} {
  return [instance spare_${group}_$cell]
}

set touched {}
set rewired {}
set edits {}

# existing registers and nets
set ready_register [register seq_ready_q]
set ready_qn [pin_net $ready_register QN]
set ready_inverter [load_of $ready_qn INV]
set ready [pin_net $ready_inverter Y]
foreach bit {2 3 4 5} {
  set held_qn($bit) [pin_net [register "held\[$bit\]"] QN]
}

set control_register [register u_ring_node.counters_run]
set control_next [expect [pin_net $control_register D] INV {}]
set control_gate [driver [pin_net [driver $control_next] A]]
set reset [pin_net $control_gate C]
set reset_n [pin_net [load_of $reset INV] Y]
set write_n [pin_net $control_gate A1]
set write [pin_net [driver $write_n] A]
set data_two_qn [pin_net [register "u_ring_node.ring_out_data\[2\]"] QN]
set data_two [pin_net [load_of $data_two_qn INV] Y]

set read_register [register "u_ring_node.read_data\[2\]"]
set read_gate [driver [pin_net $read_register D]]
set read_load [pin_net $read_gate A2]
set read_value_n [pin_net $read_gate B]
set read_load_n [pin_net [load_of $read_load INV] Y]
set address_zero_qn [pin_net [register "u_ring_node.ring_out_addr\[0\]"] QN]
set address_one [pin_net [load_of [pin_net [register "u_ring_node.ring_out_addr\[1\]"] QN] INV] Y]
set address_two [pin_net [load_of [pin_net [register "u_ring_node.ring_out_addr\[2\]"] QN] INV] Y]
set address_high [expect [$block findNet _20251_] OR2 [list $address_one $address_two]]

# the control write is the decode of access, write and address 1
expect $write AND5 [list [pin_net [register u_ring_node.acknowledge] QN] [pin_net [register "u_ring_node.ring_out_addr\[1\]"] QN]]
expect $read_load AND3 [list [pin_net [register u_ring_node.acknowledge] QN] [pin_net [register u_ring_node.ring_out_write] QN]]
expect [pin_net $read_register D] OAI21 [list [pin_net $read_register QN]]

# bit 2: next = reset & (write ? data[2] : bit 2)
set group [spare_group $control_register {flop_0 nor_0 nor_1 aoi_0}]
set limit_register [spare $group flop_0]
set limit_qn [pin_net $limit_register QN]
set keep [new_net eco_hold_limit_keep]
set next_n [new_net eco_hold_limit_next_n]
set next [new_net eco_hold_limit_next]
connect [spare $group nor_0] A $write
connect [spare $group nor_0] B $limit_qn
connect [spare $group nor_0] Y $keep
connect [spare $group aoi_0] A1 $write
connect [spare $group aoi_0] A2 $data_two
connect [spare $group aoi_0] B $keep
connect [spare $group aoi_0] Y $next_n
connect [spare $group nor_1] A $next_n
connect [spare $group nor_1] B $reset_n
connect [spare $group nor_1] Y $next
connect $limit_register D $next

# read-back: read_data[2] also loads bit 2 on a read of address 1
set group [spare_group $read_register {nor_0 nor_1 inv_0 aoi_0}]
set select [new_net eco_control_select]
set read_limit [new_net eco_hold_limit_read]
set read_value [new_net eco_read_value]
set read_value_eco_n [new_net eco_read_value_n]
connect [spare $group nor_0] A $address_zero_qn
connect [spare $group nor_0] B $address_high
connect [spare $group nor_0] Y $select
connect [spare $group nor_1] A $limit_qn
connect [spare $group nor_1] B $read_load_n
connect [spare $group nor_1] Y $read_limit
connect [spare $group inv_0] A $read_value_n
connect [spare $group inv_0] Y $read_value
connect [spare $group aoi_0] A1 $select
connect [spare $group aoi_0] A2 $read_limit
connect [spare $group aoi_0] B $read_value
connect [spare $group aoi_0] Y $read_value_eco_n
connect $read_gate B $read_value_eco_n

# The limit: seq_ready = seq_ready_q & ~(bit 2 & held >= 4). The inverter
# that drove seq_ready from the register's QN now inverts the limit, and a
# spare NOR takes its place, so seq_ready still leaves its register through
# one gate.
set group [spare_group $ready_register {nand_0 nand_1 inv_0 oai_0 nor_0}]
set held_upper [new_net eco_held_upper]
set held_lower [new_net eco_held_lower]
set limit [new_net eco_hold_limit]
set stop_n [new_net eco_hold_stop_n]
set stop [new_net eco_hold_stop]
connect [spare $group nand_0] A $held_qn(5)
connect [spare $group nand_0] B $held_qn(4)
connect [spare $group nand_0] Y $held_upper
connect [spare $group nand_1] A $held_qn(3)
connect [spare $group nand_1] B $held_qn(2)
connect [spare $group nand_1] Y $held_lower
connect [spare $group inv_0] A $limit_qn
connect [spare $group inv_0] Y $limit
connect [spare $group oai_0] A1 $held_upper
connect [spare $group oai_0] A2 $held_lower
connect [spare $group oai_0] B $limit
connect [spare $group oai_0] Y $stop_n
connect $ready_inverter A $stop_n
connect $ready_inverter Y $stop
connect [spare $group nor_0] A $ready_qn
connect [spare $group nor_0] B $stop
connect [spare $group nor_0] Y $ready

# taken spares stay kept, as every spare is
set list [open $::env(ECO_TAKEN) w]
foreach name $taken {
  [instance $name] setDoNotTouch 1
  puts $list $name
}
close $list
foreach edit $edits {
  puts "eco: connect $edit"
}

# every input of a taken spare is off its group's ties
foreach name $taken {
  foreach iterm [[instance $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]]} {
      if {[[$iterm getMTerm] getName] ne "SI" && [[$iterm getMTerm] getName] ne "SE"} {
        fail "$name/[[$iterm getMTerm] getName] is still on [[$iterm getNet] getName]"
      }
    }
  }
}

# the highest routing level that a net's wires reach
proc top_level {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# The new wires keep to M2 to M4, so that M5 and M6 keep release 1.2's
# wiring. A touched net is routed again from scratch, but for one that only
# gained a pin and has wires above M4: it keeps them, and the router adds a
# branch to the new pin. Keeping every such net's wires made the router tear
# up untouched neighbours on M5 and M6.
set nets {}
foreach net [concat $rewired $touched] {
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
}
puts "eco: [llength $taken] spare cells taken, [llength $edits] pins connected, [llength $nets] nets to route"
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 0.25
global_route -start_incremental
foreach net $nets {
  set level [top_level $net]
  if {$level > 4 && [lsearch -exact $rewired $net] >= 0} {
    fail "[$net getName] lost a pin and has wires on level $level"
  } elseif {$level > 4} {
    puts "eco: extend [$net getName], whose wires reach level $level"
  } elseif {$level > 0} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: route [$net getName] again"
  } else {
    puts "eco: route [$net getName]"
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(ECO_RESULT)
