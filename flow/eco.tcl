# ECO on the routed design: repair what extraction shows, reroute the changes

set_thread_count $::env(ROUTE_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports

# Libraries, design, modes and corners
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_TYPICAL) $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/5_2_route.odb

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

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_extraction_rules_file -flow $rules
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(BACK_DONT_USE)
source flow/test_net_slew.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Port buffers
# Each signal port gets a buffer of its own at placement. Setup repair in the
# clock-tree and global-route stages may take one out where a path gets
# faster without it (rb_valid's in final-11), so each port that switches and
# is left without one gets a new buffer beside its pin, and the port buffers
# are kept as they are through the repair below. Ports that case analysis
# holds (scan_en, test_mode) need none.
proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

set port_buffer_cell BUFx3_ASAP7_75t_SL
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set port_buffers {}
set unbuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getITerms]]} continue
  set first [lindex [$net getITerms] 0]
  set value [sta::pin_sim_logic_value [sta::find_pin "[[$first getInst] getName]/[[$first getMTerm] getName]"]]
  if {$value in {0 1}} continue
  set cells [lmap iterm [$net getITerms] { $iterm getInst }]
  if {[llength [lsearch -all -inline -not [lmap inst $cells { is_buffer $inst }] 1]]} {
    lappend unbuffered $bterm
  } else {
    lappend port_buffers {*}[lmap inst $cells { $inst getName }]
  }
}
if {[llength $unbuffered]} {
  global_route -start_incremental
  foreach bterm $unbuffered {
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($units)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($units)}]
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [[$bterm getNet] getName] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    } else {
      set buffer [insert_buffer -buffer_cell $port_buffer_cell -load_pins [list [$bterm getName]] \
        -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    }
    puts "port [$bterm getName] had no buffer: [get_full_name $buffer] put in at $x $y"
    lappend port_buffers [get_full_name $buffer]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] port buffers kept, [llength $unbuffered] of them new"

# Rounds of repair on extracted wires
# A round edits the cells inside an incremental global route, so that only
# the nets that the edits touch are routed again in detail.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  extract_parasitics -ext_model_file $rules -for_timing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set test_over [llength [lindex [test_net_slews] 5]]
  puts [format "ECO round %d: worst setup slack %.1f ps, worst hold slack %.1f ps, %d test net pins over the slew limit" \
    $round $setup $hold $test_over]
  if {$setup >= 0 && $hold >= 0 && !$test_over} break

  global_route -start_incremental
  if {$setup < 0 || $hold < 0} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
  }
  if {$test_over} { repair_test_nets $::env(TEST_NET_SLEW_MARGIN) }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
}

foreach hook [glob -nocomplain tools/hooks/eco_routed.tcl] { source $hook }

# Extraction can drop the router's patches, so markers are looked for once
# more, and the route mends any before the database is saved.
drt::check_drc -output_file $reports/5_3_eco_drc.rpt
set drc [open $reports/5_3_eco_drc.rpt]
set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
close $drc
if {$markers > 0} {
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
}
write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def

extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay max -group_path_count 5 > $reports/5_3_eco_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/5_3_eco_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

# The database is written before extraction, so it goes again when the check
# fails, and make then runs the stage anew.
check_test_net_slew eco [list $build/5_3_eco.odb $build/5_3_eco.def]
