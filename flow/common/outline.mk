# OUTLINE
# A partition is 1680 sites by 453 rows. The top's outline around the four
# partitions is set in its own configuration.
export PARTITION_WIDTH = 806.4
export PARTITION_HEIGHT = 1712.34
# The top's east-west nets cross the partitions along their north edge on
# Metal5: the partition draws nothing on Metal5 in its top
# PARTITION_CORRIDOR um (flow/ttd_channel/post_pdn.tcl), its abstract leaves
# that strip open, and the top's channel obstructions stop below it. The
# strip holds 280 Metal5 tracks and takes the place of the partition's top
# two strap pairs; it ends 0.68 um above the last pair that stays.
export PARTITION_CORRIDOR = 117.6
