# Clock tree, then setup and hold repair on the propagated clocks

set_thread_count $::env(BACK_THREADS)
set build $::env(FLOW_BUILD)

# Libraries, design, modes and corners
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_TYPICAL) $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/$::env(PLACED_STAGE).odb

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

# The platform estimates clock wires at 51 ohm/um, near the lowest layers.
# The tree is routed on M4 to M7, for which M5 (19 ohm/um) stands far better.
set_wire_rc -clock -layer M5

set_dont_use $::env(BACK_DONT_USE)
source flow/test_net_slew.tcl

# Clock source of a net: the net at the end of its chain of buffers and
# inverters, whether a gate stood on the way, and how many inverters
proc clock_source {net} {
  set gated 0
  set inversions 0
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_inverter]} {
      incr inversions
    } elseif {$cell eq "" || ![get_property $cell is_buffer]} {
      set gated 1
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  list [$net getName] $gated $inversions
}

# SRAM clock pins
# The tree builder puts macros on a tree of their own, clocked far from the
# registers. We take their clock pins off the net for the build, and hang them
# on the register tree afterwards. Each SRAM has a clock gate of its own, which
# comes off the tree and goes back on it in the pin's place.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    set hang $iterm
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match $::env(CLOCK_GATE_CELLS) [[[$driver getInst] getMaster] getName]]} {
      set hang [[$driver getInst] findITerm CLK]
    }
    lappend macro_clock_pins $iterm $hang [lindex [clock_source [$hang getNet]] 0]
    $hang disconnect
  }
}
puts "took [expr {[llength $macro_clock_pins] / 3}] SRAM clock pins off the tree"

# Root of the core clock
# The clock enters at the north edge. The root buffer stands in the middle of
# the central band between the two rows of banks, so the trunk runs there and
# not over the SRAMs.
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < $units} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } elseif {[$core yMax] - [$box yMax] < $units} {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}
set root_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $units}]
set root_y [expr {($band_low + $band_high) / 2.0 / $units}]
puts "central band from [expr {$band_low / $units}] to [expr {$band_high / $units}] um, root at $root_x $root_y"
insert_buffer -net [get_full_name [get_nets -of_objects [get_ports clk]]] \
  -buffer_cell $::env(CTS_ROOT_BUF) -location [list $root_x $root_y] \
  -buffer_name clk_root -net_name clk_trunk

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_BRANCH_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_MAX_SINK_SLEW) \
  -max_slew $::env(CTS_MAX_SLEW) -apply_ndr $::env(CTS_NDR)

# SRAM clock pins back on the register tree
# An SRAM clock pin loads as much as fifty flops. Its own clock gate, swapped
# to a stronger SLVT cell, drives it alone; a pin without a gate gets a buffer
# of its own beside it. The gate or buffer hangs on the ungated clock net near
# the SRAM whose arrival, with its own delay on top, comes closest to the
# SRAM's aim below.
estimate_parasitics -placement

proc arrival {net} {
  set driver [$net getFirstOutput]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

# The leaf and every net above it up to the root may carry an SRAM.
proc add_candidates {net} {
  upvar candidates candidates
  lassign [clock_source $net] root gated inversions
  while {!$gated && $inversions % 2 == 0 && ![dict exists $candidates [$net getName]]} {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    dict set candidates [$net getName] [list $root $dx $dy [arrival $net]]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
    if {[$net getFirstOutput] eq "NULL"} break
  }
}

set candidates {}
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [clock_source [$iterm getNet]] root
  dict lappend arrivals $root [get_property $pin arrival_max_rise]
  add_candidates [$iterm getNet]
}

# The nets into the register groups' clock gates count too. They arrive
# earlier than the leaves by the gated branch's delay, and beside the banks,
# whose control registers are gated, they are the nearest ungated nets.
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL"} {
    add_candidates $net
  }
}

set target {}
dict for {root times} $arrivals {
  dict set target $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock pins of the registers that drive an SRAM's inputs, through buffers
# and inverters
proc input_registers {macro clock_pin} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {$iterm eq $clock_pin || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set clock [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_register_clock == 1"]
      if {[llength $clock]} {
        lappend pins [lindex $clock 0]
        break
      }
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { set driver [[$input getNet] getFirstOutput] }
      }
    }
  }
  if {![llength $pins]} { error "no register drives [$macro getName]" }
  return $pins
}

proc launch_arrival {macro clock_pin} {
  set times [lmap pin [input_registers $macro $clock_pin] { get_property $pin arrival_max_rise }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Aim of each SRAM clock pin: SRAM_CLOCK_LEAD ahead of the mean arrival at the
# registers that drive its inputs. The SRAMs' views ask for 50 ps of hold, and
# with the SRAMs aimed at the mean of all registers, 28.8 ps after their
# gated write-data registers, 5,067 hold cells stood on their inputs in
# final-7 (run hold-census-1).
set aims {}
foreach {iterm hang root} $macro_clock_pins {
  dict set aims $iterm [expr {[launch_arrival [$iterm getInst] $iterm] - $::env(SRAM_CLOCK_LEAD)}]
}

# Nets for an SRAM pin, best first: by the arrival each would give against
# the aim, and a little for the way to it, so that far nets lose ties
proc ranked_nets {root x y delay aim taken count} {
  upvar candidates candidates units units
  set costs {}
  dict for {name candidate} $candidates {
    lassign $candidate candidate_root cx cy time
    if {$candidate_root ne $root || [dict exists $taken $name] && [dict get $taken $name] >= 2} continue
    set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($units)}]
    lappend costs [list [expr {abs($time + $delay - $aim) + 0.2 * $distance}] $name]
  }
  if {![llength $costs]} { error "no ungated clock net of $root for an SRAM" }
  lmap entry [lrange [lsort -real -index 0 $costs] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

set taken {}
set sram_buffers {}
foreach {iterm hang root} $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  if {$hang ne $iterm} {
    # Placed by its enable, a gate stood up to 50 um from its SRAM, and the
    # wire behind it reached 177 ps of slew at SS and 66 ps of skew.
    set gate [$hang getInst]
    $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
    $gate setLocation $x $y
  }
  set net [lindex [ranked_nets $root $x $y $::env(SRAM_CLOCK_DELAY) [dict get $aims $iterm] $taken 1] 0]
  dict incr taken $net
  $hang connect [$block findNet $net]
  if {$hang eq $iterm} {
    set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUF) -load_pins [list [$iterm getName]] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name sram_clkbuf -net_name sram_clk]
    set hang [$block findITerm [get_full_name $buffer]/A]
  }
  lappend sram_buffers $iterm $root $hang
}
detailed_placement
estimate_parasitics -placement

# The gate's or buffer's own delay now known, a few of the best nets are
# tried on each SRAM, and the one that lands nearest the aim is kept.
foreach {iterm root input} $sram_buffers {
  set pin [get_pins [$iterm getName]]
  set net [$input getNet]
  set aim [dict get $aims $iterm]
  set delay [expr {[get_property $pin arrival_max_rise] - [arrival $net]}]
  set best $net
  set best_error [expr {abs([get_property $pin arrival_max_rise] - $aim)}]
  dict incr taken [$net getName] -1
  lassign [$input getAvgXY] found x y
  foreach name [ranked_nets $root $x $y $delay $aim $taken $::env(SRAM_CLOCK_TRIES)] {
    $input disconnect
    $input connect [$block findNet $name]
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $aim)}]
    if {$error < $best_error} {
      set best [$block findNet $name]
      set best_error $error
    }
  }
  $input disconnect
  $input connect $best
  dict incr taken [$best getName]
}
estimate_parasitics -placement
foreach {iterm root input} $sram_buffers {
  puts [format "%s arrives at %.1f ps, aimed at %.1f, registers of %s at %.1f on average" \
    [$iterm getName] [get_property [get_pins [$iterm getName]] arrival_max_rise] \
    [dict get $aims $iterm] $root [dict get $target $root]]
}

# Timing on the built tree
# Port budgets follow the mean arrival at the registers, so the constraints are
# read again once the tree stands.
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
set_mode func
estimate_parasitics -placement
foreach hook [glob -nocomplain tools/hooks/cts_tree.tcl] { source $hook }
report_clock_latency
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold is repaired first on the global routes. Repaired here on the placement's
# estimates, 1,967 of final-7's 2,203 hold cells between scan neighbours were
# not needed on the routed design (run hold-census-1).

repair_test_nets $::env(TEST_NET_SLEW_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement

# Reports and database
set reports $build/reports
set skew [open $reports/4_cts_skew.rpt w]
foreach mode $modes {
  foreach corner {slow typical fast} {
    puts $skew "== ${mode}_$corner"
    with_output_to_variable latency [list report_clock_latency -scenes ${mode}_$corner]
    puts $skew $latency
  }
}
close $skew
report_checks -path_delay max -group_path_count 5 > $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/4_cts_timing.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
check_test_net_slew cts
write_db $build/4_cts.odb
write_def $build/4_cts.def
