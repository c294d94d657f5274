# Census of the hold-repair cells of a layout, at one mode and corner
#
# Run in sta one session a mode and corner, with the variables of
# scripts/clock_report.tcl and OUT, the file of records that
# scripts/hold_census.py reads. Times are in ps.

set mode $::env(MODE)
set corner $::env(CORNER)
set out_file $::env(OUT)
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "pag"}]
set t_start [clock seconds]

foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $top
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
puts "$mode $corner: design read in [expr {[clock seconds] - $t_start}] s"

# Cell kinds by library cell
set lib_kind {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  set kind logic
  if {[string match fakeram* $name]} {
    set kind sram
  } else {
    foreach port [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $port is_clock] && ![get_property $port is_register_clock]} { set kind icg; break }
      if {[get_property $port is_register_clock]} { set kind flop }
    }
  }
  dict set lib_kind $name $kind
}
proc cell_kind {cell} {
  set ref [get_property $cell ref_name]
  if {[dict exists $::lib_kind $ref]} { return [dict get $::lib_kind $ref] }
  return other
}

# Clock gates held open (see scripts/clock_report.tcl)
# In shift, test_mode and scan_en hold every gate's SE at 1, and OpenSTA then
# drops the gates' rising CLK to GCLK arc, so that nothing behind a gate is
# clocked. The clock report lifts the case analysis on the ports. Here, which
# must keep the data paths of shift, a case value of 0 is set on the held
# gate inputs themselves (SE and ENA are no data of any path through the gate
# that the census reads); only where that fails, the ports' case is lifted.
proc held_gate_pins {} {
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[cell_kind $cell] ne "icg"} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock]} continue
      if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend pins $pin }
    }
  }
  return $pins
}
set held [held_gate_pins]
set clock_fix none
if {[llength $held]} {
  set_case_analysis 0 $held
  set left [held_gate_pins]
  set clock_fix "case 0 on [llength $held] held clock-gate pins, [llength $left] left"
  if {[llength $left]} {
    unset_case_analysis $held
    set cased [lsearch -all -inline -not [lmap port [all_inputs] {
      expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} ? [get_full_name $port] : ""}
    }] ""]
    unset_case_analysis [get_ports $cased]
    set clock_fix "case analysis on [join $cased {, }] lifted, [llength [held_gate_pins]] gate pins left"
  }
  puts "$mode $corner: [llength $held] clock-gate pins held at 1; $clock_fix"
}

# Hold cells and their chains
set hold_cells [get_cells $pattern]
set is_hold {}
foreach cell $hold_cells { dict set is_hold [get_full_name $cell] 1 }
if {[info exists ::env(LIMIT)] && $::env(LIMIT) ne ""} {
  set hold_cells [lrange $hold_cells 0 [expr {$::env(LIMIT) - 1}]]
}
proc cell_io {cell} {
  set in [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set out [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
  list $in $out
}
# Driver pin (or port) of the net on a pin
proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drv]} { return [lindex $drv 0] }
  set port [get_ports -quiet -of_objects $net]
  foreach p $port { if {[get_property $p direction] eq "input"} { return $p } }
  return ""
}
# Loads of an output pin: leaf input pins and output ports
proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return {} }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} { lappend loads $port }
  }
  return $loads
}
proc is_port {obj} { expr {[sta::object_type $obj] eq "Port"} }
proc hold_cell_of {pin} {
  if {[is_port $pin]} { return "" }
  set name [get_full_name [get_cells -of_objects $pin]]
  expr {[dict exists $::is_hold $name] ? $name : ""}
}

# Roots: hold cells whose input is not driven by another hold cell
set cluster_of {}
set clusters {}
set n_cluster 0
set all_names [lmap c $hold_cells { get_full_name $c }]
foreach cell [get_cells $pattern] {
  lassign [cell_io $cell] in out
  set drv [net_driver $in]
  if {$drv ne "" && [hold_cell_of $drv] ne ""} continue
  incr n_cluster
  set cid $n_cluster
  # Walk forward
  set stack [list [list $cell 1]]
  set cells {}
  set sinks {}
  while {[llength $stack]} {
    lassign [lindex $stack end] c depth
    set stack [lrange $stack 0 end-1]
    set cname [get_full_name $c]
    lappend cells [list $cname $depth]
    dict set cluster_of $cname $cid
    lassign [cell_io $c] cin cout
    dict set cell_out $cname $cout
    dict set cell_ref $cname [get_property $c ref_name]
    dict set cell_depth $cname $depth
    set children {}
    foreach load [net_loads $cout] {
      set h [hold_cell_of $load]
      if {$h ne ""} {
        lappend stack [list [get_cells $h] [expr {$depth + 1}]]
        lappend children $h
      } else {
        lappend sinks [list $load $depth $cname]
      }
    }
    dict set cell_children $cname $children
  }
  dict set clusters $cid [list $drv $cells $sinks]
}
puts "$mode $corner: [llength [get_cells $pattern]] hold cells in $n_cluster chains"

# Kind of a sink pin
proc bus_base {name} { regsub {\[[0-9]+\]$} $name "" }
proc sink_kind {pin} {
  if {[is_port $pin]} { return port_out }
  set cell [get_cells -of_objects $pin]
  set kind [cell_kind $cell]
  set pname [bus_base [get_property $pin lib_pin_name]]
  switch $kind {
    sram { return "sram_$pname" }
    flop { return "flop_$pname" }
    icg { return "icg_$pname" }
    default { return "logic" }
  }
}
proc driver_kind {pin} {
  if {$pin eq ""} { return none }
  if {[is_port $pin]} { return port_in }
  set cell [get_cells -of_objects $pin]
  set kind [cell_kind $cell]
  set pname [bus_base [get_property $pin lib_pin_name]]
  switch $kind {
    sram { return "sram_$pname" }
    flop { return "flop_$pname" }
    icg { return "icg_$pname" }
    default { return "logic" }
  }
}
proc obj_name {obj} { if {$obj eq ""} { return "-" } ; get_full_name $obj }
proc obj_ref {obj} {
  if {$obj eq "" || [is_port $obj]} { return "-" }
  get_property [get_cells -of_objects $obj] ref_name
}

proc obj_name {obj} { if {$obj eq ""} { return "-" } ; get_full_name $obj }
proc obj_ref {obj} {
  if {$obj eq "" || [is_port $obj]} { return "-" }
  get_property [get_cells -of_objects $obj] ref_name
}

set fh [open $out_file w]
puts $fh "#session\t$mode\t$corner\t$clock_fix"

# The worst hold path to an endpoint pin, or through a logic pin, is written
# as the timer's own report with the clock network expanded; the merge script
# reads slack, arrivals, branches and hold-cell delays from it.
proc worst_hold_report {pin kind} {
  set opts [list -path_delay min -format full_clock_expanded -digits 2]
  set through [expr {$kind eq "logic" ? "-through" : "-to"}]
  sta::redirect_string_begin
  set rc [catch { report_checks $through $pin {*}$opts } msg]
  set text [sta::redirect_string_end]
  if {$rc} { error $msg }
  return $text
}
# Cells and chains
dict for {cid cluster} $clusters {
  lassign $cluster drv cells sinks
  puts $fh [join [list chain $cid [obj_name $drv] [obj_ref $drv] [driver_kind $drv] [llength $cells] [llength $sinks]] \t]
}
# Sinks below each cell
proc sinks_below {cname} {
  if {[dict exists $::below $cname]} { return [dict get $::below $cname] }
  set result {}
  foreach load [net_loads [dict get $::cell_out $cname]] {
    set h [hold_cell_of $load]
    if {$h ne ""} { lappend result {*}[sinks_below $h] } else { lappend result [get_full_name $load] }
  }
  dict set ::below $cname $result
  return $result
}
set below {}
foreach cname $all_names {
  if {![dict exists $cluster_of $cname]} continue
  puts $fh [join [list cell $cname [dict get $cell_ref $cname] [dict get $cluster_of $cname] \
    [dict get $cell_depth $cname] [join [lsort -unique [sinks_below $cname]] ,]] \t]
}

set t_paths [clock seconds]
set done 0
dict for {cid cluster} $clusters {
  lassign $cluster drv cells sinks
  foreach sink $sinks {
    lassign $sink pin depth last
    set kind [sink_kind $pin]
    if {[catch {worst_hold_report $pin $kind} text]} {
      puts "$mode $corner: [obj_name $pin]: $text"
      set text ""
    }
    puts $fh [join [list sink $cid [obj_name $pin] $kind $depth $last] \t]
    puts $fh $text
    puts $fh "#end"
    incr done
    if {$done % 1000 == 0} {
      puts "$mode $corner: $done sinks in [expr {[clock seconds] - $t_paths}] s"
      flush stdout
    }
  }
}
close $fh
puts "$mode $corner: $done sinks of $n_cluster chains written to $out_file in [expr {[clock seconds] - $t_start}] s"
