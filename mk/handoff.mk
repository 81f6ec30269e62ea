# HAND-OFF VIEWS
# `make handoff` builds both levels and then writes the views that chip
# integration receives, each level's in build/handoff/LEVEL. `make
# handoff-views` writes them from the results that stand, and builds nothing.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_JOBS := 4
handoff_extraction = $(HANDOFF)/extraction/$(1)
handoff_logs = $(HANDOFF)/logs/$(1)

# One session in the level's flow environment: level, log name, script and
# settings. Its log stays beside the views.
handoff_session = $(call ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/scripts/$(3) RUN_LOG_NAME_STEM=$(2) LOG_DIR=$(call handoff_logs,$(1)) \
  $(4) > /dev/null || { tail -n 5 $(call handoff_logs,$(1))/$(2).log; exit 1; }

# Every view of a level, each of which must hold something at the end
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v _physical.v .lef .pins \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# The top's obstructions are redrawn from its GDS on these layers. TopMetal2
# is obstructed only where the GDS holds a shape on it.
TOP_ABSTRACT_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
STREAM_LAYER_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: all handoff handoff-views
all: handoff
handoff: finish-iguazu_ttd abstract-ttd_channel
	$(MAKE) --no-print-directory handoff-views

handoff-views:
	@for file in $(foreach level,$(LEVELS),$(foreach view,odb gds sdc,$(call RESULTS,$(level))/6_final.$(view))) \
	  $(PARTITION_VIEWS)/ttd_channel.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/ttd_channel_$(corner).lib); do \
	  if [ ! -s $$file ]; then echo "FAIL hand-off input $$file is missing or empty"; exit 1; fi; \
	done
	rm -rf $(foreach level,$(LEVELS),$(HANDOFF)/$(level) $(call handoff_logs,$(level)))
	mkdir -p $(foreach level,$(LEVELS),$(HANDOFF)/$(level) $(call handoff_logs,$(level)))

# GDS, NETLISTS AND PIN ORDER
	for level in $(LEVELS); do \
	  results=$(BUILD)/$$level/results/ihp-sg13g2/$$level/base; \
	  cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds || exit 1; \
	  DATABASE=$$results/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/$$level/$$level.v \
	    HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$$level/$${level}_physical.v \
	    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl || exit 1; \
	  DATABASE=$$results/6_final.odb PIN_ORDER=$(HANDOFF)/$$level/$$level.pins \
	    openroad -no_init -no_splash -threads 1 -exit scripts/pin_order.tcl || exit 1; \
	done
	$(PYTHON_EXE) scripts/check_merged_gds.py $(HANDOFF)/iguazu_ttd/iguazu_ttd.gds $(HANDOFF)/ttd_channel/ttd_channel.gds

# SPEF
# Sign-off's own extraction names each file after its corner's Liberty
# condition (slow_1p08V_125C.spef). Its three corners share one extraction,
# with the capacitance scaled in the header (C_UNIT 1.12 PF at slow, 0.88 PF
# at fast) and the resistance unchanged.
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only parasitics --out $(call handoff_extraction,$$level) -j $(HANDOFF_JOBS) || exit 1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    spef=$$(ls $(call handoff_extraction,$$level)/parasitics/$${corner}_*.spef) || exit 1; \
	    cp $$spef $(HANDOFF)/$$level/$${level}_$$corner.spef || exit 1; \
	  done; \
	done

# SDC
# Each mode's constraints as the timer holds them on the final layout. With
# all three corners loaded, every port budget names the register that the
# SDC takes as its reference at each of them.
	for level in $(LEVELS); do for mode in $(HANDOFF_MODES); do \
	  HANDOFF_SDC=constraints/$${level}_$$mode.sdc HANDOFF_SDC_OUT=$(HANDOFF)/$$level/$${level}_$$mode.sdc \
	    HANDOFF_SPEF=$(HANDOFF)/$$level/$${level}_%.spef \
	    $(call handoff_session,$$level,sdc_$$mode,handoff_sdc.tcl,CORNERS="$(HANDOFF_CORNERS)"); \
	done; done

# LEF AND LIBERTY
# The partition's are the views that the top was built with. The top's
# timing views are written as the partition's are, one session a corner with
# the platform's wire RC table, since the fitted one names two corners. Each
# session reads its corner's SPEF and the partition's view of that corner.
	cp $(PARTITION_VIEWS)/ttd_channel.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS)/ttd_channel_$(corner).lib) \
	  $(HANDOFF)/ttd_channel/
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_SPEF=$(HANDOFF)/iguazu_ttd/iguazu_ttd_$$corner.spef HANDOFF_LIBERTY=$(HANDOFF)/iguazu_ttd/iguazu_ttd_$$corner.lib \
	    $(call handoff_session,iguazu_ttd,liberty_$$corner,handoff_liberty.tcl,CORNERS=$$corner LAYER_PARASITICS_FILE=); \
	done
	DATABASE=$(call RESULTS,iguazu_ttd)/6_final.odb HANDOFF_LEF=$(HANDOFF)/iguazu_ttd/iguazu_ttd.lef \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_views.tcl
	$(PYTHON_EXE) scripts/top_abstract.py $(HANDOFF)/iguazu_ttd/iguazu_ttd.lef $(HANDOFF)/iguazu_ttd/iguazu_ttd.gds \
	  $(STREAM_LAYER_MAP) $(TOP_ABSTRACT_LAYERS)

# CHECK
	@for file in $(foreach level,$(LEVELS),$(call handoff_files,$(level))); do \
	  if [ ! -s $$file ]; then echo "FAIL hand-off view $$file is missing or empty"; exit 1; fi; \
	done
	@ls -l $(foreach level,$(LEVELS),$(call handoff_files,$(level)))
