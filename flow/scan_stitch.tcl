# Scan chains stitched by location after global placement

source flow/libraries.tcl
read_db $build/3_1_global_place.odb

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} {
    return $root_of($net)
  }
  set root ""
  foreach term [$net getBTerms] {
    set root [$term getName]
  }
  if {$root eq ""} {
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set driver [$term getInst]
      set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
      set upstream [$driver findITerm $input]
      if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
        set root [clock_root [$upstream getNet]]
      }
    }
  }
  set root_of($net) $root
  return $root
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
  }
}

# A synchronizer's first stage takes its data from a flop of the other clock,
# perhaps through buffers. It must not end a chain, where the scan output
# would load it.
proc data_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set first_stages {}
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  if {[info exists domain($source)] && $domain($source) ne $domain($inst)} {
    lappend first_stages $inst
  }
}
puts "scan: synchronizer first stages [lmap inst $first_stages { $inst getName }]"

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}
proc by_y {a b} {
  expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}

# Chains 0 to 46 take the clk flops in columns from west to east, in the order
# of their scan pins along the north edge. Each runs south down the west half
# of its column and back north up the east half. Chain 47 takes the tck flops.
set core_flops {}
set tck_flops {}
foreach inst $flops {
  switch $domain($inst) {
    clk { lappend core_flops $inst }
    tck { lappend tck_flops $inst }
    default { error "scan: [$inst getName] is clocked by neither clk nor tck" }
  }
}
set core_flops [lsort -command by_x $core_flops]
set tck_flops [lsort -command by_x $tck_flops]

set core_chains 47
set chains {}
set total [llength $core_flops]
for {set i 0} {$i < $core_chains} {incr i} {
  set column [lrange $core_flops [expr {$i * $total / $core_chains}] [expr {($i + 1) * $total / $core_chains - 1}]]
  set half [expr {[llength $column] / 2}]
  set down [lreverse [lsort -command by_y [lrange $column 0 [expr {$half - 1}]]]]
  set up [lsort -command by_y [lrange $column $half end]]
  lappend chains [concat $down $up]
}
set half [expr {[llength $tck_flops] / 2}]
lappend chains [concat [lreverse [lsort -command by_y [lrange $tck_flops 0 [expr {$half - 1}]]]] \
  [lsort -command by_y [lrange $tck_flops $half end]]]

file mkdir $build/reports
set report [open $build/reports/scan_chains.rpt w]
puts $report [format "%-6s %7s %-6s %s" chain flops clock last]
for {set i 0} {$i < [llength $chains]} {incr i} {
  set chain [lindex $chains $i]
  set last [expr {[llength $chain] - 1}]
  while {[lindex $chain $last] in $first_stages} {
    incr last -1
  }
  if {$last != [llength $chain] - 1} {
    set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  }

  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$i\]"]
    [$block findBTerm "scan_in\[$i\]"] connect $previous
  }
  set k 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${i}_$k"]
      $output connect $previous
    }
    incr k
  }

  # The scan output moves from its placeholder net to the last flop. A tie
  # cell left without loads goes too.
  set port [$block findBTerm "scan_out\[$i\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set terms [$old getITerms]
    if {[llength $terms] == 1 && [string match TIE* [[[[lindex $terms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $terms 0] getInst]
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  set clock [expr {$i < $core_chains ? "clk" : "tck"}]
  puts $report [format "%-6d %7d %-6s %s" $i [llength $chain] $clock [[lindex $chain end] getName]]
}
close $report

write_db $build/3_2_scan_stitch.odb
write_def $build/3_2_scan_stitch.def
