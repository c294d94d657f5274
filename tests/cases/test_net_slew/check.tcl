# Test-net slew check on the weak case, at the slow corner
foreach lib [lsearch -all -inline $::env(LIBS_SLOW) *_RVT_*] {
  read_liberty $lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/test_net_slew/pag_weak.v
link_design pag
read_sdc tests/cases/test_net_slew/pag.sdc
source flow/test_net_slew.tcl
check_test_net_slew case
