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

foreach mode $modes {
  foreach corner {slow typical fast} {
    set scene ${mode}_$corner
    puts [format "%-14s setup %7.1f ps  hold %7.1f ps" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
report_checks -path_delay max -group_path_count 5 > $reports/6_final_timing.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
report_design_area
