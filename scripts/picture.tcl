# Picture of a placed or routed layout, from its DEF
# usage: openroad -exit scripts/picture.tcl  (env PICTURE_DEF, PICTURE_PNG)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(PICTURE_DEF)

# The via stacks and the M1 to M2 rails would hide the cells and wires
set options {}
foreach layer {M1 M2 V1 V2 V3 V4 V5 V6 V7 V8 M8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.4 {*}$options $::env(PICTURE_PNG)
