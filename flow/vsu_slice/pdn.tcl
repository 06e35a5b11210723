add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, and wide M5 straps that are the supply pins. The top feeds them where its
# M8 pairs cross, and its drop analysis loads the slice on them along its centre line, so the
# pairs stand 5.4 um apart to share that load.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 1.08 -pitch 5.4 -offset 2.7 -snap_to_grid

# Register-file straps. A file's supply bars on M4 span its 8.36 um width, which the regular
# pairs, 5.4 um apart, cross once or twice. Pairs of the same shape half-way between them
# therefore cross each file. pdn_trim.tcl then shortens them to the file and the rows beside it,
# where they meet the rails, and they are pins wherever the top's M8 pairs cross them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_ux [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set file_pitch 2.7
set pairs {}
set ::file_strap_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set file_lx [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set file_ux [expr {[[$inst getBBox] xMax] / double($dbu)}]
  for {set step 0} {2.7 + $step * $file_pitch < $core_ux - $core_lx} {incr step} {
    set ground [expr {$core_lx + 2.7 + $step * $file_pitch}]
    set power [expr {$ground + 1.488}]
    if {$step % 2 == 0 || $power < $file_lx || $ground > $file_ux || $power + 0.204 > $core_ux} {
      continue
    }
    if {$step ni $pairs} {
      lappend pairs $step
      lappend ::file_strap_centres [list $ground [expr {$ground + 1.488}] $inst]
      add_pdn_stripe -grid core -layer M5 -width 0.408 -spacing 1.08 -pitch 10.8 \
        -offset [expr {2.7 + $step * $file_pitch}] -number_of_straps 1 -snap_to_grid
    }
  }
}
puts "pdn: register-file strap pairs at steps $pairs of $file_pitch um"

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# macro supply pins on M4 reach the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros -layers {M4 M5}
