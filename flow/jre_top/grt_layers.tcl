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
# M2 to M7, and the detailed router is held to M7 in drt_layers.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M9
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M9 1.0
