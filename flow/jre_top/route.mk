# ROUTING
# The global router takes the layers near its highest one as blocked over a
# macro, so it gets M9 as its top layer, with no capacity on M8 and M9, and
# the bank scan nets find M7 over the banks (grt_layers.tcl). The detailed
# router is held to M2 to M7 by its own arguments. Global routing stops on
# congestion, since a congested route only costs a long detailed route.
export PRE_GLOBAL_ROUTE_TCL = $(JRE_TOP_HOOKS)/grt_layers.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export DETAILED_ROUTE_ARGS = -bottom_routing_layer $(MIN_ROUTING_LAYER) -top_routing_layer $(MAX_ROUTING_LAYER) \
  -droute_end_iter 30 -verbose 1 -drc_report_iter_step 5
