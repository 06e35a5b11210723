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

# the buses, each from its partition pins
proc vsu_worst {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return "untimed"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

set block [ord::get_db_block]
set loops {}
foreach index {0 1 2 3} {
  lappend loops [list "hd_ to gnt_, slice $index" \
    [get_pins u_slice_$index/hd_*] [get_pins u_slice_$index/gnt_*]]
  lappend loops [list "bc_ to slice $index" [get_pins u_splitter/bc_*] [get_pins u_slice_$index/bc_*]]
  lappend loops [list "dr_ from slice $index" [get_pins u_slice_$index/dr_*] [all_registers -data_pins]]
}
lappend loops [list "fb_ to the slices" [get_pins u_splitter/fb_*] [get_pins u_slice_*/fb_*]]
lappend loops [list "cp_ to c1" [get_pins u_splitter/cp_*] [all_registers -data_pins]]
lappend loops [list "flt_ to the splitter" [all_registers -clock_pins] [get_pins u_splitter/flt_*]]
lappend loops [list "cr_ to the splitter" [get_pins u_slice_*/cr_*] [get_pins u_splitter/cr_*]]

set out [open $reports/buses.txt w]
foreach loop $loops {
  lassign $loop name from to
  set slack [vsu_worst $from $to]
  puts $out [format "%-24s %s" $name $slack]
  puts [format "vsu timing: %-24s slack %s ps" $name $slack]
}
close $out

report_checks -path_delay max -through [get_pins u_slice_0/gnt_*] -digits 1 -fields {fanout cap} \
  > $reports/grant_loop_slice_0.txt

# station registers outside their areas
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
