# routing layers and capacity
# Signals use M2 to M7 and clocks M4 to M7. Part of every layer is kept back for
# the detailed router: a quarter of M2 and M3, where the pins are reached, and
# 15% above them, where routes run long and straight.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_routing_layers -signal M2-M7
set_routing_layers -clock M4-M7
