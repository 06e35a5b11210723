namespace eval spares {
  # two rows of a group, west to east
  variable rows {
    {flop_0 SDFHx1 flop_1 SDFHx1 tie_high TIEHIx1 tie_low TIELOx1}
    {inv_0 INVx1 inv_1 INVx1 nand_0 NAND2x1 nand_1 NAND2x1 nor_0 NOR2x1 nor_1 NOR2x1
     aoi_0 AOI21x1 oai_0 OAI21x1 xor_0 XOR2x1}
  }
  variable flavor ASAP7_75t_L
  # pitch of the points around one centre, and the room kept from macros and other groups
  variable spread 6.0
  variable clearance 4.0

  proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
  }

  proc core {} {
    set box [[ord::get_db_block] getCoreArea]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }

  proc macro_boxes {} {
    variable clearance
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend boxes [list [expr {[microns [$box xMin]] - $clearance}] [expr {[microns [$box yMin]] - $clearance}] \
        [expr {[microns [$box xMax]] + $clearance}] [expr {[microns [$box yMax]] + $clearance}]]
    }
    return $boxes
  }

  proc free {x y taken} {
    variable clearance
    lassign [core] x1 y1 x2 y2
    if {$x < $x1 + $clearance || $x > $x2 - 2 * $clearance || $y < $y1 + 1 || $y > $y2 - 2} {
      return 0
    }
    foreach box [macro_boxes] {
      lassign $box bx1 by1 bx2 by2
      if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
        return 0
      }
    }
    foreach point $taken {
      lassign $point px py
      if {abs($x - $px) < 2 * $clearance && abs($y - $py) < $clearance} {
        return 0
      }
    }
    return 1
  }

  # the mean position of the cells whose names match any pattern
  proc centre {patterns} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set box [$inst getBBox]
          set sum_x [expr {$sum_x + [microns [$box xMin]]}]
          set sum_y [expr {$sum_y + [microns [$box yMin]]}]
          incr count
          break
        }
      }
    }
    if {$count == 0} {
      error "spares: no cell matches $patterns"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }

  # the nearest free points on rings around a centre
  proc around {centre count taken} {
    variable spread
    lassign $centre cx cy
    set points {}
    for {set ring 0} {[llength $points] < $count && $ring < 40} {incr ring} {
      set steps [expr {max(1, 6 * $ring)}]
      for {set step 0} {$step < $steps && [llength $points] < $count} {incr step} {
        set angle [expr {6.283185 * $step / $steps}]
        set x [expr {$cx + $ring * $spread * cos($angle)}]
        set y [expr {$cy + $ring * $spread * sin($angle)}]
        if {[free $x $y [concat $taken $points]]} {
          lappend points [list $x $y]
        }
      }
    }
    if {[llength $points] < $count} {
      error "spares: room for [llength $points] of $count groups around $centre"
    }
    return $points
  }

  # a regular grid over the core, as fine as it must be to find room for every group
  proc grid {count taken} {
    lassign [core] x1 y1 x2 y2
    set pitch [expr {sqrt(($x2 - $x1) * ($y2 - $y1) / $count)}]
    while {$pitch > 2.0} {
      set points {}
      for {set y [expr {$y1 + $pitch / 2}]} {$y < $y2} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$x1 + $pitch / 2}]} {$x < $x2} {set x [expr {$x + $pitch}]} {
          if {[free $x $y $taken]} {
            lappend points [list $x $y]
          }
        }
      }
      if {[llength $points] >= $count} {
        set chosen {}
        for {set index 0} {$index < $count} {incr index} {
          lappend chosen [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
        }
        return $chosen
      }
      set pitch [expr {$pitch * 0.9}]
    }
    error "spares: no grid holds $count groups"
  }

  proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spares: no net on port $name"
    }
    $bterm getNet
  }

  # row segments by their y, and the boxes that a cell must not overlap
  proc obstacles {} {
    variable segments
    variable blocked
    set block [ord::get_db_block]
    set segments [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
    }
    set blocked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # the orientation of the row segment that holds a cell, or "" where it cannot stand
  proc fits {x1 y1 x2 y2} {
    variable segments
    variable blocked
    if {![dict exists $segments $y1]} {
      return ""
    }
    set orient ""
    foreach segment [dict get $segments $y1] {
      lassign $segment low high row_orient
      if {$x1 >= $low && $x2 <= $high} {
        set orient $row_orient
      }
    }
    if {$orient eq ""} {
      return ""
    }
    foreach box $blocked {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
        return ""
      }
    }
    return $orient
  }

  # the legal spot nearest a point along its row, on a site, for both rows of a group
  proc spot {x y} {
    variable rows
    variable flavor
    variable segments
    set block [ord::get_db_block]
    set db [ord::get_db]
    set units [$block getDbUnitsPerMicron]
    set site [expr {round(0.054 * $units)}]
    set row_height [expr {round(0.270 * $units)}]
    set first [lindex [lsort -integer [dict keys $segments]] 0]
    set y [expr {$first + round(($y * $units - $first) / $row_height) * $row_height}]
    set origin [lindex [lindex [dict get $segments $first] 0] 3]
    set x [expr {$origin + round(($x * $units - $origin) / $site) * $site}]
    for {set step 0} {$step < 800} {incr step} {
      set shift [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
      set left [expr {$x + $shift * $site}]
      set places {}
      set row_y $y
      foreach row $rows {
        set cell_x $left
        foreach {cell master_name} $row {
          set width [[$db findMaster ${master_name}_$flavor] getWidth]
          set orient [fits $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $row_height}]]
          if {$orient eq ""} break
          lappend places $cell [list $cell_x $row_y $orient]
          set cell_x [expr {$cell_x + $width}]
        }
        set row_y [expr {$row_y + $row_height}]
      }
      if {[dict size $places] == 13} {
        return $places
      }
    }
    error "spares: no room for a group by [expr {double($x) / $units}] [expr {double($y) / $units}] um"
  }

  proc group {index x y} {
    variable rows
    variable flavor
    variable blocked
    set block [ord::get_db_block]
    set db [ord::get_db]
    set places [spot $x $y]

    set high [odb::dbNet_create $block spare_${index}_high]
    set low [odb::dbNet_create $block spare_${index}_low]
    set made {}
    foreach row $rows {
      foreach {cell master_name} $row {
        set inst [odb::dbInst_create $block [$db findMaster ${master_name}_$flavor] spare_${index}_$cell]
        lassign [dict get $places $cell] cell_x cell_y orient
        $inst setOrient $orient
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        lappend made $inst
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    # inputs held by the group's ties, the flops on clk with their enable on scan_en
    foreach inst $made {
      set master_name [[$inst getMaster] getName]
      switch -glob $master_name {
        TIEHI* { [$inst findITerm H] connect $high }
        TIELO* { [$inst findITerm L] connect $low }
        SDFH* {
          [$inst findITerm CLK] connect [port_net clk]
          [$inst findITerm SE] connect [port_net scan_en]
          [$inst findITerm D] connect $low
        }
        NOR2* - OAI21* {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $high }
          }
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $low }
          }
        }
      }
      # the flops stay free, since a flop kept from change stops the tree builder
      if {![string match SDFH* $master_name]} {
        $inst setDoNotTouch 1
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    return $made
  }

  # Each entry of the plan is {cells PATTERNS COUNT}, groups around the cells that the patterns
  # name, or {grid COUNT}, groups on a regular grid over the rest of the core.
  proc place {plan} {
    set points {}
    foreach entry $plan {
      switch [lindex $entry 0] {
        cells { lappend points {*}[around [centre [lindex $entry 1]] [lindex $entry 2] $points] }
        grid { lappend points {*}[grid [lindex $entry 1] $points] }
        default { error "spares: unknown plan entry $entry" }
      }
    }

    # Each group is placed legally and held (FIRM), away from the cells already placed, which
    # keep their places, so that the pins placed from them do not move and global placement
    # works around the groups.
    obstacles
    set made {}
    set index 0
    foreach point $points {
      lappend made {*}[group $index {*}$point]
      incr index
    }
    global_connect
    foreach point $points {
      puts [format "spares: group at %.1f %.1f um" {*}$point]
    }
    puts "spares: [llength $points] groups, [llength $made] cells"
  }
}
