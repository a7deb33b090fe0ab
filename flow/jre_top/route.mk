# ROUTING
# The global router takes the layers near its highest one as blocked over a
# macro, so it gets M9 as its top layer, with no capacity on M8 and M9, and
# the bank scan nets find M7 over the banks (grt_layers.tcl). Even so it
# sends some of them sideways over the banks, so global routing and repair
# leave those 128 nets out, and the detailed router gets straight guides
# for them and keeps to M2 to M7 (drt_prepare.tcl, scan_guides.tcl). Global
# routing goes on with what congestion is left, for the detailed router to
# resolve, after ten rounds. With the 28 um spine nothing is left, so the
# repair after global routing runs again: the routed top of the third pass,
# built without it, missed hold and slew only on nets that repair had last
# seen with placement's estimate. The incremental passes around it take the
# flow's own global router (grt_layers.tcl wraps them only while the repair
# is skipped). ASAP7 has no antenna rules and the platform no diode cell
# (GRT-0246), so antenna repair is skipped; check_antennas found no
# violation.
export PRE_GLOBAL_ROUTE_TCL = $(JRE_TOP_HOOKS)/grt_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(JRE_TOP_HOOKS)/drt_prepare.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_ANTENNA_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 30
