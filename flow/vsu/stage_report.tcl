# One stage of the top at both corners, with the partitions' views of each corner.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {LVT RVT SLVT} {
    foreach group [list AO_${flavor}_${tag}_nldm_211120.lib.gz INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
                     OA_${flavor}_${tag}_nldm_211120.lib.gz SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
                     SEQ_${flavor}_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  foreach partition $::env(STAGE_PARTITIONS) {
    read_liberty -corner $corner $::env(VSU_VIEWS)/${partition}_$corner.lib
  }
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set reports $::env(STAGE_REPORTS)
file mkdir $reports
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $reports/stage.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $reports/stage.spef
    }
  }
}
set ::env(REPORTS_DIR) $reports
set stage [file rootname [file tail $::env(STAGE_DB)]]

# slack by corner: worst, total and failing ends of setup, then of hold
set summary [open $reports/slack.txt w]
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/paths_max_$corner.txt
  report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/paths_min_$corner.txt
  set figures {}
  foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
    set worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    set total [tcl::mathop::+ 0.0 {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
    lappend figures $slack $total [llength $ends]
  }
  lassign $figures setup setup_total setup_ends hold hold_total hold_ends
  puts $summary [format "%s %.1f %.1f %d %.1f %.1f %d" $corner $setup $setup_total $setup_ends $hold $hold_total $hold_ends]
  puts [format "%s: %s setup %.1f ps (total %.1f ps, %d ends), hold %.1f ps (total %.1f ps, %d ends), %s parasitics" \
    $stage $corner $setup $setup_total $setup_ends $hold $hold_total $hold_ends $::env(STAGE_PARASITICS)]
}
close $summary

# the buses, for the bus plan
source $::env(DESIGN_DIR)/buses.tcl

# limits, also on the nets that case analysis holds, since sign-off checks those too
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
set limits [regexp -all -line {\(VIOLATED\)} [read [set file [open $reports/limits.txt]]][close $file]]
puts "$stage: $limits slew, capacitance and fanout violations (limits.txt)"

# the top's own cells
set block [ord::get_db_block]
set cells 0
set area 0.0
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] * $to_um * $to_um}]
}
puts [format "%s: %d cells, %.1f um2 of standard cells" $stage $cells $area]

source $::env(DESIGN_DIR)/tree_report.tcl
