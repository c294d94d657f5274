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

# The nets that scan_en and test_mode hold constant get buffer trees of
# their own, after the sizing for area in repair_timing.
source flow/test_net_slew.tcl
repair_test_nets $::env(TEST_NET_SLEW_MARGIN)

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
check_test_net_slew place

write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog $build/3_place.v
