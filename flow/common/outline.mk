# OUTLINE
# A partition is 1680 sites by 453 rows. The top's outline around the four
# partitions is set in its own configuration.
export PARTITION_WIDTH = 806.4
export PARTITION_HEIGHT = 1712.34
