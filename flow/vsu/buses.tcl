# the buses, each from its partition pins
proc vsu_worst {from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return "untimed"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

set loops {}
foreach index {0 1 2 3} {
  lappend loops [list "hd_ to gnt_, slice $index" \
    [get_pins u_slice_$index/hd_*] [get_pins u_slice_$index/gnt_*]]
  lappend loops [list "bc_ to slice $index" [get_pins u_splitter/bc_*] [get_pins u_slice_$index/bc_*]]
  lappend loops [list "dr_ from slice $index" [get_pins u_slice_$index/dr_*] [all_registers -data_pins]]
}
lappend loops [list "fb_ to the slices" [get_pins u_splitter/fb_*] [get_pins u_slice_*/fb_*]]
lappend loops [list "cp_ to c1" [get_pins u_splitter/cp_*] [all_registers -data_pins]]
lappend loops [list "flt_ to the splitter" [all_registers -clock_pins] [get_pins u_splitter/flt_*]]
lappend loops [list "cr_ to the splitter" [get_pins u_slice_*/cr_*] [get_pins u_splitter/cr_*]]

set out [open $reports/buses.txt w]
foreach loop $loops {
  lassign $loop name from to
  set slack [vsu_worst $from $to]
  puts $out [format "%-24s %s" $name $slack]
  puts [format "vsu timing: %-24s slack %s ps" $name $slack]
}
close $out
