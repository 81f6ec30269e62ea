# OUTLINE
# A partition is 1640 sites by 464 rows. The top stands the four partitions in
# a row, 42 sites apart and from the west and east edges, over 6 rows for the
# south port buffers, then leaves 4 rows, a 53-row band for its own logic and
# 5 rows along the north edge.
export PARTITION_WIDTH = 787.2
export PARTITION_HEIGHT = 1753.92
export PARTITION_SPACING = 20.16
export SOUTH_STRIP = 22.68
export BAND_GAP = 15.12
export BAND_HEIGHT = 200.34
export NORTH_STRIP = 18.9
export TOP_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 5 * $(PARTITION_SPACING) + 4 * $(PARTITION_WIDTH) }')
export TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(SOUTH_STRIP) + $(PARTITION_HEIGHT) + $(BAND_GAP) + $(BAND_HEIGHT) + $(NORTH_STRIP) }')
