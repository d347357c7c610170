# Metal2 is the crowded layer under the cells and over the bank pins. These adjustments halved detailed routing
# time at this size against a flat 0.2. They are set only before global routing, so the placer does not read them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
