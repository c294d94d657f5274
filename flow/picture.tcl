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

# Cells, macros, the keep-out and the M8/M9 grid; the rails and the via
# stacks would hide the cells
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $build/reports/place.png
