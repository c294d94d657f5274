# Floorplan: outline, bank rows, keep-out and pins

source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef

read_verilog $build/synth/pag.v
link_design pag
read_sdc constraints/pag_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline, fixed at the second RTL freeze (Design plan, RTL freeze): the core
# is 339.876 x 226.8 um, 3:2 at 58% of the frozen netlist's cells and macros.
# Its height is a whole number of eight rows (2.16 um), so that a bank flush
# with the north edge also has its pins on the 0.048 um M4 tracks.
set site_w 0.054
set row_h 0.27
set core_w 339.876
set core_h 226.8
set margin 2.16
set die_w [expr {$core_w + 2 * $margin}]
set die_h [expr {$core_h + 2 * $margin}]

# A netlist that outgrows the outline must not be laid out in it. The outline
# is fixed by the die-area goal, so a later RTL repair may fill it up to 0.1
# point past 58%, the same tolerance as the 3:2 aspect.
set utilization_limit 0.581
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.2f um, %.2f%% starting utilization" \
  $cell_area $macro_area $core_w $core_h [expr {100 * $utilization}]]
if {$utilization > $utilization_limit} {
  error [format "floorplan: the synthesized area fills %.2f%% of the fixed core, over %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_w}]
set core_ury [expr {$margin + $core_h}]

# Keep-out for the process and thermal monitor: no cells and no signal
# routing, while the M8 and M9 straps still cross it.
set keepout 40.0
set keepout_llx [expr {$die_w - $keepout}]
set keepout_ury $keepout
set box [list [expr {round($keepout_llx * $dbu)}] 0 [expr {round($die_w * $dbu)}] [expr {round($keepout_ury * $dbu)}]]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box
}

# Rows under the keep-out end at its west edge, so that taps stay out of it
set keepout_x [expr {round($keepout_llx * $dbu)}]
set keepout_y [expr {round($keepout_ury * $dbu)}]
foreach row [$block getRows] {
  set bbox [$row getBBox]
  if {[$bbox yMin] >= $keepout_y || [$bbox xMax] <= $keepout_x} continue
  set site [$row getSite]
  set pitch [$row getSpacing]
  set sites [expr {($keepout_x - [$bbox xMin]) / $pitch}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $pitch
}

# Staging banks: two rows of six mirrored pairs. In each pair the west macro is
# flipped so that both pin edges face the shared channel.
proc bank_number {inst} {
  regexp {u_bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> number
  return $number
}
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend banks $inst }
    fakeram7_128x64 { lappend descriptors $inst }
  }
}
set banks [lsort -command {apply {{a b} {expr {[bank_number $a] - [bank_number $b]}}}} $banks]
set descriptors [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $descriptors]

set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]
set channel [expr {270 * $site_w}]
set pair_w [expr {2 * $bank_w + $channel}]

set row_len [expr {6 * $pair_w}]

# The north row is centred. The south row must end before the keep-out, so it
# moves west as far as needed; a west strip too narrow for taps gets no rows.
set north_x [expr {$core_llx + round(($core_w - $row_len) / 2 / $site_w) * $site_w}]
set south_x [expr {min($north_x, $core_llx + floor(($keepout_llx - $row_len - $core_llx) / $site_w) * $site_w)}]
if {$south_x < $core_llx} {
  error "floorplan: the south bank row does not fit west of the keep-out"
}
set north_y [expr {$core_ury - $bank_h}]
set south_y $core_lly

foreach inst $banks {
  set k [bank_number $inst]
  set pair [expr {($k % 12) / 2}]
  if {$k < 12} {
    set x [expr {$north_x + $pair * $pair_w}]
    set y $north_y
  } else {
    set x [expr {$south_x + $pair * $pair_w}]
    set y $south_y
  }
  if {$k % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr {$x + $bank_w + $channel}] $y] -orientation R0
  }
}

# Descriptor macros: a mirrored pair in the central band, under the fourth
# north pair, between the tracker and the sequencer. Eight rows between them
# and the bank row keep the two macros' M4 pins and obstructions apart
# (abutted, the router left spacing markers at the joint); 2.16 um keeps the
# pins on the M4 tracks.
set desc_master [[lindex $descriptors 0] getMaster]
set desc_w [expr {[$desc_master getWidth] / double($dbu)}]
set desc_h [expr {[$desc_master getHeight] / double($dbu)}]
set desc_x [expr {$north_x + 3 * $pair_w}]
set desc_y [expr {$north_y - $desc_h - 8 * $row_h}]
place_macro -macro_name [[lindex $descriptors 0] getName] -location [list $desc_x $desc_y] -orientation MY
place_macro -macro_name [[lindex $descriptors 1] getName] -location [list [expr {$desc_x + $desc_w + $channel}] $desc_y] -orientation R0

foreach inst [concat $banks $descriptors] {
  $inst setPlacementStatus FIRM
}

# Pins. Streams in on the west edge and channel ports out on the east edge,
# both on M4 and M6 across the central band; clocks, resets, TAP and scan on
# the north edge, on M5 over the bank row.
set band_lly [expr {$south_y + $bank_h}]
set band_ury $north_y
set west_ports [get_ports {hw_* rb_* st_*}]
set east_ports [get_ports {ch0_* ch1_* ch2_* ch3_*}]
set_io_pin_constraint -pin_names $west_ports -region [format "left:%.3f-%.3f" $band_lly $band_ury]
set_io_pin_constraint -pin_names $east_ports -region [format "right:%.3f-%.3f" [expr {$keepout_ury + 4}] [expr {$band_ury + 20}]]

# Scan pins in chain order across the north edge, so that each chain can be
# stitched through its own column of the core
set chains 48
set pitch [expr {$core_w / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  set x [expr {$core_llx + ($i + 0.5) * $pitch}]
  place_pin -pin_name "scan_in\[$i\]" -layer M5 -location [list [expr {$x - 0.5}] $die_h] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer M5 -location [list [expr {$x + 0.5}] $die_h] -force_to_die_boundary
}

# Clock on the north edge over the pin channel of the third north pair, next
# to the middle: at the middle it would stand over the joint of two banks, and
# the tree builder then ran its wire about 150 um over the bank row. Down the
# channel it reaches the root in the central band directly.
set clk_x [expr {$north_x + 2 * $pair_w + $bank_w + $channel / 2}]
place_pin -pin_name clk -layer M5 -location [list $clk_x $die_h] -force_to_die_boundary

set north_ports [get_ports {rst_n tck trst_n tap_* scan_en test_mode}]
set_io_pin_constraint -pin_names $north_ports -region top:*
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
