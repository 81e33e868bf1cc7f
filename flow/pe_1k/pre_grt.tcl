# Metal2 and Metal3 capacity at global route
# The floorplan's adjustments (0.65 and 0.5) left 3 gcell edges over capacity in the middle of the band.
# A little more of both layers routes with no overflow, and the detailed route stays short.
set_global_routing_layer_adjustment Metal2 0.6
set_global_routing_layer_adjustment Metal3 0.45
