set block [ord::get_db_block]
set to_dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $to_dbu}]
set core_ly [expr {double([$core yMin]) / $to_dbu}]
set core_ux [expr {double([$core xMax]) / $to_dbu}]
set core_uy [expr {double([$core yMax]) / $to_dbu}]
set site 0.054
set row 0.270
set channel 10.8
# rows and M4 tracks meet every 2.16 um
set grid 2.16

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc put_macro {inst x y to_dbu} {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $to_dbu)}] [expr {round($y * $to_dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

set rams [macros_of $block fakeram7_64x256]
set files [macros_of $block fakeregfile_64x64]
if {[llength $rams] != 2 || [llength $files] != 2} {
  error "the slice needs two fakeram7_64x256 and two fakeregfile_64x64, found [llength $rams] and [llength $files]"
}

# data macros, stacked against the east and north edges, so that no pocket
# of logic is left north of them
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $to_dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $to_dbu}]
set ram_x [expr {$core_lx + floor(($core_ux - $ram_width - $core_lx) / $site) * $site}]
set upper_y [expr {floor(($core_uy - $ram_height) / $grid) * $grid}]
set lower_y [expr {$upper_y - ceil($ram_height / $grid) * $grid}]
put_macro [lindex $rams 0] $ram_x $lower_y $to_dbu
put_macro [lindex $rams 1] $ram_x $upper_y $to_dbu

# The byte-enable file stands in the south-east corner under the data
# macros, facing the open area west of it, and the metadata file against the
# north edge, a channel west of the data macros' pins.
set file_master [[lindex $files 0] getMaster]
set file_width [expr {double([$file_master getWidth]) / $to_dbu}]
set file_height [expr {double([$file_master getHeight]) / $to_dbu}]
set south_x [expr {$core_lx + floor(($core_ux - $file_width - $core_lx) / $site) * $site}]
set south_y [expr {ceil($core_ly / $grid) * $grid}]
if {$south_y + $file_height + 2 * $grid > $lower_y} {
  error [format "macros: the byte-enable file does not fit under the data macros, %.2f um left" [expr {$lower_y - $south_y}]]
}
set north_x [expr {$core_lx + floor(($ram_x - $channel - $file_width - $core_lx) / $site) * $site}]
if {$north_x - $core_lx < $channel} {
  error [format "macros: the core is too narrow, the metadata file leaves %.2f um in front of its pins" [expr {$north_x - $core_lx}]]
}
set north_y [expr {floor(($core_uy - $file_height) / $grid) * $grid}]
put_macro [lindex $files 0] $south_x $south_y $to_dbu
put_macro [lindex $files 1] $north_x $north_y $to_dbu
