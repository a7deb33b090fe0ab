# GLOBAL ROUTING LAYERS
# The global router takes the layers near its highest one as blocked over a
# macro. With M7 as the highest layer it found no vertical track over the
# banks, and routed the bank scan nets round them on M2 to M6 against zero
# capacity (9,148 overflowed gcells in the first full pass). Probes with
# only the 128 bank scan nets (runs record of the top's route): M7 on top
# gave 4,729 overflowed gcells; M8 on top with no capacity on it, 513, and
# still 728 over the north banks once each pin had a column of its own; M9
# on top with no capacity on M8 and M9 gave none. So global routing gets M9
# as its top layer and no capacity on M8 and M9, which keeps every signal on
# M2 to M7, and the detailed router is held to M7 in drt_prepare.tcl.
#
# The clock nets above the leaves (the trunk, the column drivers' nets to
# the taps and the banks' clock buffers, and the inner nets of the trees
# below the taps) route on M5 to M7: the global router keeps a clock net to
# this range when it drives no register's clock pin. The nets from the
# banks' clock buffers to their pins are leaves, because the bank's timing
# view marks clk_core as a register clock, and take the signal layers. The
# platform sets M4 to M7 at the floorplan, and in make signoff at c20e8d4 the
# trunk's nets got M4 guides and were routed on M2 to M5 in pieces of about
# 4 um joined by vias: 100 um of the west half to a column driver took 31.7
# ps of wire against 21.0 ps at 83b6ef8 (runs record of the top's clock
# insertion). The trunk runs east to west, so it takes M6, which has about
# 60 % of M4's resistance per um and a quarter of M2's in the platform's
# layer table.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M9 -clock M5-M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M9 1.0

# Even so the global router sends some bank scan nets sideways over a bank,
# and its incremental passes after repair then spend their time on that
# congestion. So these 128 nets are marked special for global routing, which
# leaves them out; repair leaves them alone too, so that no buffer lands
# over a bank; and before detailed routing they become ordinary nets again
# with straight guides (drt_prepare.tcl, scan_guides.tcl).
set jre_scan_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [regexp {^bank_scan_(?:in|out)\[[0-9]+\]$} [$net getName]] } {
    $net setSpecial
    $net setDoNotTouch 1
    incr jre_scan_nets
  }
}
if { $jre_scan_nets != 128 } {
  error "grt_layers: $jre_scan_nets bank scan nets, not 128"
}
puts "jre grt: 128 bank scan nets left to the detailed router"

# The flow's incremental passes of global routing (after repair and power
# recovery) take no arguments from GLOBAL_ROUTE_ARGS and stop on any
# congestion left (GRT-0232, GRT-0116), even with no net changed; allowed,
# the pass left no routes for the parasitic estimate after it (EST-0005).
# When the repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR),
# nothing changes between the start and the end of a pass: the wrapper
# below then turns the passes into nothing, and fails if a cell was added or
# removed in between.
if { $::env(SKIP_INCREMENTAL_REPAIR) && [info commands jre_global_route_stock] eq "" } {
  rename global_route jre_global_route_stock
  proc global_route { args } {
    set insts [llength [[ord::get_db_block] getInsts]]
    if { "-start_incremental" in $args } {
      set ::jre_incremental_insts $insts
      puts "jre grt: incremental pass skipped, $insts instances"
      return
    }
    if { "-end_incremental" in $args } {
      if { $insts != $::jre_incremental_insts } {
        error "jre grt: $::jre_incremental_insts instances at the start of an incremental pass, $insts at its end"
      }
      return
    }
    uplevel 1 [list jre_global_route_stock {*}$args]
  }
}
