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

source $platform/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_TOP)_$::env(VIEW_CORNER) \
  $::env(VIEW_OUT)/$::env(VIEW_TOP)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$::env(VIEW_TOP).lef
}
