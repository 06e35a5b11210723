set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# die grid: rails and M5 straps where the top's cells stand, M8 pairs and
# M9 over everything
set m8_pitch $::env(VSU_M8_PITCH)
set m8_width $::env(VSU_M8_WIDTH)
set m8_spacing $::env(VSU_M8_SPACING)
set m8_offset $::env(VSU_M8_OFFSET)
set m9_pitch $::env(VSU_PAD_PITCH)
set m9_width $::env(VSU_M9_WIDTH)
set m9_gap $::env(VSU_M9_GAP)
set m9_count $::env(VSU_M9_BUNDLE)
set via_rows $::env(VSU_VIA_ROWS)

define_pdn_grid -name top -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset -starts_with POWER

# M9 may be at most 2 um wide, so each pad footprint lands on a bundle of straps of its net,
# VDD under the pads at odd multiples of half the pad pitch and VSS under the even ones. The
# grid builder drops every other strap of a bundle whose straps stand less than 4 um apart.
set bundle [expr {$m9_count * $m9_width + ($m9_count - 1) * $m9_gap}]
for {set strap 0} {$strap < $m9_count} {incr strap} {
  set shift [expr {$strap * ($m9_width + $m9_gap) - $bundle / 2 + $m9_width / 2}]
  add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -nets VDD \
    -offset [expr {$m9_pitch / 2 + $shift}]
  add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -nets VSS \
    -offset [expr {$m9_pitch + $shift}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# A stack from M5 to M8 leaves pads on M6 as tall as its cut array, and M6 may be at most
# 640 nm across its direction, so the arrays keep to seven rows (522 nm).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $via_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: the slices' M5 pins and the splitter's M6 pins, found by the
# layer of their supply pins
set by_layer [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set top_layer ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "POWER"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set top_layer [[$box getTechLayer] getName]
      }
    }
  }
  dict lappend by_layer $top_layer [$inst getName]
}

if {[dict exists $by_layer M5]} {
  define_pdn_grid -name slices -voltage_domains {CORE} -macro \
    -instances [dict get $by_layer M5] -halo {0 0 0 0}
  add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch 0.078 -max_rows $via_rows
}

# M6 straps of the splitter run parallel to M8, so M7 straps over it join them. At 5.4 um they
# feed the splitter at twice the points of release 1.2, whose drop at the grade's power was 0.98%.
if {[dict exists $by_layer M6]} {
  define_pdn_grid -name splitter -voltage_domains {CORE} -macro \
    -instances [dict get $by_layer M6] -halo {0 0 0 0}
  add_pdn_stripe -grid splitter -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
  add_pdn_connect -grid splitter -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid splitter -layers {M7 M8} -cut_pitch 0.078
}

foreach layer [dict keys $by_layer] {
  if {$layer ni {M5 M6}} {
    error "vsu grid: partitions [dict get $by_layer $layer] have supply pins on $layer"
  }
}
