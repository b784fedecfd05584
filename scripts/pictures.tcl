set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(PICTURE_STAGE)
set build $::env(PNR_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_32x46.lef
read_lef $platform/lef/fakeram7_64x21.lef
read_def $build/$stage.def

# supply wires hide the cells, so one picture shows them and one leaves them out
set resolution 0.1
if { [info exists ::env(PICTURE_RESOLUTION)] } {
  set resolution $::env(PICTURE_RESOLUTION)
}
set cells_picture $build/${stage}_cells.png
if { [info exists ::env(PICTURE_OUT)] } {
  set cells_picture $::env(PICTURE_OUT)
} else {
  save_image -resolution $resolution $build/$stage.png
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $cells_picture
