# Opens, dead ends and loops in the routed wires, by metal alone
set ::wiring_faults [check_wiring -verbose]
