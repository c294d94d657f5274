# Reports on the placed design: timing at the slow corner and congestion

source flow/libraries.tcl
read_db $build/3_place.odb
read_sdc constraints/pag_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

report_worst_slack -max > $reports/place_timing.rpt
report_tns >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area > $reports/place_area.rpt

# Worst setup slack by unit: the first level of the endpoint's name
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [regsub {\[[0-9]+\]$} [lindex [split $pin ./] 0] ""]
  set slack [get_property $path slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [expr {[dict exists $worst $unit] ? [lindex [dict get $worst $unit] 1] + 1 : 1}]]
  } else {
    dict set worst $unit [list [lindex [dict get $worst $unit] 0] [expr {[lindex [dict get $worst $unit] 1] + 1}]]
  }
}
set channel [open $reports/place_slack_by_unit.rpt w]
puts $channel [format "%-20s %10s %8s" unit "worst ps" failing]
foreach {unit figures} [lsort -stride 2 -index {1 0} -real $worst] {
  puts $channel [format "%-20s %10.1f %8d" $unit {*}$figures]
}
close $channel

# Congestion from a trial global route, which is not kept; make copies its
# table from the log
global_route -allow_congestion -verbose
