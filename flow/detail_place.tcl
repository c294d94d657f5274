# Placement repair and detailed placement

source flow/libraries.tcl
read_db $build/3_2_scan_stitch.odb
read_sdc constraints/pag_func.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# Every signal port gets a buffer of its own next to its pin, so that the
# block's ports see one known cell and the wire to the pin stays short. The
# clock port already drives the tree's root buffer.
buffer_ports -inputs -outputs

# Scan enable and the other wide nets get their buffer trees here. Scan enable
# is held by case analysis in this mode, so its port is buffered explicitly.
repair_design -case_ports
repair_timing -setup

# The trees of scan_en and test_mode carry a constant in every mode, so no
# later repair times them, and sizing for area shrank their cells to the
# smallest allowed: in run final-5 a delay cell drove test_mode to the clock
# gates with 523 ps of slew at SS, against the 320 ps limit. Their cells keep
# the sizes that repair_design gave them here.
proc constant_tree {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[constant_tree [$output getNet]]
      }
    }
  }
  return $cells
}
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set cells [constant_tree [[$block findBTerm $port] getNet]]
  foreach inst $cells { $inst setDoNotTouch 1 }
  puts "kept [llength $cells] cells of the $port tree from resizing"
}

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
