source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set keep [scan::reset_synchronizers $block $scan_reset_ports]
foreach inst $keep {
  puts "scan: [$inst getName] stays off the chains"
}
set keep_names [lmap inst $keep { $inst getName }]

set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} continue
  if {$name in $keep_names} continue
  set master [$db findMaster SDFHx${drive}_$flavor]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, [llength $keep] left as they were"

# Every swapped flop is a new instance, which drops the exceptions that name
# registers (the ring node's held access and read data), so the constraints
# that the floorplan read are read again. At 1250 ps the clocks' own
# relation equalled those bounds and hid the loss; at 1111 ps it is 1 ps.
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
