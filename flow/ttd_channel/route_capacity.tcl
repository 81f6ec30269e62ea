# SIDE STRIP CAPACITY
# The strips beside the banks hold no cells, only the vertical buses, which
# need their Metal2 as well as their Metal4. Global routing therefore holds
# back a fifth of Metal2 rather than half. With half, run R12's first global
# route overflowed 2,061 times on Metal2 and Metal4 beside banks 2 and 3, where
# about 260 nets cross the 50 um strips.
set_global_routing_layer_adjustment Metal2 0.2
