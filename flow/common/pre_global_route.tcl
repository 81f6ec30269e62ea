# GLOBAL ROUTING CAPACITY
# Wires from the partition's side strips turn into the bands on Metal3, and at
# the strips' mouths that layer overflowed with the placement setting. Global
# routing alone gets more of its tracks.
set_global_routing_layer_adjustment Metal3 0.3
