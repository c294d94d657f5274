# Finishing: fillers, checks, final database, DEF, netlist and parasitics

set_thread_count $::env(BACK_THREADS)
set build $::env(FLOW_BUILD)
set reports $build/reports

# Libraries, design, modes and corners
foreach lib [concat $::env(LIBS_SLOW) $::env(LIBS_TYPICAL) $::env(LIBS_FAST) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $build/5_3_eco.odb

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

# Dead tie-offs
# Synthesis tied each scan output low through a tie cell and a buffer. The
# stitch moved the port onto its chain's last flop, but the buffer kept driving
# a net of the port's name, which reads as a second driver of the port. Every
# buffer, inverter and tie cell that drives nothing is taken out, with its
# wires, until none is left.
set block [ord::get_db_block]
set removed 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} continue
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$outputs && !$loads} { lappend dead $inst }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $nets { odb::dbNet_destroy $net }
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}
puts "finish: $removed dead buffers, inverters and tie cells removed"

# Fillers in every gap of every row
# Decap cells are left out: placed after routing, their metal can break
# spacing to the wires around them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Each row must be full: cell widths against row widths, line by line
set block [ord::get_db_block]
set width {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || ![dict exists $width [$box yMin]]} continue
  dict incr width [$box yMin] [expr {[$box xMin] - [$box xMax]}]
}
set gaps [llength [lsearch -all -not -exact [dict values $width] 0]]
puts "rows not filled: $gaps of [dict size $width] row lines"

# Router check of the finished layout
drt::check_drc -output_file $reports/6_drc.rpt
set markers 0
if {[file exists $reports/6_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read [open $reports/6_drc.rpt]]]]
}
puts "router markers: $markers"

# Unrouted nets and opens
# A net with two or more pins and no wire is unrouted. The wiring hook looks
# for opens in the wires by metal alone and sets wiring_faults; without it the
# report says unchecked, which the CI gate fails.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set ::wiring_faults unchecked
foreach hook [glob -nocomplain tools/hooks/final_wiring.tcl] { source $hook }
set report [open $reports/6_wiring.rpt w]
puts $report "unrouted nets: [llength $unrouted]"
foreach name $unrouted { puts $report "unrouted: $name" }
puts $report "wiring faults: $::wiring_faults"
close $report
puts "unrouted nets: [llength $unrouted], wiring faults: $::wiring_faults"

# Macros and supply pins
# A macro must be placed inside the core in its planned orientation (N or FN)
# without overlapping another, and every supply pin of every cell and macro
# must be on a supply net.
set core [$block getCoreArea]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIXED FIRM LOCKED}} { lappend illegal "$name [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend illegal "$name orientation [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
set supply_pins 0
set unconnected {}
set supply_terms {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $supply_terms $master_name]} {
    set names {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} { lappend names [$mterm getName] }
    }
    dict set supply_terms $master_name $names
  }
  foreach pin [dict get $supply_terms $master_name] {
    incr supply_pins
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} { lappend unconnected "[$inst getName]/$pin" }
  }
}
set report [open $reports/6_structure.rpt w]
puts $report "macros: [llength $macros]"
foreach fault $illegal { puts $report "illegal: $fault" }
puts $report "illegal macros: [llength $illegal]"
puts $report "supply pins: $supply_pins"
foreach pin [lrange $unconnected 0 49] { puts $report "unconnected: $pin" }
puts $report "unconnected supply pins: [llength $unconnected]"
close $report
puts "macros: [llength $macros], [llength $illegal] faults; supply pins: $supply_pins, [llength $unconnected] unconnected"

# Final layout
# Extraction drops the router's patches from the database, so the database and
# the DEF (which sign-off reads) are written before it.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $build/6_final.v
write_sdc -mode func $build/6_final.sdc

set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef

# Worst slack of each scene on the extracted wires, also for the CI gate
set report [open $reports/6_final_slack.rpt w]
puts $report [format "%-14s %10s %10s" scene setup_ps hold_ps]
foreach mode $modes {
  foreach corner {slow typical fast} {
    set scene ${mode}_$corner
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    puts [format "%-14s setup %7.1f ps  hold %7.1f ps" $scene $setup $hold]
    puts $report [format "%-14s %10.2f %10.2f" $scene $setup $hold]
  }
}
close $report
report_checks -path_delay max -group_path_count 5 > $reports/6_final_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area

# Written before extraction, as above, so taken away when the check fails
source flow/test_net_slew.tcl
check_test_net_slew final [list $build/6_final.odb $build/6_final.def $build/6_final.v $build/6_final.sdc $build/6_final.spef]
