# Standard-cell and clock-tree power of a database with a built tree, at TT on
# the placement's estimates, under the activity of a sign-off power run
#
# Inputs (environment): ODB, the database; ACTIVITY, the activity file of a
# sign-off run (its set lines are read, the rest is skipped); LIBS_TYPICAL,
# MACRO_LIBS, SDC_FUNC and PLATFORM_DIR as the flow sets them; TAG, a label.
#
# The activity names the pins of the final netlist. Registers, gates and logic
# keep their names from layout to layout, but the tree's buffers do not, so
# each tree buffer takes the clock rate of the gate that its branch starts at
# (the core clock's on the ungated trunk).

foreach lib [concat $::env(LIBS_TYPICAL) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Activity of the sign-off run, in transitions per second
array set rate {}
set lines 0
set activity [open $::env(ACTIVITY)]
while {[gets $activity line] >= 0} {
  if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} continue
  set rate([subst -nocommands -novariables $key]) [list $density $duty]
  incr lines
}
close $activity
if {!$lines || ![info exists rate(clk)]} { error "no activity lines, or none for clk, in $::env(ACTIVITY)" }
set period [expr {2.0 / [lindex $rate(clk) 0]}]

set found 0
set missing 0
foreach key [array names rate] {
  set dot [string last . $key]
  if {$dot < 0} continue
  set name "[string map {[ \\[ ] \\]} [string range $key 0 [expr {$dot - 1}]]]/[string range $key [expr {$dot + 1}] end]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  lassign $rate($key) density duty
  set_power_activity -pins [list $pin] -activity [expr {$density * $period}] -duty $duty
  incr found
}
puts "activity on $found pins; $missing pins of the activity are not in this layout"

# Tree buffers at their gate's rate
proc branch_gate {inst} {
  while 1 {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq "" || [set driver [$net getFirstOutput]] eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::env(CLOCK_GATE_CELLS) $master]} { return [$inst getName] }
    if {![string match BUF* $master]} { return "" }
  }
}

set tree_pattern {^(clkbuf_|clk_root|sram_clkbuf|clone_[0-9]+_clk_root)}
set block [ord::get_db_block]
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $tree_pattern $name] || [string match *tck $name]} continue
  set gate [branch_gate $inst]
  set key [expr {$gate eq "" ? "clk" : "[string map {\\ {}} $gate].GCLK"}]
  if {![info exists rate($key)]} { error "no activity for $key" }
  lassign $rate($key) density duty
  set pins [get_pins -of_objects [sta::find_instance $name] -filter "direction != internal"]
  set_power_activity -pins $pins -activity [expr {$density * $period}] -duty $duty
  incr buffers
}

# Sums
set cells 0.0
set tree 0.0
foreach inst [$block getInsts] {
  if {[regexp {^(fakeram|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set power [tcl::mathop::+ {*}[lrange [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 0 2]]
  set cells [expr {$cells + $power}]
  if {[regexp $tree_pattern [$inst getName]] && ![string match *tck [$inst getName]]} { set tree [expr {$tree + $power}] }
}
puts [format "tree_power %s: standard cells %.3f mW, core clock tree %.3f mW in %d buffers" \
  $::env(TAG) [expr {$cells * 1e3}] [expr {$tree * 1e3}] $buffers]
