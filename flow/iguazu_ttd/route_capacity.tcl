# TOP GLOBAL ROUTING CAPACITY
# The first global route of the top (run R08) ended with 28 overflows, all
# horizontal (18 on Metal3, 9 on Metal5), in the band's centre between
# x = 1,500 and 1,900 um, where the through bus, the partitions' samples to
# the beam unit and the queue's buses pass below the queue macros; Metal4
# was 9% used. Global routing at the top gives Metal3 and Metal5 more of
# their tracks than in the partition.
# Over the queue macros and the partitions' corridor, where Metal4 is
# obstructed below, the global router counts 7 Metal5 tracks in a 7.2 um
# gcell of the 17 there (run R17's congestion reports), so it gets all of
# Metal5's tracks elsewhere.
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.0
