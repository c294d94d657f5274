# Drivers and loads at the block edge

set port_driver BUFx4_ASAP7_75t_R

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

set_load 4 [all_outputs]
set_load 8 [get_ports {ch*_*}]
