# Before global routing: capacity of each layer for the router
# M2 and M3 keep a quarter of their tracks for pin access and the cells'
# own wires; above them the only cuts are the straps, which the router
# already counts.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.12
