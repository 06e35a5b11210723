proc flat_fail {message} {
  puts "flat: error: $message"
  exit 1
}

# inputs
set spefs [concat [list $::env(FLAT_TOP_SPEF)] [dict values $::env(FLAT_BLOCK_SPEFS)]]
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $spefs] {
  if {![file readable $file]} {
    flat_fail "$file is missing"
  }
}
set reports [file join $::env(FLAT_OUT) $session]
file mkdir $reports
set flat_read {}
foreach file [concat $::env(FLAT_NETLISTS) [lsort -unique $spefs]] {
  lappend flat_read "$file of [clock format [file mtime $file] -format {%Y-%m-%d %H:%M} -gmt 1]"
}

# libraries of the corner, then the netlists linked through the partitions
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# every leaf cell has a timing model, but for the kit's cells that have a layout only
set physical {TAPCELL_* FILLER* DECAP*}
set unlinked {}
set physical_cells 0
foreach inst [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set master [get_property $inst ref_name]
  set layout_only 0
  foreach pattern $physical {
    if {[string match $pattern $master]} {
      set layout_only 1
    }
  }
  if {$layout_only} {
    incr physical_cells
    continue
  }
  dict lappend unlinked $master [get_full_name $inst]
}
if {[dict size $unlinked]} {
  dict for {master insts} $unlinked {
    puts "flat: [llength $insts] instances of $master have no timing model, first [lindex $insts 0]"
  }
  flat_fail "[dict size $unlinked] kinds of cell have no timing model"
}
foreach {instance module} $::env(FLAT_BLOCKS) {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $module} {
    flat_fail "$instance is not linked to the netlist of $module"
  }
}

# Every net with a load has a driver. A port that one level names and the
# other lacks would otherwise drop its paths from the reports unseen.
set undriven {}
foreach net [get_nets -hierarchical *] {
  set drivers 0
  set loads 0
  set pins [$net connected_pin_iterator]
  if {$pins eq ""} continue
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq "" || (![$pin is_leaf] && ![$pin is_top_level_port])} continue
    incr drivers [$pin is_driver]
    incr loads [$pin is_load]
  }
  $pins finish
  if {$loads && !$drivers} {
    lappend undriven [get_full_name $net]
  }
}
if {[llength $undriven]} {
  puts "flat: nets with loads and no driver: [join [lrange $undriven 0 9] {, }]"
  flat_fail "[llength $undriven] nets with loads have no driver"
}

# parasitics of the top, then of each partition copy
if {[catch { read_spef $::env(FLAT_TOP_SPEF) } message]} {
  flat_fail "$::env(FLAT_TOP_SPEF) does not fit the top: $message"
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
  if {[catch { read_spef -path $instance $spef } message]} {
    flat_fail "$spef does not fit $instance: $message"
  }
}

# A driver with no load has no wire and so no parasitics. Any other driver
# that lacks them, wholly or in part, means a SPEF that does not fit its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lacking {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {$section eq "" || [set name [string trim $line]] eq ""} continue
  lappend lacking [list $section $name]
}
set wireless 0
set faults {}
set listing [open $reports/unannotated.txt w]
foreach item $lacking {
  lassign $item section name
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [[sta::top_instance] find_pin $name]
  }
  set loads 0
  set net_name "?"
  if {$driver ni {"" NULL} && [set net [$driver net]] ni {"" NULL}} {
    set net_name [get_full_name $net]
    set pins [$net connected_pin_iterator]
    while {$pins ne "" && [$pins has_next]} {
      set pin [$pins next]
      if {$pin ne "" && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        incr loads
      }
    }
    if {$pins ne ""} {
      $pins finish
    }
  }
  puts $listing "$section $name net $net_name loads $loads"
  if {$loads == 0 && $section eq "unannotated"} {
    incr wireless
  } else {
    lappend faults "$net_name ($section, driven by $name, $loads loads)"
  }
}
close $listing
set flat_nets_lacking [llength $lacking]
puts "flat: $flat_nets_lacking nets lack parasitics, $wireless of them without loads and so without wires"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "flat: no parasitics on $fault"
  }
  flat_fail "[llength $faults] nets with loads lack parasitics (unannotated.txt)"
}
