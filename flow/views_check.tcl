# Read-back of the hand-off views by the open tools, one check a session (VIEW_CHECK)

set check $::env(VIEW_CHECK)
set views $::env(VIEWS_BUILD)
set lef_dir $::env(PLATFORM_DIR)/lef
set corners {slow typical fast}
set modes {func shift mbist}

proc fail {text} {
  puts "views: FAIL $text"
  exit 1
}

proc um {value} {
  global dbu
  format %.3f [expr {$value / double($dbu)}]
}

if {$check eq "abstract"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  read_lef $views/pag.lef
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster pag]
  if {$master eq "NULL"} { fail "pag.lef holds no macro pag" }
  if {[$master getType] ne "BLOCK"} { fail "pag is of class [$master getType], not BLOCK" }
  set width [$master getWidth]
  set height [$master getHeight]

  # Signal pins on an edge, supply pins on M9
  set signals {}
  set supplies {}
  set edges {west 0 east 0 north 0 south 0}
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {$type in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $shapes { [$shape getTechLayer] getName }]]
      if {$layers ne "M9"} { fail "supply pin $name has shapes on $layers" }
      lappend supplies "$name ($type, [llength [$mterm getMPins]] ports)"
      continue
    }
    lappend signals $name
    foreach shape $shapes {
      set touching {}
      if {[$shape xMin] == 0} { lappend touching west }
      if {[$shape xMax] == $width} { lappend touching east }
      if {[$shape yMax] == $height} { lappend touching north }
      if {[$shape yMin] == 0} { lappend touching south }
      if {[llength $touching] != 1} { fail "pin $name does not touch exactly one edge" }
      dict incr edges [lindex $touching 0]
      dict incr pin_layers [[$shape getTechLayer] getName]
    }
  }
  if {[llength $supplies] != 2} { fail "pag.lef has [llength $supplies] supply pins, not VDD and VSS" }
  puts "views: pag.lef [um $width] x [um $height] um, [llength $signals] signal pins, by edge [join [dict values $edges] /] (west/east/north/south)"
  puts "views: pag.lef signal pin layers [join [lmap {layer count} $pin_layers { list $layer $count }] {, }]"
  puts "views: pag.lef supply pins [join $supplies {, }] on M9"

  # Obstructions: what each routing layer leaves open, found on the grid that
  # the rectangles' own edges make
  set obs {}
  foreach shape [$master getObstructions] {
    dict lappend obs [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  set top_level 0
  foreach name [dict keys $obs] {
    set layer [$tech findLayer $name]
    if {[$layer getType] ne "ROUTING"} { fail "pag.lef obstructs $name, which is no routing layer" }
    set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
  }
  set blocked {}
  set openings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    set name [$layer getName]
    if {![dict exists $obs $name]} { fail "pag.lef leaves $name unobstructed" }
    set rects [dict get $obs $name]
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach rect $rects {
      lassign $rect x1 y1 x2 y2
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    set box {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        set covered 0
        foreach rect $rects {
          lassign $rect x1 y1 x2 y2
          if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} { set covered 1; break }
        }
        if {$covered} continue
        set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        set area [expr {$area + double([lindex $cell 2] - [lindex $cell 0]) * ([lindex $cell 3] - [lindex $cell 1])}]
        if {$box eq ""} {
          set box $cell
        } else {
          set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
                     [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
        }
      }
    }
    if {$area == 0} {
      lappend blocked $name
      continue
    }
    lassign $box x1 y1 x2 y2
    if {$area != double($x2 - $x1) * ($y2 - $y1)} { fail "the opening on $name is not one rectangle" }
    dict lappend openings $box $name
  }
  # The keep-out: one corner of the die open on the lower layers, and the
  # layers of the grid's straps blocked over it
  if {[dict size $openings] != 1} { fail "pag.lef has [dict size $openings] different openings, not one keep-out" }
  lassign [dict keys $openings] box
  set names [dict get $openings $box]
  lassign $box x1 y1 x2 y2
  if {!(($x1 == 0 || $x2 == $width) && ($y1 == 0 || $y2 == $height))} { fail "the opening of pag.lef lies at no corner of the die" }
  set lowest_blocked [tcl::mathfunc::min {*}[lmap name $blocked { [$tech findLayer $name] getRoutingLevel }]]
  set highest_open [tcl::mathfunc::max {*}[lmap name $names { [$tech findLayer $name] getRoutingLevel }]]
  if {![llength $blocked] || $lowest_blocked < $highest_open} { fail "pag.lef blocks [join $blocked {, }] below an open layer" }
  puts "views: pag.lef open on [join $names {, }] from ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
  puts "views: pag.lef blocked over the whole die on [join $blocked {, }]"

  # Timing models: the same pins as the abstract, and the clocks' insertion
  proc tree_path {text pin kind} {
    set start [string first "pin(\"$pin\")" $text]
    set at [string first "timing_type : $kind;" $text $start]
    if {$start < 0 || $at < 0} { return {} }
    regexp -start $at {cell_rise\([^)]*\) \{\s*values\("([^"]*)"\)} $text -> values
    set values [split $values ,]
    return [format "%.1f to %.1f" [lindex $values 0] [lindex $values end]]
  }
  set lef_pins [lsort $signals]
  foreach corner $corners {
    set lib $views/pag_$corner.lib
    read_liberty $lib
    set cell [get_lib_cells -quiet pag_$corner/pag]
    if {$cell eq ""} { fail "[file tail $lib] holds no cell pag in a library pag_$corner" }
    set names [lmap pin [get_lib_pins pag_$corner/pag/*] { get_name $pin }]
    set lib_pins [lsearch -all -inline -not -regexp $names {^[^\[]+$}]
    set buses [lsort -unique [lmap bit $lib_pins { regsub {\[\d+\]$} $bit {} }]]
    foreach name [lsearch -all -inline -regexp $names {^[^\[]+$}] {
      if {$name ni $buses} { lappend lib_pins $name }
    }
    set lib_pins [lsort $lib_pins]
    if {$lib_pins ne $lef_pins} { fail "[file tail $lib] and pag.lef have different pins" }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    puts "views: [file tail $lib] [llength $lib_pins] pins as in pag.lef; clock tree, min and max, over the table's input slews: clk [tree_path $text clk min_clock_tree_path] and [tree_path $text clk max_clock_tree_path] ps, tck [tree_path $text tck min_clock_tree_path] and [tree_path $text tck max_clock_tree_path] ps"
  }
}

if {$check eq "power"} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [glob $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_128x64.lef] {
    read_lef $lef
  }
  read_verilog $views/pag_pwr.v
  link_design pag
  set block [ord::get_db_block]
  foreach name {VDD VSS} {
    if {[$block findBTerm $name] eq "NULL"} { fail "pag_pwr.v has no port $name" }
  }

  # Every supply pin of every instance on its own net
  set tied 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
      incr tied
    }
  }
  puts "views: pag_pwr.v [llength [$block getInsts]] instances and [llength [$block getBTerms]] ports; $tied supply pins, each on VDD or VSS"
}

if {$check eq "timing"} {
  set corner $::env(VIEW_CORNER)
  set libs [concat $::env(LIBS_[string toupper $corner]) $::env(MACRO_LIBS)]
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $views/pag.v
  link_design pag
  read_spef $views/pag_$corner.spef

  # Each mode's constraints as written, without the sign-off procedures
  foreach mode $modes {
    set sdc $views/pag_$mode.sdc
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*source\s} $text] || [string match *at_mean_arrival* $text]} {
      fail "[file tail $sdc] still needs the sign-off procedures"
    }
    read_sdc -mode $mode $sdc
  }
  foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
  }
  foreach mode $modes {
    set scene ${mode}_$corner
    puts [format "views: %s with pag.v, pag_%s.spef and pag_%s.sdc: setup %.1f ps, hold %.1f ps" \
      $scene $corner $mode [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
}
