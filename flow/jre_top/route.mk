# ROUTING
# The global router takes the layers near its highest one as blocked over a
# macro, so it gets M9 as its top layer, with no capacity on M8 and M9, and
# the bank scan nets find M7 over the banks (grt_layers.tcl). Even so it
# sends some of them sideways over the banks, so global routing and repair
# leave those 128 nets out, and the detailed router gets straight guides
# for them and keeps to M2 to M7 (drt_prepare.tcl, scan_guides.tcl). Global
# routing goes on with what congestion is left, for the detailed router to
# resolve.
export PRE_GLOBAL_ROUTE_TCL = $(JRE_TOP_HOOKS)/grt_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(JRE_TOP_HOOKS)/drt_prepare.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 30
