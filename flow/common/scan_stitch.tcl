source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set max_length 1000

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the buffer that the flow put on a port's net, or ""
proc scan::port_buffer {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : ""}
}

proc scan::center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A partition's chains are stitched again once its spare flops have joined, so every scan input
# is freed first.
foreach inst [$block getInsts] {
  if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
  }
}

# scan flops by domain
set by_domain {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} continue
  dict lappend by_domain [scan::domain $inst] $inst
}
foreach clock [dict keys $by_domain] {
  if {![dict exists $scan_chains $clock]} {
    error "scan: [llength [dict get $by_domain $clock]] scan flops on clock '$clock', which has no chains"
  }
}

set bit 0
set report {}
dict for {clock count} $scan_chains {
  set flops [lsort -integer -index 1 [lmap inst [dict get $by_domain $clock] { list $inst {*}[scan::center $inst] }]]
  set total [llength $flops]
  set per_chain [expr {($total + $count - 1) / $count}]
  # longer chains are stitched all the same, so that the layout can be timed, and the floorplan
  # check fails them
  if {$per_chain > $max_length} {
    utl::warn FLW 1 "scan: $total flops on $clock need chains of $per_chain, over $max_length"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $column] / 2}]
    set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order [lmap item [concat $up $down] { lindex $item 0 }]

    # no chain ends on a synchronizer's first stage, nor on a flop that already drives a port
    set last [expr {[llength $order] - 1}]
    while {$last > 0} {
      set inst [lindex $order $last]
      set out [[$inst findITerm QN] getNet]
      if {![scan::first_stage $inst $clock] && ($out eq "NULL" || [llength [$out getBTerms]] == 0)} break
      incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [lindex $order $last]]

    set previous [scan::port_net $block scan_in\[$bit\]]
    set buffer [scan::port_buffer $previous]
    if {$buffer ne ""} {
      set previous [[$buffer findITerm Y] getNet]
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_qn]
        [$inst findITerm QN] connect $previous
      }
    }

    # the scan output leaves the tie that held it in the netlist
    set bterm [$block findBTerm scan_out\[$bit\]]
    if {$bterm eq "NULL"} {
      error "scan: the design has no port scan_out\[$bit\]"
    }
    set tied [$bterm getNet]
    set buffer [expr {$tied eq "NULL" ? "" : [scan::port_buffer $tied]}]
    if {$buffer ne ""} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $previous
      set tied "NULL"
    } else {
      $bterm disconnect
      $bterm connect $previous
    }
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      foreach iterm [$tied getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^TIE} [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    lappend report [list $bit $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr bit
  }
}

foreach line $report {
  lassign $line index clock length first last
  puts "scan: chain $index on $clock, $length flops, from $first to $last"
}

# the bits above belong to the chains of hardened partitions, where a level has them
for {set rest $bit} {[$block findBTerm scan_in\[$rest\]] ne "NULL"} {incr rest} {
  set net [[$block findBTerm scan_in\[$rest\]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    error "scan: scan_in\[$rest\] is left over"
  }
}
