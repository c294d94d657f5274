# Power grid: M1/M2 rails, M8 collectors, M9 straps and bumps

source flow/libraries.tcl
read_db $build/2_2_taps.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set die [$block getDieArea]
set die_w [expr {[$die xMax] / double($dbu)}]
set die_h [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]

# Bumps on a 50 um grid centred on the die, VDD and VSS alternating in both
# directions, none over the keep-out
set bump_pitch 50.0
set pad 17.0
set keepout 40.0
set columns [expr {int(floor(($die_w - $pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_h - $pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_h - ($rows - 1) * $bump_pitch) / 2}]
set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {$x + $pad / 2 > $die_w - $keepout && $y - $pad / 2 < $keepout} continue
    lappend bumps [list [expr {($row + $column) % 2 ? "VSS" : "VDD"}] $x $y]
  }
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M9 straps alternate VDD and VSS every 5 um, so each net repeats every 10 um.
# That is finer than the 20 um the rails need, because every 14.6 um pin
# channel and every 16.7 um macro must lie under straps of both nets. The bump
# centres lie midway between a VDD and a VSS strap.
set strap_w 1.6
set strap_step 5.0
set first_strap [expr {$bump_x0 - $strap_step / 2}]
set first_strap [expr {$first_strap - 2 * $strap_step * floor(($first_strap - $core_llx - $strap_w) / (2 * $strap_step))}]
add_pdn_stripe -grid core -layer M9 -width $strap_w -spacing [expr {$strap_step - $strap_w}] \
  -pitch [expr {2 * $strap_step}] -offset [expr {$first_strap - $strap_w / 2 - $core_llx}] -starts_with POWER

# Stacks of two cut columns keep the blockage on M3 to M7 narrow
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# Macros: stacks from the M9 straps onto their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2

# Untrimmed, the M8 and M9 straps run on over the keep-out, which has no rails
pdngen -skip_trim

# M8 collectors under each bump row: narrow straps midway between rails, VDD
# below the row's centre and VSS above it, so that every rail's stack still
# reaches M9. They stop short of the macros, whose own stacks land on M8 at
# other heights. They are drawn after the grid because the grid builder takes
# any M8 in a rail's path as a blocked stack.
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set via89 [$tech findVia VIA89]
set row_h 0.27
set collector_w 0.12
set collector_straps 8
set cut_pitch 0.114
set core_urx [expr {[$core xMax] / double($dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [lindex [$net getSWires] 0]
  set straps {}
  foreach box [$wire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  for {set row 0} {$row < $rows} {incr row} {
    set rail [expr {int(floor(($bump_y0 + $row * $bump_pitch - $core_lly) / $row_h))}]
    for {set i 0} {$i < $collector_straps} {incr i} {
      set gap [expr {$net_name eq "VDD" ? $rail - 1 - $i : $rail + $i}]
      set y [expr {round(($core_lly + ($gap + 0.5) * $row_h) * $dbu)}]
      set half [expr {round($collector_w / 2 * $dbu)}]
      set pieces [list [list [$core xMin] [$core xMax]]]
      foreach macro $macros {
        lassign $macro mx1 my1 mx2 my2
        if {$y + $half < $my1 || $y - $half > $my2} continue
        set kept {}
        foreach piece $pieces {
          lassign $piece x1 x2
          if {$x2 <= $mx1 - $dbu || $x1 >= $mx2 + $dbu} {
            lappend kept $piece
            continue
          }
          if {$x1 < $mx1 - $dbu} { lappend kept [list $x1 [expr {$mx1 - $dbu}]] }
          if {$x2 > $mx2 + $dbu} { lappend kept [list [expr {$mx2 + $dbu}] $x2] }
        }
        set pieces $kept
      }
      foreach piece $pieces {
        lassign $piece x1 x2
        odb::dbSBox_create $wire $m8 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
        foreach strap $straps {
          lassign $strap sx1 sy1 sx2 sy2
          if {$sx1 < $x1 || $sx2 > $x2 || $y < $sy1 || $y > $sy2} continue
          for {set x [expr {$sx1 + round(0.1 * $dbu)}]} {$x <= $sx2 - round(0.1 * $dbu)} {incr x [expr {round($cut_pitch * $dbu)}]} {
            odb::dbSBox_create $wire $via89 $x $y STRIPE
          }
        }
      }
    }
  }
}

# Pads. A pad's 17 um footprint is drawn on the two straps of its own net under
# it, so that the pin shorts none of the other net's straps.
set count 0
set sources {VDD {} VSS {}}
foreach bump $bumps {
  lassign $bump net_name x y
  set net [$block findNet $net_name]
  set term [odb::dbBTerm_create $net "${net_name}_bump_$count"]
  $term setIoType INOUT
  $term setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set pin [odb::dbBPin_create $term]
  set first [expr {int(ceil(($x - $pad / 2 + $strap_w / 2 - $first_strap) / $strap_step))}]
  set last [expr {int(floor(($x + $pad / 2 - $strap_w / 2 - $first_strap) / $strap_step))}]
  for {set i $first} {$i <= $last} {incr i} {
    if {($i % 2 == 0) != ($net_name eq "VDD")} continue
    set strap [expr {$first_strap + $i * $strap_step}]
    odb::dbBox_create $pin $m9 [expr {round(($strap - $strap_w / 2) * $dbu)}] [expr {round(($y - $pad / 2) * $dbu)}] \
      [expr {round(($strap + $strap_w / 2) * $dbu)}] [expr {round(($y + $pad / 2) * $dbu)}]
    foreach dy {-6.0 -3.0 0.0 3.0 6.0} {
      dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
    }
  }
  $pin setPlacementStatus FIRM
  incr count
}
puts "pdn: $count bumps"

# Feed points for the sign-off drop analysis: five points along each strap of
# the bump's own net under its pad
set channel [open $build/power_sources.toml w]
puts $channel "# Generated by flow/pdn.tcl from the bump placement: the feed points of the drop analysis"
puts $channel "\[power\]"
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "]\n\]"
}
close $channel

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
