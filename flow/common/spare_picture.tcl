set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $lefs/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Selection and highlighting work in the window only, so this runs in the window, offscreen.
select -type Inst -name spare_* -highlight 0
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]
save_image -width 1600 -area $area \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE_OUT)
exit
