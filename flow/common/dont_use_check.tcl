# no cell of the list may be left after the repair
set barred {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      dict incr barred $master
      break
    }
  }
}
if {[dict size $barred]} {
  set most [lrange [lsort -stride 2 -index 1 -integer -decreasing $barred] 0 9]
  error "dont use: [tcl::mathop::+ {*}[dict values $barred]] cells of the list are placed, most of them $most"
}
puts "dont use: no cell of the list is placed"
