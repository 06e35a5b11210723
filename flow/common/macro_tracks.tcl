# The router reaches a macro pin only on a track of its layer, so a macro whose pins lie between
# the tracks stops global route at its pin access, after the tree is built. This stops the flow
# before the tree instead. On M4 (0.048 um pitch) and the rows (0.27 um) a macro's origin is on
# both grids every 2.16 um.
set block [ord::get_db_block]
set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
set off_track {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set shape [lindex [$mpin getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set tracks [$block findTrackGrid [$shape getTechLayer]]
    set box [$iterm getBBox]
    if {[[$shape getTechLayer] getDirection] eq "HORIZONTAL"} {
      lassign [$tracks getGridPatternY 0] origin count pitch
      set at [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$tracks getGridPatternX 0] origin count pitch
      set at [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set off [expr {($at - $origin) % $pitch}]
    if {$off} {
      lappend off_track [format "%s (%s %s %.3f um off the %s tracks)" [$inst getName] \
        [[$inst getMaster] getName] [[$iterm getMTerm] getName] [expr {$off * $to_um}] $layer]
    }
    break
  }
}
if {[llength $off_track]} {
  error "macro tracks: pins off their tracks, which the router cannot reach: [join $off_track {, }]"
}
puts "macro tracks: every macro's pins are on their tracks"
