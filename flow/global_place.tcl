# Global placement

source flow/libraries.tcl
read_db $build/2_4_scan_swap.odb
read_sdc constraints/pag_func.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# The cells take about a third of the free core. A density of 0.6 keeps units
# together and leaves the pin channels room for the hold cells in front of
# every macro input.
global_placement -timing_driven -routability_driven -density 0.6

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
