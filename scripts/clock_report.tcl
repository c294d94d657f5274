# Clock skew, insertion delay and clock slew of the final layout, at one mode and corner
#
# Run in sta with MODE (func, shift, mbist), CORNER (slow, typical, fast),
# NETLIST and SPEF (empty for none) set, besides the library and constraint variables of
# flow/back.mk. Times are in the libraries' unit (ps). Exits with 1 where a
# limit is broken or a register's clock pin has no arrival.

set mode $::env(MODE)
set corner $::env(CORNER)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
set latency_limit $::env(CLOCK_LATENCY_LIMIT)

foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design pag
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}

# A clock slew limit of the constraints (set_max_transition -clock_path) is
# noted as they are read.
set slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set ::slew_limit [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  sdc_set_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]

# Clock gates held open
# The kit's ICG cells pass a rising edge only on their plain CLK to GCLK arc.
# OpenSTA drops that arc once the condition of a conditional arc holds under
# case analysis, and the condition of their fall arc holds with ENA or SE at 1.
# In shift, test_mode and scan_en hold every gate open, so no register behind
# a gate had an arrival. We then lift the case analysis on the ports in this
# session. It sets no delay on the clock network, and the sign-off, whose copy
# of the library drops that condition, times these registers in shift.
proc held_gates {} {
  set gates {}
  foreach lib_cell [get_lib_cells */*] {
    foreach port [get_lib_pins -of_objects $lib_cell] {
      if {[get_property $port is_clock] && ![get_property $port is_register_clock]} {
        dict set gates [get_name $lib_cell] 1
      }
    }
  }
  set held 0
  foreach cell [get_cells *] {
    if {![dict exists $gates [get_property $cell ref_name]]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        incr held
        break
      }
    }
  }
  return $held
}
set held [held_gates]
if {$held} {
  set cased [lsearch -all -inline -not [lmap port [all_inputs] {
    expr {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1} ? [get_full_name $port] : ""}
  }] ""]
  unset_case_analysis [get_ports $cased]
  puts "$mode $corner: $held clock gates held open, case analysis on [join $cased {, }] lifted, [held_gates] left"
}

# Latency of a register's active edge: late, and midway between early and
# late, which is the arrival that the skew compares
proc latency {pin edge offset} {
  set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
  set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
  list $late [expr {($early + $late) / 2.0}]
}

# Pins of the clock network below the source net: through buffers,
# inverters and clock gates, down to the clock pins of registers and macros
proc clock_network {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend found $load
      if {[get_property $load is_register_clock]} continue
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {[llength [get_property $output clocks]]} {
          lappend found $output
          lappend nets [get_nets -of_objects $output]
        }
      }
    }
  }
  return $found
}

set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set fall_time [lindex [$clock waveform] 1]
  set late_max -1e9
  set mid_min 1e9
  set mid_max -1e9
  set sinks 0
  set untimed 0
  foreach {edge offset} [list rise 0 fall $fall_time] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[get_property $pin arrival_max_$edge] eq "-INF"} {
        incr untimed
        continue
      }
      lassign [latency $pin $edge $offset] late mid
      incr sinks
      if {$late > $late_max} { set late_max $late; set late_pin [get_full_name $pin] }
      if {$mid < $mid_min} { set mid_min $mid; set early_pin [get_full_name $pin] }
      if {$mid > $mid_max} { set mid_max $mid; set mid_pin [get_full_name $pin] }
    }
  }
  if {$sinks == 0} {
    puts "$mode $corner $name: reaches no register"
    continue
  }
  set skew [expr {$mid_max - $mid_min}]
  set verdict [expr {$skew <= $skew_limit && $late_max <= $latency_limit ? "ok" : "OVER"}]
  if {$verdict ne "ok"} { set failed 1 }
  puts [format "%s %s %s: %d sinks, insertion %.1f (%s), skew %.1f (%s to %s), %s" \
    $mode $corner $name $sinks $late_max $late_pin $skew $early_pin $mid_pin $verdict]
  if {$untimed} {
    puts "$mode $corner $name: $untimed clock pins have no arrival and are not measured, OVER"
    set failed 1
  }

  set worst 0.0
  # A port's net carries its name; a clock made on a pin starts at its net.
  set source [get_property $clock sources]
  set net [get_nets -quiet [get_full_name $source]]
  if {$net eq ""} { set net [get_nets -of_objects $source] }
  set worst_pin ""
  foreach pin [clock_network $net] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
    }
  }
  if {$slew_limit eq ""} {
    puts [format "%s %s %s: largest clock slew %.1f (%s), no limit in the constraints" $mode $corner $name $worst $worst_pin]
  } else {
    set verdict [expr {$worst <= $slew_limit ? "ok" : "OVER"}]
    if {$verdict ne "ok"} { set failed 1 }
    puts [format "%s %s %s: largest clock slew %.1f (%s), limit %s, %s" $mode $corner $name $worst $worst_pin $slew_limit $verdict]
  }
}
exit $failed
