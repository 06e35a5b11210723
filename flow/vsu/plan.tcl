proc vsu_snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc vsu_master_size {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vsu floorplan: no instance $name"
  }
  set master [$inst getMaster]
  set units [$block getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]
}

# partitions stand on a 0.432 um grid in x (sites, M1 and M5 tracks) and a
# 0.192 um grid in y (M4 and M6 tracks), so their pins meet the top's tracks
proc vsu_plan {} {
  set block [ord::get_db_block]
  set margin $::env(VSU_MARGIN)
  set channel $::env(VSU_CHANNEL)
  set east $::env(VSU_EAST)
  set row 0.270
  set site 0.054

  lassign [vsu_master_size $block u_splitter] splitter_width splitter_height
  lassign [vsu_master_size $block u_slice_0] slice_width slice_height
  set height [expr {max($splitter_height, $slice_height)}]
  set bottom [vsu_snap $margin 0.192]

  dict set plan margin $margin
  dict set plan halo $::env(VSU_HALO)
  dict set plan channel $channel
  dict set plan bottom $bottom
  dict set plan top [expr {$bottom + $height}]
  dict set plan partition_height $height

  set x [vsu_snap $margin 0.432]
  dict set plan u_splitter [list $x $bottom $splitter_width $splitter_height]
  set x [expr {$x + $splitter_width}]
  for {set index 0} {$index < 4} {incr index} {
    set slice_x [vsu_snap [expr {$x + $channel}] 0.432]
    dict set plan c$index [list $x $slice_x]
    dict set plan u_slice_$index [list $slice_x $bottom $slice_width $slice_height]
    set x [expr {$slice_x + $slice_width}]
  }

  set rows [expr {int(ceil(($bottom + $height + $margin) / $row))}]
  set sites [expr {int(ceil(($x + $east) / $site))}]
  set die_width [expr {$sites * $site}]
  set die_height [expr {$rows * $row}]
  dict set plan east [list $x $die_width]
  dict set plan width $die_width
  dict set plan height $die_height
  return $plan
}

proc vsu_areas {plan} {
  set height [dict get $plan height]
  set width [dict get $plan width]
  set bottom [dict get $plan bottom]
  lassign [dict get $plan c2] low high
  set middle [expr {($low + $high) / 2}]
  set areas [dict create]
  for {set index 0} {$index < 4} {incr index} {
    lassign [dict get $plan c$index] low high
    dict set areas channel_$index [list $low 0 $high $height]
  }
  lassign [dict get $plan east] low high
  dict set areas east [list $low 0 $high $height]
  dict set areas south_ring [list [lindex [dict get $plan u_slice_3] 0] 0 $width $bottom]
  dict set areas south_reset [list [expr {$middle - 20}] 0 [expr {$middle + 20}] $bottom]

  # the end records and report pipeline sit above c2, by the flt_ pins,
  # since c2 itself is full with the grant loop and the drain station
  set north [expr {[dict get $plan top] + [dict get $plan halo]}]
  dict set areas north_report [list [expr {$middle - 80}] $north [expr {$middle + 80}] [expr {$height - 0.270}]]
  return $areas
}

proc vsu_stations {} {
  return {
    u_drain_0 channel_0
    u_drain_1 channel_1
    u_drain_2 channel_2
    u_drain_3 channel_3
    u_cp_station channel_1
    u_arbiter channel_2
    u_report north_report
    u_l2 east
    u_ring south_ring
    u_ring_reset_sync south_ring
    u_reset_sync south_reset
  }
}

proc vsu_write_plan {plan path} {
  set out [open $path w]
  dict for {key value} $plan {
    puts $out "$key $value"
  }
  close $out
}

proc vsu_read_plan {path} {
  set source [open $path]
  set plan [dict create]
  foreach line [split [read $source] \n] {
    if {[llength $line]} {
      dict set plan [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $source
  foreach key [dict keys $plan] {
    if {[llength [dict get $plan $key]] == 1} {
      dict set plan $key [lindex [dict get $plan $key] 0]
    }
  }
  return $plan
}
