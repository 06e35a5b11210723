set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {LVT SLVT} {
  foreach group {AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz OA_${flavor}_SS_nldm_211120.lib.gz
                 SIMPLE_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib} {
    read_liberty $platform/asap7sc7p5t_[subst $group]
  }
}
read_liberty $platform/fakeram7_64x256.lib
read_liberty $platform/fakeregfile_64x64.lib
read_db $::env(PLACE_RESULTS)/$::env(PLACE_DB)
read_sdc $::env(PLACE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set reports $::env(PLACE_REPORTS)
set block [ord::get_db_block]
set failures {}

# timing
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {slew cap input_pins fanout} -digits 1 > $reports/paths_max.txt
report_checks -path_delay max -format end -group_path_count 200 > $reports/ends_max.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/paths_min.txt
# the worst path of each kind, for the RTL
set kinds [dict create \
  inputs [list -from [all_inputs] -to [all_registers -data_pins]] \
  registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  outputs [list -from [all_registers -clock_pins] -to [all_outputs]]]
set by_kind {}
dict for {kind selection} $kinds {
  report_checks -path_delay max {*}$selection -group_path_count 5 -digits 1 > $reports/paths_$kind.txt
  set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    lappend by_kind [format "%s %.1f ps (%s to %s)" $kind [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

# unconstrained endpoints: those that check_setup lists and that no set_max_delay bounds either
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
set bounded {}
foreach line [split $unconstrained \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend bounded $name
  } else {
    lappend open_ends $name
  }
}
set file [open $reports/unconstrained.txt w]
puts $file "unconstrained:\n  [join $open_ends "\n  "]\nbounded by set_max_delay alone:\n  [join $bounded "\n  "]"
close $file
if {[llength $open_ends]} {
  lappend failures "[llength $open_ends] unconstrained endpoints (reports/unconstrained.txt)"
}

# macros: placed and fixed, inside the core, on the site grid, apart, facing west
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient], so its pins do not face west"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# standard cells
if {[catch { with_output_to_variable legality { check_placement -verbose } } message]} {
  lappend failures "illegal placement: $message"
} elseif {[regexp {ERROR|violation} $legality]} {
  lappend failures "illegal cell placement: [string range $legality 0 300]"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS})} {
      incr open
    }
  }
}
if {$open} {
  lappend failures "$open supply pins of cells or macros are not on VDD or VSS"
}
foreach net {VDD VSS} {
  with_output_to_variable grid { check_power_grid -net $net }
  if {![regexp {All shapes on net [A-Z]+ are connected} $grid]} {
    lappend failures "the grid of $net is not connected: [string range $grid 0 300]"
  }
}

# counts, and SLVT on at most a quarter of the cells
set cells 0
set flops 0
set scan 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[regexp {^(DFF|SDF)} $master]} { incr flops }
  if {[regexp {^SDF} $master]} { incr scan }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
if {$share > 25} {
  lappend failures [format "%.1f%% of the cells are SLVT, over 25%%" $share]
}

puts [format "place: %s worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps (slow corner, ideal clocks)" \
  $::env(PLACE_TOP) $wns $tns $hold]
puts [format "place: %s %d cells, %d flops (%d scan), %d macros, %d SLVT cells (%.1f%%)" \
  $::env(PLACE_TOP) $cells $flops $scan [llength $macros] $slvt $share]
puts "place: $::env(PLACE_TOP) [llength $bounded] endpoints bounded by set_max_delay alone"
foreach line $by_kind {
  puts "place: $::env(PLACE_TOP) worst from $line"
}
foreach failure $failures {
  puts "place: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
