# routing layers and their derating
# signals on M2 to M7, clocks on M4 to M7; M2 and M3 keep the most in hand, since pin access
# and short local wiring crowd them and detailed routing slows there
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1
