# ROUTING
# Global routing of the first full pass left about 9,000 overflowed gcells,
# nearly all on the 64 bank scan nets, which run on M7 over the banks to
# their hold and port buffers in the spine. Global routing goes on to
# detailed routing with that congestion, so that the router's real tracks
# decide, and the detailed router stops after 20 iterations.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export DETAILED_ROUTE_END_ITERATION = 20
