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
source [file join [file dirname [info script]] scan_guides.tcl]
