define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(PATHS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

proc worst {delay corner selection} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner {*}$selection -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [format "%.1f %s %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] \
    [get_full_name [$path endpoint]]]
}

# port groups by the name up to the first underscore
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  if {[regexp {^([a-z]+_)} $name -> prefix]} {
    dict lappend groups "[get_property $port direction] $prefix" $port
  }
}

set out [open $::env(PATHS_OUT) w]
foreach {delay corner} {max slow min fast} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set line [worst $delay $corner [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]]
  if {$line ne ""} {
    puts $out "$check $corner registers $line"
  }
  dict for {group ports} $groups {
    lassign $group direction prefix
    set selection [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
    set line [worst $delay $corner $selection]
    if {$line ne ""} {
      puts $out "$check $corner $direction:$prefix $line"
    }
  }
}
close $out
puts "paths: [dict size $groups] port groups of $::env(PATHS_DB) in $::env(PATHS_OUT)"
