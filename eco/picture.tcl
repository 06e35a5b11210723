set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $lefs/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# the spares taken into service, and the new nets with the taken flop's output, over the part
# of the die that the change reaches
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set taken [open $::env(PICTURE_TAKEN)]
set xs {}
set ys {}
foreach name [split [string trim [read $taken]] "\n"] {
  select -type Inst -name $name -highlight 0
  lassign [[$block findInst $name] getLocation] x y
  lappend xs [expr {double($x) / $units}]
  lappend ys [expr {double($y) / $units}]
  if {[[$block findInst $name] findITerm QN] ne "NULL"} {
    select -type Net -name [[[[$block findInst $name] findITerm QN] getNet] getName] -highlight 1
  }
}
close $taken
select -type Net -name eco_* -highlight 1

set margin 8
set area [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
save_image -width 1200 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_OUT)
exit
