# Picture of the placed layout, for openroad with QT_QPA_PLATFORM=offscreen

set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $build/3_place.def

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution 0.25 $build/reports/place.png
