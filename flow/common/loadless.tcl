source [file join [file dirname [info script]] scan.tcl]

# Timing-driven global placement buffers scan nets, and once the second stitch has taken the
# scan inputs off them, some of its buffers and some inverters of synthesis drive nothing. Each
# pass removes the buffers and inverters without a load, since removing one can leave its own
# driver without one. The spares, the buffers of ports and the cells on clock nets stay.
set block [ord::get_db_block]
set removed {}

while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![scan::is_through $inst] || [$inst isDoNotTouch] || [regexp {^spare_\d+_} [$inst getName]]} continue
    set input [scan::single_input $inst]
    if {$input eq "" || [$input getNet] eq "NULL"} continue
    set in_net [$input getNet]
    if {[llength [$in_net getBTerms]] || [$in_net getSigType] eq "CLOCK"} continue

    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other getIoType] in {INPUT INOUT}} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break

  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
}

foreach line $removed {
  puts "loadless: removed [lindex $line 0] ([lindex $line 1])"
}
puts "loadless: [llength $removed] buffers and inverters without a load removed"
