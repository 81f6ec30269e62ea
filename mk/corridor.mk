# CORRIDOR COUPLING
# The top's wires cross each partition's corridor on Metal5, over the
# partition's own wiring, and neither level's extraction sees the other's.
# The check extracts each level again with the other's wiring in the corridor
# as grounded shapes, by sign-off's extractor and rules, and times both
# extractions in mode func: the partition alone under each instance's
# context, the top flat with every instance under its own. Setup is judged
# at slow, hold at fast.
CORRIDOR_BUILD := $(BUILD)/corridor
CORRIDOR_INSTANCES := u_channel0 u_channel1 u_channel2 u_channel3
CORRIDOR_GROUND := VSS
CORRIDOR_MODE := func
CORRIDOR_SPEF_CORNERS = $(TIMING_CELL_CONDITION_slow) $(TIMING_CELL_CONDITION_fast)

# One extraction: folder, level, variant, context shapes and options of the
# SPEF writer. Its SPEF is then written once for each corner with sign-off's
# header for that corner.
corridor_extraction = CORRIDOR_SIGNOFF_PARASITICS=$(BUILD)/signoff/$(2)/parasitics CORRIDOR_DATABASE=$(call RESULTS,$(2))/6_final.odb \
  CORRIDOR_CONTEXT=$(4) CORRIDOR_GROUND=$(CORRIDOR_GROUND) CORRIDOR_SPEF=$(1)/parasitics/$(2)_$(3).spef \
  openroad -no_splash -no_init -threads 1 -exit scripts/corridor_extract.tcl > $(1)/parasitics/$(2)_$(3).log 2>&1 \
  || { tail -n 5 $(1)/parasitics/$(2)_$(3).log; exit 1; }; \
  grep -q '^\[INFO RCX-0443\]' $(1)/parasitics/$(2)_$(3).log || { echo "FAIL no extraction of $(2) $(3)"; exit 1; }; \
  python3 scripts/corridor_spef.py $(1)/parasitics/$(2)_$(3).spef $(BUILD)/signoff/$(2)/parasitics \
    $(1)/parasitics/$(2)_$(3)_%.spef $(CORRIDOR_SPEF_CORNERS) $(5) || exit 1

# One timing session: folder, level, variant, corner, top parasitics,
# partition parasitics, instances with parasitics of their own.
corridor_timing = $(call timing_session,$(2),$(CORRIDOR_MODE),$(4),$(1)/timing/$(2)_$(3)_$(4).rpt,corridor_timing.tcl,\
  TIMING_TOP_NETLIST=$(BUILD)/signoff/iguazu_ttd/layout/final.v TIMING_PARTITION_NETLIST=$(BUILD)/signoff/ttd_channel/layout/final.v \
  TIMING_TOP_SPEF=$(5) TIMING_PARTITION_SPEF=$(6) CORRIDOR_INSTANCE_SPEF='$(7)' CORRIDOR_NETS=$(1)/context/$(2).nets \
  TIMING_SPEF_CORNER_slow=$(TIMING_CELL_CONDITION_slow) TIMING_SPEF_CORNER_fast=$(TIMING_CELL_CONDITION_fast)) \
  > $(1)/timing/$(2)_$(3)_$(4).log 2>&1 || { tail -n 5 $(1)/timing/$(2)_$(3)_$(4).log; exit 1; }; \
  grep -E '^(LEVEL|CLASS)' $(1)/timing/$(2)_$(3)_$(4).log

# The whole check in a folder: context options, partition instances with an
# extraction of their own, and a factor on the capacitance of the classes'
# nets in the context's extractions (the twin's). An instance not named takes
# the first one's.
define corridor_check
	rm -rf $(1)
	mkdir -p $(1)/context $(1)/parasitics $(1)/timing
	openroad -python -threads 1 -exit scripts/corridor_context.py $(call RESULTS,iguazu_ttd)/6_final.odb \
	  $(call RESULTS,ttd_channel)/6_final.odb --corridor $(PARTITION_CORRIDOR) --out $(1)/context $(2) \
	  > $(1)/context.log 2>&1 || { tail -n 5 $(1)/context.log; exit 1; }
	grep '^CONTEXT' $(1)/context.log
	@$(call corridor_extraction,$(1),ttd_channel,plain,)
	@$(foreach instance,$(3),$(call corridor_extraction,$(1),ttd_channel,$(instance),$(1)/context/ttd_channel_$(instance).rects,\
	  $(if $(4),--scale $(1)/context/ttd_channel.nets $(4)));)
	@$(call corridor_extraction,$(1),iguazu_ttd,plain,)
	@$(call corridor_extraction,$(1),iguazu_ttd,context,$(1)/context/iguazu_ttd_context.rects,\
	  $(if $(4),--scale $(1)/context/iguazu_ttd.nets $(4)))
	@for corner in $(TIMING_CORNERS); do \
	  for variant in plain $(3); do \
	    $(call corridor_timing,$(1),ttd_channel,$${variant},$${corner},,$(1)/parasitics/ttd_channel_$${variant}_%.spef); \
	  done; \
	  $(call corridor_timing,$(1),iguazu_ttd,plain,$${corner},$(1)/parasitics/iguazu_ttd_plain_%.spef,$(1)/parasitics/ttd_channel_plain_%.spef); \
	  $(call corridor_timing,$(1),iguazu_ttd,context,$${corner},$(1)/parasitics/iguazu_ttd_context_%.spef,$(1)/parasitics/ttd_channel_$(firstword $(3))_%.spef,\
	    $(foreach instance,$(3),$(instance) $(1)/parasitics/ttd_channel_$(instance)_%.spef)); \
	done
endef

.PHONY: corridor-coupling corridor-coupling-broken
corridor-coupling:
	$(call corridor_check,$(CORRIDOR_BUILD)/check,,$(CORRIDOR_INSTANCES))
	python3 scripts/corridor_summary.py $(CORRIDOR_BUILD)/check $(BUILD)/signoff --instances $(CORRIDOR_INSTANCES) \
	  | tee $(CORRIDOR_BUILD)/check/summary.txt

# FAULT
# The same check on a context made worse on purpose: the top's wiring drawn
# as a Metal5 plate over each partition's whole area, and the partition's as
# a Metal4 plate under it at the top, with every net of a class (clocks
# aside) carrying CORRIDOR_BROKEN_SCALE times the capacitance extracted with
# the plates. The plates alone cost at most 51 ps of setup on run R18's
# layouts, too little to fail a level with margin. The plate is the same over
# every instance, so one extraction of the partition serves all four. The
# check must fail, and the coupling must cost a failing level at least 20 ps.
CORRIDOR_BROKEN_SCALE := 5
corridor-coupling-broken:
	$(call corridor_check,$(CORRIDOR_BUILD)/broken,--broken plate,$(firstword $(CORRIDOR_INSTANCES)),$(CORRIDOR_BROKEN_SCALE))
	! python3 scripts/corridor_summary.py $(CORRIDOR_BUILD)/broken $(BUILD)/signoff --instances $(firstword $(CORRIDOR_INSTANCES)) \
	  > $(CORRIDOR_BUILD)/broken/summary.txt
	grep -E '^FAIL .* coupling -(0\.0[2-9]|0\.[1-9]|[1-9])' $(CORRIDOR_BUILD)/broken/summary.txt
	@echo "The corridor check failed on the plates, which cost a failing level at least 20 ps, as it must."
