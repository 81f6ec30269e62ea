# HAND-OFF VIEWS
# GDS, netlist, SPEF and SDC of both levels, the partition's LEF, its Liberty
# view at each corner and the pin order of both levels.
HANDOFF := $(BUILD)/handoff
.PHONY: all handoff
all: handoff
handoff: finish-iguazu_ttd abstract-ttd_channel
	@mkdir -p $(foreach level,$(LEVELS),$(HANDOFF)/$(level))
	for level in $(LEVELS); do \
	  results=$(BUILD)/$$level/results/ihp-sg13g2/$$level/base; \
	  for view in 6_final.gds 6_final.v 6_final.spef 6_final.sdc; do \
	    cp $$results/$$view $(HANDOFF)/$$level/$$level$${view#6_final} || exit 1; \
	  done; \
	  cp constraints/$${level}.sdc constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	  DATABASE=$$results/6_final.odb PIN_ORDER=$(HANDOFF)/$$level/$$level.pins openroad -no_init -exit scripts/pin_order.tcl || exit 1; \
	done
	cp $(PARTITION_VIEWS)/ttd_channel.lef $(PARTITION_VIEWS)/ttd_channel_slow.lib $(PARTITION_VIEWS)/ttd_channel_typ.lib \
	  $(PARTITION_VIEWS)/ttd_channel_fast.lib $(HANDOFF)/ttd_channel/
	@ls -l $(HANDOFF)/*
