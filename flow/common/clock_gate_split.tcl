# A clock gate that drives registers all over the die sits near the root of its own subtree, up
# to 170 ps ahead of its registers, and its enable, which comes late from the ports, loses that
# time. Each gate with more than GATE_SINKS registers is split here into copies on the same
# clock, enable and test enable, each for one group of nearby registers, so that every copy
# stands a leaf or two from its registers.
set block [ord::get_db_block]
set most $::env(GATE_SINKS)

# groups of at most $most sinks, by halving along the longer side
proc gate_groups {sinks most} {
  if {[llength $sinks] <= $most} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide > $tall ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [gate_groups [lrange $sorted 0 $half-1] $most] [gate_groups [lrange $sorted $half end] $most]
}

set gates [lmap inst [$block getInsts] { expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set copies 0
foreach gate $gates {
  set out [$gate findITerm GCLK]
  set sinks {}
  foreach iterm [[$out getNet] getITerms] {
    if {$iterm eq $out} continue
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $sinks] <= $most} continue
  set groups [gate_groups $sinks $most]
  set index 0
  foreach group $groups {
    set xs [lmap sink $group { lindex $sink 1 }]
    set ys [lmap sink $group { lindex $sink 2 }]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[$out getNet] getName]_split$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "clock gates: [$gate getName] split into [llength $groups] for [llength $sinks] registers"
}
global_connect
detailed_placement
puts "clock gates: $copies copies"
