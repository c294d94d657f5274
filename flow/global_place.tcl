# Global placement

source flow/libraries.tcl
read_db $build/2_4_scan_swap.odb
read_sdc constraints/pag_func.sdc
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7

# Feet of the south bank channels
# A bank's read data leaves from the lower 37 um of its pin edge, so in the
# south row every slot's read bits meet at the foot of its two channels, and
# its slot select crosses between them there. The banks' output registers and
# the slot selects fill 25 to 31% of a foot. Left free, the placer added
# channel-port FIFOs and channel selects up to 52 to 58% (final-12 and
# final-13), and final-13's routes overflowed at such a foot. A partial
# blockage of 40% over each foot keeps room for the feet's own logic and
# moves the rest up the channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set south_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] - [$core yMin] < $units} {
    lappend south_banks [list [[$inst getBBox] xMin] $inst]
  }
}
set south_banks [lsort -integer -index 0 $south_banks]
set feet 0
foreach iterm [[lindex $south_banks 0 1] getITerms] {
  if {[string match {rd_out*} [[$iterm getMTerm] getName]]} {
    set feet [expr {max($feet, [[$iterm getBBox] yMax])}]
  }
}
set foot_blockages {}
foreach left [lrange $south_banks 0 end-1] right [lrange $south_banks 1 end] {
  set x0 [[[lindex $left 1] getBBox] xMax]
  set x1 [[[lindex $right 1] getBBox] xMin]
  if {$x1 - $x0 > $units} {
    set box [lmap value [list $x0 [$core yMin] $x1 $feet] { expr {$value / double($units)} }]
    lappend foot_blockages [create_blockage -region $box -max_density 40]
    puts "channel foot blockage at [format {%.2f %.2f %.2f %.2f} {*}$box] um"
  }
}

# The cells take about a third of the free core. A density of 0.6 keeps units
# together and leaves the pin channels room for the hold cells in front of
# every macro input.
global_placement -timing_driven -routability_driven -density 0.6

# The blockages only guide this spreading. Legalization, the tree and hold
# repair may use the feet in full.
foreach blockage $foot_blockages {
  odb::dbBlockage_destroy $blockage
}

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
