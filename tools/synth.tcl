# gatesyn tools/synth.tcl -top TOP -sdc SDC -out DIR -netlist FILE [-threads N] [-keep MODULES] [-include DIR]
#   [-box_libs FILES] [-box_lefs FILES] -- SOURCES
# The boxes are hardened partitions, read from their Liberty and LEF views rather than their RTL.
set options [dict create -threads 1 -keep {} -include {} -box_libs {} -box_lefs {}]
while {[llength $argv] && [lindex $argv 0] ne "--"} {
  set argv [lassign $argv name value]
  dict set options $name $value
}
set sources [lrange $argv 1 end]
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out

set platform $::env(FLOW_HOME)/platforms/asap7
set libs {}
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_$group
}
# the macros come last, since the first library sets the units
lappend libs $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_64x64.lib
lappend libs {*}[dict get $options -box_libs]

# only flops with a scan twin (DFFHQN to SDFH), and the one clock gate of the wrappers
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* ASYNC_DFF* DHLx* DLLx* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
read_liberty -dont_use $dont_use {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lef [dict get $options -box_lefs] {
  read_lef $lef
}
set_thread_count [dict get $options -threads]

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L
set_design_rules -same_polarity -keep_tap_names

# registers pair by name with the text, for the equivalence and rtl checks
set_register_policy keep
set_keep_registers

foreach module [dict get $options -keep] {
  set_keep_hierarchy -in_place $module
}

set read_args [list -top $top]
foreach dir [dict get $options -include] {
  lappend read_args -include $dir
}
read_rtl {*}$read_args {*}$sources

# every clock gate of the wrappers stays, also one whose enable is always on
set gates [get_cells -hierarchical -quiet -filter "ref_name == ICGx1_ASAP7_75t_L"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist [dict get $options -netlist]
