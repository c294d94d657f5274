# Scan flops: every flop but the reset synchronizers becomes its SDFH twin

source flow/libraries.tcl
read_db $build/2_3_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

# The two stages of each reset synchronizer stay plain flops, because a chain
# through them would reset the core while shifting. They are found by their
# register names.
set sync_stages {}
foreach inst [$block getInsts] {
  if {[string match *rst_sync_q* [$inst getName]]} {
    lappend sync_stages $inst
  }
}
if {[llength $sync_stages] != 4} {
  error "scan: expected the four reset synchronizer stages, found [llength $sync_stages]"
}
puts "scan: reset synchronizer stages [lmap inst $sync_stages { $inst getName }]"

# Scan enable reaches every scan flop; the chains are stitched after placement.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    if {[string match DFF* $name] || [string match ASYNC* $name]} {
      lappend left $name
    }
    continue
  }
  if {$inst in $sync_stages} continue

  # The scan twin has two more pins, so the flop is rebuilt under its own name
  # rather than swapped in place.
  set inst_name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $inst_name]
  foreach {pin net} $pins {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped"
if {[llength $left]} {
  error "scan: flops without a scan twin: [lsort -unique $left]"
}

# The rebuilt flops come without supply connections, and the grid's rules (kept
# in the database) are run again to join them to VDD and VSS.
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  error "scan: $unpowered supply pins left unconnected"
}

write_db $build/2_4_scan_swap.odb
write_def $build/2_4_scan_swap.def
