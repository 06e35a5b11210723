set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# a cell without its library would drop every arc through it from the view
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && ![llength [get_lib_cells -quiet */$master]]} {
    lappend missing $master
  }
}
if {[llength $missing]} {
  error "views: no library for [llength [lsort -unique $missing]] masters, such as [lindex $missing 0]"
}

# the view's arcs must not hold the slow library's port driver, so the SDC
# is read without set_driving_cell
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set sdc $::env(VIEW_OUT)/$::env(VIEW_TOP)_$::env(VIEW_CORNER).sdc
set out [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $out $line
  }
}
close $out
read_sdc $sdc

# A routed partition is timed on its extracted wires with its own clock tree,
# so that the arcs count from the clock pin through the tree. A placed one
# has no tree yet and keeps ideal clocks.
source $platform/setRC.tcl
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(VIEW_TOP)_$::env(VIEW_CORNER) \
  $::env(VIEW_OUT)/$::env(VIEW_TOP)_$::env(VIEW_CORNER).lib

# the tree's mean latency at this corner
if {$::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  puts [format "views: %s %s clk mean latency %.1f ps" $::env(VIEW_TOP) $::env(VIEW_CORNER) \
    [mean_clock_arrival clk]]
}
