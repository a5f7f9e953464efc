# ROUTING RESOURCES
# Pin access crowds M2 and M3 under the cells, so global routing leaves more of them free than of the layers
# above, which eases detailed routing there.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20
set_routing_layers -signal M2-M7 -clock M4-M7
