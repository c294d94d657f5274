# Drivers and loads at the block edge

set port_driver BUFx4_ASAP7_75t_R

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

set_load 4 [all_outputs]
set_load 8 [get_ports {ch*_*}]

# Earliest change of an input after the clock edge, in ps. The chip drives
# every input from a flop, whose clock-to-output at FF is at least 24.8 ps in
# the kit (SLVT DFFHQNx1), and balances its clock to the block's mean arrival
# (Integration notes, timing at the ports).
set input_hold_min 20
