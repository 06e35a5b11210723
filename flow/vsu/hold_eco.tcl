# Hold repair on the routed top, on its extracted wires at both corners. The repair after the
# tree works on placement estimates, and detailed route then took up to 19 ps of hold at FF from
# the drain stations' registers, which sit late on the tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(SET_RC_TCL)

# The constraints are read from their source with the tree built, as sign-off and the stage
# reports read them. The copy that the flow writes holds the port delays of an earlier stage, with
# which 181 more ends, most of them L2 outputs, missed hold.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
source $::env(DESIGN_DIR)/../common/dont_use.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc worst {delay corner} {
  set path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  return [expr {[llength $path] ? [sta::time_sta_ui [[lindex $path 0] slack]] : 0.0}]
}

proc hold_summary {when} {
  foreach corner $::env(CORNERS) {
    set ends [find_timing_paths -path_delay min -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    puts [format "eco: %s, %s hold %.1f ps (%d ends), setup %.1f ps" $when $corner \
      [worst min $corner] [llength $ends] [worst max $corner]]
  }
}

# the routed layout's timing
extracted 5_4_hold_eco_before
hold_summary "routed"

# fillers out, and the routed cells locked with their masters noted
remove_fillers
set routed {}
foreach inst [$block getInsts] {
  set master([$inst getName]) [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend routed $inst
  }
}
set before [llength [$block getInsts]]

# The margin covers the 2 ps by which sign-off read hold below the flow in release 1.1, and the
# setup margin keeps the buffers off the paths that the slow corner needs. The router's own
# options (tools/vsu.mk) leave routed cells in place and buffer only the ends that miss.
global_route -start_incremental
repair_timing -hold -hold_margin 5 -setup_margin 5 -max_buffer_percent 2 {*}$::env(VSU_ECO_REPAIR_OPTIONS)

# new and resized cells are placed, the rest stay locked
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master($name)]} {
    if {[[$inst getMaster] getName] ne $master($name)} {
      $inst setPlacementStatus PLACED
      lappend resized $inst
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, [llength $added] placed, [llength $resized] resized"

# the new buffers' nets lose their old wires
set rewired {}
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $rewired $net] < 0} {
      lappend rewired $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [llength $rewired] nets routed again"
global_route -end_incremental
foreach inst $routed {
  $inst setPlacementStatus PLACED
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
set file [open $::env(REPORTS_DIR)/5_4_hold_eco_drc.rpt]
set violations [regexp -all -line {violation type} [read $file]]
close $file
if {$violations} {
  error "eco: detailed route leaves $violations violations (5_4_hold_eco_drc.rpt)"
}
filler_placement $::env(FILL_CELLS)
global_connect

# the repaired layout's timing
extracted 5_4_hold_eco
hold_summary "repaired"
write_db $::env(RESULTS_DIR)/5_4_hold_eco.odb
puts "eco: done"
