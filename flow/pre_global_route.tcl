# layer adjustments
# M2 carries most pin access and M3 most short hops, so global routing leaves
# them more room than the layers above to keep detailed routing short.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2
