# Hand-off views of the final layout, one step a session (VIEW_STEP)

set step $::env(VIEW_STEP)
set views $::env(VIEWS_BUILD)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set_thread_count $::env(VIEWS_THREADS)

# Libraries of one corner. The constraints are written at the slow corner, so
# the port budgets' reference register is the one nearest the mean arrival there.
set corner [expr {$step eq "timing" ? $::env(VIEW_CORNER) : "slow"}]
foreach lib [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEWS_FROM)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# One supply pin a net
# The grid stage makes a port of every bump (VDD_bump_0 and so on), which
# would give the abstract, the netlist and the timing model 17 supply ports a
# net. The chip connects the block by net, so each net gets one pin with a
# port for every bump. Nothing is written back to the database.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pads {}
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set boxes {}
      foreach shape [$pin getBoxes] {
        lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      lappend pads $boxes
    }
    odb::dbBTerm_destroy $term
  }
  set term [odb::dbBTerm_create $net $net_name]
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  foreach boxes $pads {
    set pin [odb::dbBPin_create $term]
    foreach shape $boxes { odb::dbBox_create $pin {*}$shape }
    $pin setPlacementStatus FIRM
  }
  puts "views: $net_name has [llength $pads] bump pads"
}

if {$step eq "abstract"} {
  # Abstract
  # The writer blocks every layer in use over the whole die. The edit keeps the
  # routing layers only and opens the keep-out on the layers that the floorplan
  # obstructs there (M1 to M7), for the chip's monitor. M8 and M9 stay blocked
  # over it, since the block's straps cross it.
  write_abstract_lef -bloat_occupied_layers $views/pag.lef.written

  set keepout {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $keepout] != 1} {
    error "views: expected one placement blockage (the keep-out), found [llength $keepout]"
  }
  lassign [lindex $keepout 0] kx1 ky1 kx2 ky2
  set open_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [lindex $keepout 0]} {
      lappend open_layers [[$box getTechLayer] getName]
    }
  }

  set die [$block getDieArea]
  set die_w [$die xMax]
  set die_h [$die yMax]
  set around {}
  foreach rect [list [list 0 0 $kx1 $die_h] [list $kx2 0 $die_w $die_h] \
                  [list $kx1 0 $kx2 $ky1] [list $kx1 $ky2 $kx2 $die_h]] {
    lassign $rect x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} { lappend around $rect }
  }
  proc lef_rect {rect} {
    global dbu
    return "      RECT [join [lmap value $rect { format %.3f [expr {$value / double($dbu)}] }]] ;"
  }

  set channel [open $views/pag.lef.written]
  set text [read $channel]
  close $channel
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "views: the written abstract has no OBS section"
  }
  set layers [regexp -all -inline -line {^\s*LAYER (\S+) ;} [string range $text {*}$span]]
  set obs "\n  OBS\n"
  foreach {line name} $layers {
    if {[$tech findLayer $name] eq "NULL" || [[$tech findLayer $name] getType] ne "ROUTING"} continue
    append obs "    LAYER $name ;\n"
    set rects [expr {$name in $open_layers ? $around : [list [list 0 0 $die_w $die_h]]}]
    foreach rect $rects { append obs "[lef_rect $rect]\n" }
  }
  append obs "  END\n"
  set channel [open $views/pag.lef w]
  puts -nonewline $channel [string replace $text {*}$span $obs]
  close $channel
  file delete $views/pag.lef.written
  puts "views: abstract open over the keep-out on [join $open_layers], blocked elsewhere on every routing layer in use"

  # Netlists, without fillers, as the final stage writes them
  write_verilog -remove_cells $::env(FILL_CELLS) $views/pag.v
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $views/pag_pwr.v
}

if {$step eq "constraints"} {
  # One mode's constraints on the routed clock tree
  # The port budgets count from the register nearest the mean clock arrival,
  # which the constraints find through sign-off's procedures, so they are read
  # with the layout's own extraction in place. The written file names that
  # register and sources nothing.
  set mode $::env(VIEW_MODE)
  extract_parasitics -ext_model_file $rules
  write_spef $views/pag_$mode.spef.scratch
  read_spef $views/pag_$mode.spef.scratch
  file delete $views/pag_$mode.spef.scratch
  set ::clock_tree_built 1
  read_sdc $::env(SDC_[string toupper $mode])
  puts [format "views: %s at %s, setup %.1f ps, hold %.1f ps" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
  write_sdc $views/pag_$mode.sdc.written

  # The writer names the slow library in every set_driving_cell, which no
  # other corner has loaded; without it the drivers hold at every corner.
  set channel [open $views/pag_$mode.sdc.written]
  set text [read $channel]
  close $channel
  file delete $views/pag_$mode.sdc.written
  regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
  if {[regexp -line {^\s*source\s} $text]} {
    error "views: the written constraints of $mode source a file"
  }
  set channel [open $views/pag_$mode.sdc w]
  puts -nonewline $channel $text
  close $channel

  # The timing models are made from the func constraints without drivers,
  # because write_timing_model counts an input's driving cell into every arc
  # that starts there.
  if {$mode eq "func"} {
    set channel [open $views/pag_func_model.sdc w]
    puts -nonewline $channel [join [lsearch -all -inline -not -regexp [split $text \n] {^set_driving_cell }] \n]
    close $channel
  }
}

if {$step eq "timing"} {
  # One corner: the layout's own extraction, then the timing model on it.
  # The kit's extraction rules hold one process model, so every corner gets
  # the same wires and only the cells' libraries differ.
  extract_parasitics -ext_model_file $rules
  write_spef $views/pag_$corner.spef
  read_spef $views/pag_$corner.spef
  read_sdc $views/pag_func_model.sdc
  puts [format "views: func at %s, setup %.1f ps, hold %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]
  write_timing_model -library_name pag_$corner -cell_name pag $views/pag_$corner.lib
}
