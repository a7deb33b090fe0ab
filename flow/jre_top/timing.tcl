# Functional-mode timing of the placed top at the slow corner alone, with
# placement parasitics and the project's own SDC (derates and uncertainty
# included), as sign-off will read it.
foreach lib $::env(JRE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(JRE_ODB)
foreach sdc $::env(JRE_SDC) {
  read_sdc $sdc
}
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set report $::env(JRE_REPORT)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report

puts "jre timing: worst setup slack [format %.1f [sta::worst_slack -max]] ps,\
  TNS [format %.1f [sta::total_negative_slack -max]] ps"
puts "jre timing: worst hold slack [format %.1f [sta::worst_slack -min]] ps (slow corner, ideal clocks)"
foreach clock {clk_core clk_ctl clk_pt} {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -to [get_clocks $clock]]
  if { [llength $paths] > 0 } {
    set path [lindex $paths 0]
    puts "jre timing: $clock worst [format %.1f [get_property $path slack]] ps,\
      [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# Size, counted without the banks
set cells 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
}
set dbu [$block getDbUnitsPerMicron]
puts "jre timing: $cells cells of the top, [format %.0f [expr { $area / $dbu / $dbu }]] um2"
