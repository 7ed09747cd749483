# LAYER ADJUSTMENTS
# At a flat 0.25 the overflow lay on M6 and M4, one track over on each edge
# with free tracks left (runs/r10), so those two keep more of their tracks.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15
