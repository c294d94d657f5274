# Routing: global route and repair (ROUTE_STEP=global), then detailed route (ROUTE_STEP=detail)

set build $::env(FLOW_BUILD)
set reports $build/reports
set step $::env(ROUTE_STEP)

# Libraries, design, modes and corners
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_TYPICAL) $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$step eq "global"} {
  read_db $build/4_cts.odb
} else {
  read_db $build/5_1_grt.odb
}

set ::clock_tree_built 1
set modes {func shift mbist}
foreach mode $modes {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
foreach mode $modes {
  foreach corner {slow typical fast} {
    define_scene ${mode}_$corner -mode $mode \
      -liberty [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)]
  }
}
set_mode func

set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(BACK_DONT_USE)
source flow/test_net_slew.tcl

# Signals stay on M1 to M7, since M8 and M9 carry the supply.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$step eq "global"} {
  set_thread_count $::env(BACK_THREADS)
  global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

  # Repair on the global routes
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use $::env(HOLD_CELLS)
  repair_test_nets $::env(TEST_NET_SLEW_MARGIN)
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repaired.rpt
  check_placement

  # Antenna rules, where the technology has any
  set antennas [check_antennas -report_file $reports/5_1_antenna.rpt]
  puts "antenna violations after global route: $antennas"

  # Judgement before detailed routing: gcell edges used past their capacity,
  # and the worst slack of each scene on the global routes
  set overflow 0
  set congestion [open $reports/5_1_congestion_repaired.rpt]
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $congestion]] {
    if {$usage > $capacity} { incr overflow [expr {$usage - $capacity}] }
  }
  close $congestion
  puts "global route overflow: $overflow tracks"

  estimate_parasitics -global_routing
  foreach mode $modes {
    foreach corner {slow typical fast} {
      set scene ${mode}_$corner
      puts [format "%-14s setup %7.1f ps  hold %7.1f ps" $scene \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
  }
  report_checks -path_delay max -group_path_count 5 > $reports/5_1_grt_timing.rpt
  report_checks -path_delay min -group_path_count 5 >> $reports/5_1_grt_timing.rpt
  report_tns
  report_design_area
  check_test_net_slew grt
  write_db $build/5_1_grt.odb
  write_def $build/5_1_grt.def
  exit
}

# Detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "antenna violations after detailed route: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/5_2_antenna.rpt
}

# Markers that the route leaves are worked on once more from where it stopped.
proc router_markers {file} {
  drt::check_drc -output_file $file
  set report [open $file]
  set count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
  close $report
  return $count
}
set markers [router_markers $reports/5_2_route_drc.rpt]
if {$markers > 0} {
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
  set markers [router_markers $reports/5_2_route_drc.rpt]
}
puts "router markers left: $markers"
report_design_area
write_db $build/5_2_route.odb
write_def $build/5_2_route.def
