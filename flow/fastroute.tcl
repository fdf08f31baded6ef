# Global routing capacity kept back on each layer. Run 009's trials on one tree-built database (110 um channels)
# ended five iterations with a total overflow of 1,601 at 0.5, 0.5, 0.15 and 0.15 on Metal2 to Metal5, and of 11 at
# 0.3, 0.3, 0.1 and 0.05, with the tree's non-default rules released in both (flow/pre_grt.tcl). Detailed routing of
# run 009 at those figures then left 45,050 violations after two iterations, 90% of them shorts and spacing on Metal2,
# so Metal2 keeps half its tracks back. With 0.5 on Metal2, run 009's variant r2 routed globally without overflow.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
