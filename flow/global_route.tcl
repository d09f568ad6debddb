source $::env(XPC_ROOT)/flow/layer_rc.tcl

# relieve the lower layers ahead of detailed routing
# At 0.5 on Metal3 and 0.15 above, the block routed from the sources with the clip logic overflowed by 60 at the
# mouth of the band under the lowest east macro, where the south pins meet the band's nets.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.1
