# Power grid: M1/M2 rails, M8 and M9 straps and bumps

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

# M9 straps alternate VDD and VSS every 2.5 um, so each net repeats every 5 um.
# Every 14.6 um pin channel and every 16.7 um macro must lie under straps of
# both nets; the drop analysis of the first pass (rails fed from stacks up to
# 10 um away) asks for the finer pitch, so that every rail lies within about
# 6 um of a stack of its net. The bump centres lie midway between a VDD and a
# VSS strap.
set strap_w 1.4
set strap_step 2.5
set first_strap [expr {$bump_x0 - $strap_step / 2}]
set first_strap [expr {$first_strap - 2 * $strap_step * floor(($first_strap - $core_llx - $strap_w) / (2 * $strap_step))}]
add_pdn_stripe -grid core -layer M9 -width $strap_w -spacing [expr {$strap_step - $strap_w}] \
  -pitch [expr {2 * $strap_step}] -offset [expr {$first_strap - $core_llx}] -starts_with POWER

# Stacks of four cut columns. The router's cut arrays stand 34 nm apart
# between M6 and M7, where the rules want 45 nm of spacing: a cut pitch of
# 78 nm keeps the 32 nm cuts 46 nm apart.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 4 -cut_pitch {0.078 0.078}

# Macros: stacks from the M9 straps onto their M4 supply pins
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch {0.078 0.078}

# Untrimmed, the M8 and M9 straps run on over the keep-out, which has no rails
pdngen -skip_trim

# M8 straps tie every M9 strap to every other strap of its net across the whole
# core, macros included (the macros block only M1 to M4). Each strap is centred
# on a rail of its own net, whose stacks end in it, and is narrow enough to keep
# 0.04 um from the stacks of the other net's rails on either side. A strap is
# kept only where it clears every stack of the other net over its whole length,
# so over the macros a strap moves to the next rail that passes between their
# M4 pin stacks. They are drawn after the grid because the grid builder takes
# any M8 in a rail's path as a blocked stack.
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set via89 [$tech findVia VIA89]
set m8_w 0.36
set m8_pitch 2.16
set m8_space 0.04
set cut_pitch 0.114
set cut_space 0.057
set bucket [expr {round(0.5 * $dbu)}]

proc add_to_buckets {name box} {
  upvar $name buckets
  global bucket
  lassign $box x1 y1 x2 y2
  for {set key [expr {$y1 / $bucket}]} {$key <= $y2 / $bucket} {incr key} {
    dict lappend buckets $key $box
  }
}

proc near_any {name x1 y1 x2 y2 space} {
  upvar $name buckets
  global bucket
  for {set key [expr {($y1 - $space) / $bucket}]} {$key <= ($y2 + $space) / $bucket} {incr key} {
    if {![dict exists $buckets $key]} continue
    foreach box [dict get $buckets $key] {
      lassign $box bx1 by1 bx2 by2
      if {$bx1 < $x2 + $space && $bx2 > $x1 - $space && $by1 < $y2 + $space && $by2 > $y1 - $space} {
        return 1
      }
    }
  }
  return 0
}

# Stacks clear of macro pins. Pins and rows have different pitches, so along
# a pin edge some channel rails run within a track of a pin, and their stacks
# just outside the edge leave the router too little M4 to reach it. It then
# drops onto the pin from M5 and pads the stub for minimum area into the
# macro's obstruction. Every stack with metal on M3 to M7 within 0.5 um of a
# signal pin along the pin's layer, or one track across it, is removed.
set clear_along [expr {round(0.5 * $dbu)}]
set clear_across [expr {round(0.048 * $dbu)}]
set pin_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [list $clear_along $clear_across] dx dy
    } else {
      lassign [list $clear_across $clear_along] dx dy
    }
    set box [$iterm getBBox]
    add_to_buckets pin_boxes [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
      [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
}

proc routing_level {shape} {
  set layer [$shape getTechLayer]
  expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : 0}
}

set crowding {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      foreach shape [$box getViaBoxes] {
        set level [routing_level $shape]
        if {$level >= 3 && $level <= 7
            && [near_any pin_boxes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]} {
          dict set crowding [$box getViaXY] 1
          break
        }
      }
    }
  }
}

# Every via of those stacks above the rails, and the M5 and M6 fill at them
set removed {}
set footprints {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || ![dict exists $crowding [$box getViaXY]]} continue
      if {1 in [lmap shape [$box getViaBoxes] { routing_level $shape }]} continue
      lappend removed $box
      add_to_buckets footprints [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} continue
      if {[near_any footprints [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0]} {
        lappend removed $box
      }
    }
  }
}
foreach box $removed {
  odb::dbSBox_destroy $box
}
puts "pdn: [dict size $crowding] stacks removed beside macro pins"

# Rails, M9 straps, and the M8 and V8 shapes of every stack, by net
set rails {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  dict set straps $net_name {}
  dict set pads $net_name {}
  dict set cuts $net_name {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        foreach shape [$box getViaBoxes] {
          set layer [$shape getTechLayer]
          set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          if {$layer eq $m8} {
            set net_pads [dict get $pads $net_name]
            add_to_buckets net_pads $rect
            dict set pads $net_name $net_pads
          } elseif {$layer eq $v8} {
            set net_cuts [dict get $cuts $net_name]
            add_to_buckets net_cuts $rect
            dict set cuts $net_name $net_cuts
          }
        }
      } elseif {[$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m2} {
        dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $net_name
      }
    }
  }
}

# Straps from the bottom of the core up, on the first free rail of each net
# once a pitch has passed since that net's last strap
set x1 [$core xMin]
set x2 [$core xMax]
set half [expr {round($m8_w / 2 * $dbu)}]
set space [expr {round($m8_space * $dbu)}]
set last {VDD -1e9 VSS -1e9}
set m8_straps {VDD {} VSS {}}
foreach y [lsort -integer [dict keys $rails]] {
  set net_name [dict get $rails $y]
  set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  if {$y - [dict get $last $net_name] < round($m8_pitch * $dbu)} continue
  if {$y - $half < [$core yMin] || $y + $half > [$core yMax]} continue
  set other_pads [dict get $pads $other]
  if {[near_any other_pads $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] $space]} continue
  set own_pads [dict get $pads $net_name]
  if {[near_any own_pads $x1 [expr {$y - $half - $space}] $x2 [expr {$y - $half}] 0]
      || [near_any own_pads $x1 [expr {$y + $half}] $x2 [expr {$y + $half + $space}] 0]} continue
  dict set last $net_name $y
  dict lappend m8_straps $net_name $y
  set rect [list $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
  add_to_buckets other_pads $rect
  dict set pads $other $other_pads
}

# Cuts to M9 in three rows where a strap crosses a strap of its own net, none
# closer than the cut spacing to the cuts of a stack already there
set cut_step [expr {round($cut_pitch * $dbu)}]
set cut_half [expr {round(0.02 * $dbu)}]
set cut_gap [expr {round($cut_space * $dbu)}]
foreach net_name {VDD VSS} {
  set wire [lindex [[$block findNet $net_name] getSWires] 0]
  set net_cuts [dict get $cuts $net_name]
  set count 0
  foreach y [dict get $m8_straps $net_name] {
    odb::dbSBox_create $wire $m8 $x1 [expr {$y - $half}] $x2 [expr {$y + $half}] STRIPE
    foreach strap [dict get $straps $net_name] {
      lassign $strap sx1 sy1 sx2 sy2
      if {$y - $half < $sy1 || $y + $half > $sy2} continue
      foreach row {-1 0 1} {
        set cy [expr {$y + $row * $cut_step}]
        for {set x [expr {$sx1 + round(0.1 * $dbu)}]} {$x <= $sx2 - round(0.1 * $dbu)} {incr x $cut_step} {
          if {[near_any net_cuts [expr {$x - $cut_half}] [expr {$cy - $cut_half}] [expr {$x + $cut_half}] [expr {$cy + $cut_half}] $cut_gap]} continue
          odb::dbSBox_create $wire $via89 $x $cy STRIPE
          incr count
        }
      }
    }
  }
  puts "pdn: $net_name [llength [dict get $m8_straps $net_name]] M8 straps, $count cuts to M9"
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
