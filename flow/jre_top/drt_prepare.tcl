# DETAILED ROUTING
# Signals stay on M2 to M7; M8 and M9 carry only the supply mesh. Global
# routing saw M9 as its top layer with no capacity on M8 and M9
# (grt_layers.tcl); the detailed router takes its layers from the same
# setting, so it is set back here. Then the bank scan nets, which global
# routing left out as special nets, become ordinary nets with straight
# guides over the banks (scan_guides.tcl).
# The detailed router runs on twelve threads, pinned here, while nothing
# else runs: at four it is most of the top's flow time.
set_thread_count 12
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A pin on M7 at the die's edge can still get a global route guide on M8
# for its access (ptn_data[115] in the second layout pass), which the
# detailed router refuses (DRT-0155). Such guides go down to M7.
set tech [[ord::get_db] getTech]
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set lowered 0
foreach net [[ord::get_db_block] getNets] {
  set guides {}
  set above 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set via_layer [$guide getViaLayer]
    if { [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
      set layer $top_layer
      incr above
    }
    if { $via_layer ne "NULL" && [$via_layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
      set via_layer $top_layer
    }
    lappend guides [list $layer $via_layer [$guide getBox] [$guide isCongested]]
  }
  if { $above } {
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    incr lowered $above
  }
}
puts "jre drt: $lowered guides above $::env(MAX_ROUTING_LAYER) lowered to it"
source [file join [file dirname [info script]] scan_guides.tcl]
