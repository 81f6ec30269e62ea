# OUTLINE
# A partition is 1640 sites by 464 rows. The top's outline around the four
# partitions is set in its own configuration.
export PARTITION_WIDTH = 787.2
export PARTITION_HEIGHT = 1753.92
