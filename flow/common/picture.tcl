set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach flavor {L SL} {
  read_lef $lefs/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lefs/fakeram7_64x256.lef
read_lef $lefs/fakeregfile_64x64.lef
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE_FILE)
