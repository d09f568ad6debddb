source $::env(XPC_ROOT)/flow/layer_rc.tcl

# relieve the lower layers ahead of detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
