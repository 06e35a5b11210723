source $::env(DESIGN_DIR)/plan.tcl

set plan [vsu_plan]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc vsu_dbu {value} {
  upvar units units
  expr {round($value * $units)}
}

# partitions
foreach name {u_splitter u_slice_0 u_slice_1 u_slice_2 u_slice_3} {
  lassign [dict get $plan $name] x y
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus LOCKED
}

# keep-outs over every partition and its pin face
set halo $::env(VSU_HALO)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [vsu_dbu $halo]}] [expr {[$box yMin] - [vsu_dbu $halo]}] \
    [expr {[$box xMax] + [vsu_dbu $halo]}] [expr {[$box yMax] + [vsu_dbu $halo]}]
}

# station regions
set areas [vsu_areas $plan]
set stations [vsu_stations]
set groups [dict create]
dict for {area box} $areas {
  set region [odb::dbRegion_create $block $area]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [vsu_dbu $x1] [vsu_dbu $y1] [vsu_dbu $x2] [vsu_dbu $y2]
  dict set groups $area [odb::dbGroup_create $region $area]
}

# registers keep their station's name, and the logic between them joins the
# station that most of its neighbours belong to
set members [dict create]
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^(u_[a-z0-9_]+?)[./]} [$inst getName] -> owner] && [dict exists $stations $owner]} {
    [dict get $groups [dict get $stations $owner]] addInst $inst
    dict incr members $owner
  } else {
    lappend free $inst
  }
}
dict for {owner area} $stations {
  if {![dict exists $members $owner]} {
    error "vsu floorplan: station $owner has no registers"
  }
}

for {set pass 0} {$pass < 8 && [llength $free]} {incr pass} {
  set joins {}
  set left {}
  foreach inst $free {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isClocked] || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set neighbours [$net getITerms]
      if {[llength $neighbours] > 32} {
        continue
      }
      foreach other $neighbours {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes [$group getName]
        }
      }
    }
    if {[dict size $votes]} {
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      lappend joins $inst $best
    } else {
      lappend left $inst
    }
  }
  foreach {inst area} $joins {
    [dict get $groups $area] addInst $inst
  }
  set free $left
}

foreach group [dict values $groups] {
  puts [format "vsu floorplan: %-12s %6d cells" [$group getName] [llength [$group getInsts]]]
}
puts [format "vsu floorplan: %-12s %6d cells" free [llength $free]]

vsu_write_plan $plan $::env(RESULTS_DIR)/vsu_floorplan.txt
source $::env(DESIGN_DIR)/pins.tcl
