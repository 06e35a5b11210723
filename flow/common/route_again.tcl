# The detailed route can leave a few violations at a knot that its own
# passes do not open, such as two pins side by side on a macro's face. The
# nets named in them lose their wires and are routed again from a new global
# route, for up to three rounds. A violation that names no signal net stays,
# and the stage fails on it.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt

for {set round 1} {$round <= 3} {incr round} {
  set source [open $report]
  set text [read $source]
  close $source
  set nets {}
  foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]] {
    set net [$block findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    break
  }
  puts "route again: round $round, [regexp -all -line {^violation type} $text] violations,\
    nets [join [lmap net $nets {$net getName}]]"

  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report {*}$::env(DETAILED_ROUTE_ARGS)
}

source [file join [file dirname [info script]] dont_use_check.tcl]
