# HOLD ECO ON THE ROUTED DATABASE
# A scripted round on a routed and filled level, ahead of the threshold
# voltage swaps of eco_timing.tcl:
#   1. The routed database is read with every corner of the flow (slow,
#      typical, fast) and the parasitics of its detailed routes from
#      JRE_ECO_SPEF, written in a session of its own by eco_extract.tcl
#      (extraction in this session would drop the router's minimum-area
#      patches from the database that this one writes), and then the flow's
#      SDC with those parasitics (eco_load.tcl).
#   2. Fill cells are removed, the global router is started incrementally,
#      and the resizer repairs hold to JRE_ECO_HOLD_MARGIN at every corner
#      while keeping JRE_ECO_SETUP_MARGIN of setup (both in ps).
#   3. The new buffers are legalized with every other cell locked, the wires
#      of each net whose pins changed are removed, and the incremental global
#      route and the detailed router route those nets only, together with
#      any net that the repair left without its wire.
#   4. Fill goes back, supplies are connected, and the router's remaining
#      violations are counted from its report; the stage fails on any.
# The signal nets that the report of the detailed route which made the
# database (JRE_ECO_DRC_IN) names in a violation are routed again in the
# same call, so that the round also takes up violations that predate it: the
# top's route at 601007f ended its 30 passes with 3 M3 spacing violations
# between VSS and two scan-enable nets. A power or ground net there is never
# routed again, only the signal net beside it. A database whose worst hold
# already meets the margin and whose route left no violation is written as
# read.
# Run through ORFS's "run" target, so that load_design reads the corners;
# the caller checks for "jre eco: written".
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_drc_nets.tcl]
source [file join [file dirname [info script]] eco_load.tcl]

proc jre_eco_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "jre eco: $name is not set"
  }
  return $::env($name)
}

set eco_in [jre_eco_env JRE_ECO_IN]
set eco_spef [jre_eco_env JRE_ECO_SPEF]
set eco_out [jre_eco_env JRE_ECO_OUT]
set hold_margin [jre_eco_env JRE_ECO_HOLD_MARGIN]
set setup_margin [jre_eco_env JRE_ECO_SETUP_MARGIN]
set fill_masters [jre_eco_env JRE_ECO_FILL_CELLS]
set drc_in [jre_eco_env JRE_ECO_DRC_IN]
file delete -force $eco_out


jre_eco_load $eco_in
set_thread_count $::env(NUM_CORES)
read_spef $eco_spef
jre_eco_constraints
set block [ord::get_db_block]
set drc_nets [jre_eco_drc_nets $block $drc_in]

proc jre_eco_slacks { when } {
  puts "jre eco: slacks $when"
  foreach corner $::env(CORNERS) {
    puts "jre eco: corner $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

jre_eco_slacks "before"

# A database that already holds the margin at every corner and whose route
# left no violation is written as read: no cell, fill or wire changes
set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd "min"]]
puts "jre eco: worst hold [format %.1f $worst_hold] ps against a margin of $hold_margin ps"
if { $worst_hold >= $hold_margin && [llength $drc_nets] == 0 } {
  write_db $eco_out
  puts "jre eco: no hold repair needed, 0 hold buffers added"
  puts "jre eco: written [file tail $eco_out]"
  exit
}

set cells_before [llength [$block getInsts]]
set pins_before [jre_eco_route_pins $block]

set fill_removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $fill_masters } {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "jre eco: $fill_removed fill cells removed"
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts [$inst getName] 1
}

set wired_before {}
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    lappend wired_before [$net getName]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

# The resizer can drop the wire of a net whose pins it leaves as they were
# (two such nets were left open at ca96c26), so those are routed again too.
set unwired {}
foreach name $wired_before {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] eq "NULL" } {
    lappend unwired $name
  }
}
puts "jre eco: [llength $unwired] nets lost their wire in the repair and are routed again: [lrange $unwired 0 9]"
set drc_nets [concat $drc_nets $unwired]

set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $old_insts [$inst getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_cells $inst
  }
}
puts "jre eco: [llength $new_cells] hold buffers added"

if { [llength $new_cells] > 0 } {
  detailed_placement -max_displacement {40 10}
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

set drc_report [file join $::env(REPORTS_DIR) 6_0_hold_drc.rpt]
set violations [jre_eco_route $block $pins_before $drc_report $drc_nets]
if { $violations > 0 } {
  error "jre eco: the detailed router left $violations violations ($drc_report)"
}

filler_placement $fill_masters
global_connect
puts "jre eco: [expr {[llength [$block getInsts]] - $cells_before}] cells more than before, fill included"
write_db $eco_out
puts "jre eco: written [file tail $eco_out]"
