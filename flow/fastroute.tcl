# Global routing capacity kept back on each layer. Run 009's trials on one tree-built database (110 um channels)
# ended five iterations with a total overflow of 1,601 at 0.5, 0.5, 0.15 and 0.15 on Metal2 to Metal5, and of 11
# at the adjustments below, with the tree's non-default rules released in both (flow/pre_grt.tcl). Metal2 and
# Metal3 keep the most back, because the pin access and the detailed router's jogs use them.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
