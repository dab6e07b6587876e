# ECO 3 settings, sourced after the flow's settings

# Layers of the change: the changed nets are routed on M2 to M4 and reach the cells' pins on M1. M5 to M9
# and the vias above M4 are held as release 2.1 has them.
set eco3_routing_layers {M1 M2 M3 M4}
set eco3_bottom_layer M2
set eco3_top_layer M4
