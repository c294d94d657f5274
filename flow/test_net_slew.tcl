# Slew on the nets that test_mode and scan_en hold constant, at the slow corner

# Case analysis holds both ports, and every net that they drive through logic
# to the clock gates' and scan flops' enables, at a constant in each mode. The
# timer then gives these nets no slew, so that neither repair_design nor the
# slew checks of a stage see them, while sign-off's electrical check does. We
# lift the case analysis on the two ports while these nets are measured or
# repaired, and set it again afterwards.
set test_ports {test_mode scan_en}

# Nets from the test ports through logic, up to the inputs of registers,
# clock gates and macros
proc test_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set front {}
  foreach port $::test_ports {
    lappend front [[$block findBTerm $port] getNet]
  }
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lreplace $front end end]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
      if {$cell eq "" || [get_property $cell is_sequential]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
      }
    }
  }
  dict keys $nets
}

# Modes of the session; a session without modes of its own times one, and
# set_mode must not be called there, since it would drop that mode's constraints
proc test_modes {} {
  set names [lmap mode [get_modes] { get_name $mode }]
  if {$names eq "default"} { return {} }
  return $names
}

proc lift_test_case {} {
  set ::test_case {}
  set current [get_name [sta::cmd_mode]]
  foreach mode [test_modes] {
    set_mode $mode
    foreach port $::test_ports {
      dict set ::test_case $mode $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    }
    unset_case_analysis [get_ports $::test_ports]
  }
  if {![llength [test_modes]]} {
    foreach port $::test_ports {
      dict set ::test_case default $port [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
    }
    unset_case_analysis [get_ports $::test_ports]
  }
  if {[llength [test_modes]]} { set_mode $current }
}

proc restore_test_case {} {
  set current [get_name [sta::cmd_mode]]
  dict for {mode ports} $::test_case {
    if {$mode ne "default"} { set_mode $mode }
    dict for {port value} $ports {
      if {$value in {0 1}} { set_case_analysis $value [get_ports $port] }
    }
  }
  if {[llength [test_modes]]} { set_mode $current }
}

# Scenes of the slow corner, or the session's one scene
proc test_slew_scenes {} {
  set scenes {}
  foreach scene [get_scenes] {
    if {[string match *_slow [get_name $scene]]} { lappend scenes $scene }
  }
  if {![llength $scenes]} { set scenes [get_scenes] }
  return $scenes
}

# Worst pin, its slew, and the pins over their limit, with the case lifted
proc test_net_slews {} {
  set nets [test_nets]
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [$iterm getName]]
      if {$pin eq ""} { error "test net pin [$iterm getName] is not known to the timer" }
      dict set pins [get_full_name $pin] $pin
    }
  }
  lift_test_case
  set worst 0.0
  set worst_pin ""
  dict for {name pin} $pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
        set worst_net [get_nets -of_objects $pin]
      }
    }
  }
  with_output_to_variable checks { report_check_types -max_slew -violators -no_line_splits -scenes [test_slew_scenes] }
  set over {}
  set limit ""
  foreach {line name pin_limit} [regexp -all -inline -line {^(\S+)\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $checks] {
    if {[dict exists $pins $name]} {
      dict set over $name 1
      set limit $pin_limit
    }
  }
  if {$worst_pin ne "" && $limit eq ""} {
    with_output_to_variable check { report_check_types -max_slew -no_line_splits -scenes [test_slew_scenes] -net $worst_net }
    regexp -line {^\S+\s+([-\d.]+)\s+[-\d.]+\s+[-\d.]+} $check all limit
  }
  restore_test_case
  list [llength $nets] [dict size $pins] $worst_pin $worst $limit [dict keys $over]
}

# Buffer trees for the test nets
# Every other net is kept from repair_design meanwhile, so that this repair
# changes nothing that the stage's own repair has timed. The margin leaves
# room for the parasitics of later stages, whose routes run longer than the
# estimates.
proc repair_test_nets {slew_margin} {
  set block [ord::get_db_block]
  set test {}
  foreach net [test_nets] { dict set test $net 1 }
  set kept {}
  foreach net [$block getNets] {
    if {![dict exists $test $net] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  lift_test_case
  repair_design -slew_margin $slew_margin
  restore_test_case
  foreach net $kept { $net setDoNotTouch 0 }
}

# One line a stage; a test net over its limit fails the stage, and the
# outputs given are taken away.
proc check_test_net_slew {stage {outputs {}}} {
  lassign [test_net_slews] nets pins worst_pin worst limit over
  set verdict [expr {[llength $over] ? "FAIL" : "ok"}]
  puts [format "test net slew %s: %d nets, %d pins, worst %.1f ps at %s, limit %s ps, %d pins over, %s" \
    $stage $nets $pins $worst $worst_pin $limit [llength $over] $verdict]
  foreach pin [lrange $over 0 19] {
    puts "  over the limit: $pin"
  }
  if {[llength $over]} {
    file delete -force {*}$outputs
    exit 1
  }
}
