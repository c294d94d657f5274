# Synthesis of pag at the slow corner with gatesyn

set root [pwd]
set flow_build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set flow_build $::env(FLOW_BUILD)
}
set out_dir $root/$flow_build/synth
file mkdir $out_dir

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# Libraries: LVT first, so flops and clock buffers come from it
set libs {}
foreach vt {LVT RVT SLVT} {
  set tag [string map {VT ""} $vt]
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    lappend libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_128x64.lib
read_liberty $libs

# DFFHQx4 has no scan twin, asynchronous and negative-level cells have none
# either, and the platform bars the thin xp cells for routability.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Sources: the design description, else every file in rtl/
set files [lsort [glob -nocomplain rtl/*.v rtl/*.sv]]
set include_dirs {}
if {[file exists design.json]} {
  set channel [open design.json]
  set design [read $channel]
  close $channel
  if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> quoted]} {
    set files [regexp -all -inline {[^",\s]+} $quoted]
  }
  if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> quoted]} {
    set include_dirs [regexp -all -inline {[^",\s]+} $quoted]
  }
}
foreach dir $include_dirs {
  read_rtl -include $dir
}
read_rtl -top pag $files

# Registers pair by name with the RTL, so that sign-off can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as groups, so cells carry their unit's path and can be counted by
# module, while logic is still optimised across their borders
set_keep_hierarchy -all -min_size 200 -across

link_design pag

# Clock gates of the RTL stay, also those that an input holds open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff constraints/pag_func.sdc

synthesize -effort high

report_results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_estimate > $out_dir/estimate.txt
report_design_area > $out_dir/area.txt
write_netlist -flat -paths $out_dir/pag.v

# Cells by unit: the first level of each cell's name, generate indexes dropped
set channel [open $out_dir/pag.v]
set counts [dict create]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+[A-Za-z0-9_]+_ASAP7_75t_(?:L|R|SL) \\?([^ ]+)} $line -> name]} continue
  set unit [regsub {\[[0-9]+\]$} [lindex [split $name .] 0] ""]
  if {$unit eq $name} {
    set unit (top)
  }
  dict incr counts $unit
}
close $channel
set channel [open $out_dir/cells_by_unit.txt w]
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts $channel [format "%-20s %7d" $unit $count]
}
close $channel
