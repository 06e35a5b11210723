source [file join [file dirname [info script]] plan.tcl]

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(TIMING_DB)
set reports $::env(TIMING_REPORTS)
file mkdir $reports
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# placement estimates price every wire at the platform's mean layer, while
# the buses run on M6, so the global-route estimate is the one that counts
if {[info exists ::env(TIMING_ROUTE)]} {
  foreach {name value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M4} {
    if {![info exists ::env($name)]} {
      set ::env($name) $value
    }
  }
  source [file join [file dirname [info script]] fastroute.tcl]
  global_route -allow_congestion -verbose -congestion_report_file $::env(TIMING_ROUTE)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/top_max.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/top_min.txt

source [file join [file dirname [info script]] buses.tcl]

report_checks -path_delay max -through [get_pins u_slice_0/gnt_*] -digits 1 -fields {fanout cap} \
  > $reports/grant_loop_slice_0.txt

# station registers outside their areas
set block [ord::get_db_block]
set plan [vsu_read_plan $::env(TIMING_PLAN)]
set areas [vsu_areas $plan]
set stations [vsu_stations]
set units [$block getDbUnitsPerMicron]
set astray 0
set checked 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z0-9_]+?)[./]} [$inst getName] -> owner] || ![dict exists $stations $owner]} {
    continue
  }
  lassign [dict get $areas [dict get $stations $owner]] x1 y1 x2 y2
  set box [$inst getBBox]
  incr checked
  if {[$box xMin] < $x1 * $units || [$box xMax] > $x2 * $units ||
      [$box yMin] < $y1 * $units || [$box yMax] > $y2 * $units} {
    incr astray
  }
}
puts [format "vsu timing: worst setup %.1f ps, total %.1f ps, worst hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
puts "vsu timing: $astray of $checked station registers outside their areas"
