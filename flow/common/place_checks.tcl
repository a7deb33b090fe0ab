source [file join [file dirname [info script]] checks.tcl]

# LEGALITY AND SUPPLIES
# Repair adds buffers after the grid was built, so they are joined to the
# supplies before the check.
global_connect
jre_check_supplies place
jre_check_macros place
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_grid_$net.rpt
}
jre_check_setup place

# TIMING AT THE SLOW CORNER
set slow_report $::env(REPORTS_DIR)/3_place_slow_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $slow_report
report_worst_slack -max -digits 3
report_tns -digits 3

# Paths within 5 % of the period of failing are counted by the units that
# start and end them, so that the RTL can be fixed at the cause.
proc jre_unit { name } {
  set parts [split $name ./]
  return [expr { [llength $parts] > 2 ? [lindex $parts 0] : "(bank)" }]
}

set margin [expr { 0.05 * [get_property [get_clocks clk_core] period] }]
set groups {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
                -endpoint_path_count 1 -slack_max $margin] {
  set from [jre_unit [get_full_name [get_property $path startpoint]]]
  set to [jre_unit [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  set key "$from -> $to"
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack]
  }
  lassign [dict get $groups $key] count worst
  dict set groups $key [list [expr { $count + 1 }] [expr { min($worst, $slack) }]]
}
set summary [open $::env(REPORTS_DIR)/3_place_slow_groups.rpt w]
puts $summary [format "%-40s %8s %10s" "start unit -> end unit" endpoints "worst"]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count worst
  puts $summary [format "%-40s %8d %10.3f" $key $count $worst]
}
close $summary
