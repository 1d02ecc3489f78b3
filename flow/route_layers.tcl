# Global routing layers and reserves, for the flow's global route and our own

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Over the bank rows M6 is the only horizontal layer, and the pin wires leave the channels
# on it. It has no cell pins to reach, so it keeps a smaller reserve.
set_global_routing_layer_adjustment M6 0.20

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
