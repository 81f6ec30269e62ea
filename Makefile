SHELL := /bin/bash
.SECONDEXPANSION:
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk
RESULTS = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
LEVELS := ttd_channel iguazu_ttd
ROUTE_THREADS := 8
SIGNOFF_JOBS := 8
RTL := $(sort $(wildcard rtl/*.sv))

# STAGE INPUTS
# ORFS decides by dates. A stage whose committed inputs changed in content
# since its last run loses its results first, so that it and every later stage
# run again, while a fresh checkout builds everything from its own files.
synth_inputs = flow/common/setup.mk flow/$(1)/config.mk constraints/$(1).sdc $(RTL)
floorplan_inputs = flow/common/outline.mk flow/common/session.tcl flow/common/tracks.tcl \
  flow/common/routing_layers.tcl flow/common/rows.tcl flow/common/pin_rows.tcl \
  flow/common/post_floorplan.tcl flow/common/check_macros.tcl flow/common/check_supplies.tcl \
  $(sort $(wildcard flow/$(1)/*.tcl))
place_inputs = $(wildcard flow/$(1)/post_global_place.tcl) flow/common/post_global_place.tcl flow/common/scan_chains.tcl flow/common/post_resize.tcl flow/common/reset_drive.tcl \
  flow/common/check_legal.tcl
cts_inputs = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/clock_fanout.tcl flow/common/clock_reach.tcl flow/common/macro_clock.tcl \
  flow/common/partition_clock.tcl flow/common/clock_port_buffer.tcl
route_inputs = flow/common/pre_global_route.tcl flow/common/post_global_route.tcl flow/common/port_buffers.tcl $(wildcard flow/$(1)/partition_antennas.tcl)

# Two makes can read one level's stamps at once (`make signoff` builds the top
# beside the partition's sign-off), so each writes its own scratch copy.
define stage_stamp
$(BUILD)/$(1)/stamps/$(2).sha1: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; \
	{ echo $$(call $(2)_inputs,$(1)); cat $$(call $(2)_inputs,$(1)); } | sha1sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else \
	  echo "$(1): $(2) inputs changed, $(2) runs again"; \
	  $$(call ORFS,$(1)) clean_$(2) > /dev/null; \
	  mv $$$$new $$@; fi
endef

$(foreach level,$(LEVELS),$(foreach stage,synth floorplan place cts route,$(eval $(call stage_stamp,$(level),$(stage)))))
stamps = $(foreach stage,synth floorplan place cts route,$(BUILD)/$(1)/stamps/$(stage).sha1)

# SYNTHESIS
# Synthesis ends at the Yosys netlist. The top's keeps the partitions as black
# boxes and needs none of their views.
.PHONY: $(foreach level,$(LEVELS),synth-$(level))
$(foreach level,$(LEVELS),synth-$(level)): synth-%: $$(call stamps,%)
	$(call ORFS,$*) $(call RESULTS,$*)/1_2_yosys.v

# PARTITION
.PHONY: floorplan-ttd_channel place-ttd_channel cts-ttd_channel route-ttd_channel finish-ttd_channel abstract-ttd_channel
floorplan-ttd_channel place-ttd_channel cts-ttd_channel: %-ttd_channel: $(call stamps,ttd_channel)
	$(call ORFS,ttd_channel) $*

# Routing runs on eight threads, the stages before it on four.
route-ttd_channel: cts-ttd_channel
	$(call ORFS,ttd_channel) route NUM_CORES=$(ROUTE_THREADS)

# The flow's GDS rule depends on a phony target, so every call of its finish
# streams the GDS again, and a new GDS differs from the one that a level's
# sign-off read (its header holds the time). The top's lvs then found no
# run that had checked the partition's GDS (runs R09 and R10). Finish runs
# only for a routed database newer than the GDS.
# The platform's fill covers TopMetal2, on which the chip's grid lands, and
# TopMetal1, which holds the top's straps over the partitions (runs R09 to
# R11 drew fill on both). Each level's fill takes only the layers it may draw.
FILL_LAYERS_ttd_channel := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_LAYERS_iguazu_ttd := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
fill_config = $(BUILD)/$(1)/fill.json
$(foreach level,$(LEVELS),$(call fill_config,$(level))): $(BUILD)/%/fill.json: Makefile
	@mkdir -p $(@D)
	python3 -c "import json, sys; fill = json.load(open(sys.argv[1])); \
	  fill['layers'] = {name: layer for name, layer in fill['layers'].items() if name in sys.argv[3:]}; \
	  json.dump(fill, open(sys.argv[2], 'w'), indent=2)" $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json $@ $(FILL_LAYERS_$*)

# The ECO rounds replace 6_1_fill.odb, so rounds of a changed ECO start again
# from the flow's fill of the routed database, never from an earlier ECO's
# result.
finish = @stamp=$(BUILD)/$(1)/stamps/eco.sha1; checksum=$(call eco_checksum,$(1)); \
  if [ ! -f $$stamp ] || [ "$$checksum" != "$$(cat $$stamp)" ]; then \
    rm -f $(call RESULTS,$(1))/6_1_fill.odb $(call RESULTS,$(1))/6_final.gds; \
  fi; \
  if [ -f $(call RESULTS,$(1))/6_final.gds ] && [ $(call RESULTS,$(1))/6_final.gds -nt $(call RESULTS,$(1))/5_route.odb ]; then \
    echo "$(1): the GDS is newer than the routed database"; \
  else \
    $(call ORFS,$(1)) finish NUM_CORES=$(ROUTE_THREADS) FILL_CONFIG=$(call fill_config,$(1)); \
  fi

finish-ttd_channel: route-ttd_channel $(call fill_config,ttd_channel)
	$(call finish,ttd_channel)
	$(call eco,ttd_channel)

# The top reads the partition through an abstract of its final database.
# Each timing view is written in a session of its own, since a session with
# several corners gives the fast view the slow clock-to-output. Each view's
# library is named after its corner, so that the top can load them side by side.
# The views are timed with the final SPEF. The fitted wire RC names the slow
# and fast corners, which a session of one corner lacks, so these sessions
# read the platform's table instead.
# The cover obstructions of Metal2, Metal3 and Metal5 are clipped to the
# partition's outline, and the few shapes that reach past it are added back
# from its GDS (scripts/clip_abstract.py). Metal5's ends below the corridor
# that the partition leaves the top along its north edge; the script fails
# if the partition's GDS holds any Metal5 shape, fill included, in it.
PARTITION_VIEWS := $(call RESULTS,ttd_channel)
PARTITION_CORRIDOR := $(shell sed -n 's/^export PARTITION_CORRIDOR *= *//p' flow/common/outline.mk)
ABSTRACT_CLIPPED_LAYERS := Metal2 Metal3 Metal5:$(PARTITION_CORRIDOR)
abstract-ttd_channel: finish-ttd_channel
	@if [ ! -f $(PARTITION_VIEWS)/ttd_channel_typ.lib ] || [ $(PARTITION_VIEWS)/6_final.odb -nt $(PARTITION_VIEWS)/ttd_channel_typ.lib ]; then \
	  for corner in slow fast typ; do \
	    $(call ORFS,ttd_channel) do-generate_abstract CORNERS=$$corner LAYER_PARASITICS_FILE= || exit 1; \
	    sed -i "1s/^library (ttd_channel)/library (ttd_channel_$$corner)/" $(PARTITION_VIEWS)/ttd_channel_$$corner.lib; \
	  done; \
	  $(PYTHON_EXE) scripts/clip_abstract.py $(PARTITION_VIEWS)/ttd_channel.lef $(PARTITION_VIEWS)/6_final.gds \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map $(ABSTRACT_CLIPPED_LAYERS) || exit 1; \
	fi

# ECO
# After the flow's finish, ECO_ROUNDS_LEVEL rounds of repair on the routed database
# (flow/common/eco.tcl). Each round is timed with sign-off's extraction of
# the database that the round before left, since a round's own figures for
# the nets it rebuilt rest on estimates; the flow's final report follows
# each round, and its GDS the last. The rounds run once for each routed
# database and each version of the script and settings; the stamp holds
# their checksum and is newer than the routed database it repaired.
# The long-wire buffers are off at both levels: with 126 of them the
# partition's incremental detailed route still had 700 violations after 16
# iterations (run R07). The top's first round (run R08) added 529 of them and
# was stopped with 6,314 violations after three iterations; its incremental
# global route then lacked the top's own layer capacity, which the ECO now
# reads (GLOBAL_ROUTE_CAPACITY_TCL).
# With that capacity its trial round on run R08's layout routed clean, but
# sign-off then read setup at -4.89 ns against -1.55 ns before it: the new
# buffers on the beam unit's gain and sum nets, whose loads lie 2.7 mm apart
# along the band, drove up to 605 fF of routed wire. The top takes no ECO
# round; its scan ports are buffered before global routing instead
# (flow/common/port_buffers.tcl).
# With the fitted wire RC the partition took none either (runs R10 and R11).
# In the trial on run R10's netlist its round put clock buffers beside the
# south band's input registers: port-register skew rose from 0.36 to 0.56 ns,
# and fast-corner hold from ch_in_data fell from a pass to -0.036 ns.
# From run R12 both levels take one round with the clock and long-wire
# buffers off. It repairs what the flow's estimates hid: run R11 left six
# SRAM inputs at up to 0.626 ns against their 0.595 ns limit, which the flow's
# repair reads but judged by its estimate, a 309 fF net in the partition, two
# antenna faults after the flow's last repair, and at the top 43 nets over
# 300 fF. The top's beam unit now lies in one region, so its gain and sum nets
# no longer span the band.
# The partition takes two: its first round's buffers on nets that cross the
# bank column were sized on placement estimates, which take such a net
# straight over the macros rather than through a side strip, and sign-off
# then read -0.761 ns of setup and 12 SRAM inputs over their slew limit on
# its result (run R12's first round). The second round repairs them on
# their extraction. Run R13's second round left one SRAM input 3 ps over its
# slew limit, which its own extraction showed only afterwards, so a third
# round repairs the second's.
# The top takes two: in run R23 its one round sized the queue's write-data
# mux for bit 13 of the low SRAM from mux2_1 to mux2_2 (0.49 pF on the net
# against limits of 0.30 and 0.60 pF), so its check for drivers still over
# their limit found none, and the net's wiring, rebuilt for the new cell,
# came out at 777.8 fF in sign-off's extraction. The second round reads the
# first round's extraction and buffers such a driver.
# Each round's changes are judged only by the next round's extraction, so
# the counts are maxima: the rounds end early with a round that changes
# nothing, whose input is then the final layout. Trial T5's partition, with
# three rounds, ended with its third round's upsizing and rebuilt wiring
# unjudged, and sign-off read one SRAM input 25 ps over its slew limit.
ECO_ROUNDS_ttd_channel := 5
ECO_ROUNDS_iguazu_ttd := 3
ECO_CLOCK_REACH := 300
ECO_CLOCK_SLEW := 0
ECO_DATA_SLEW_ttd_channel := 0
ECO_DATA_SLEW_iguazu_ttd := 0
ECO_SETTINGS = $(ECO_ROUNDS_$(1)) $(ECO_CLOCK_REACH) $(ECO_CLOCK_SLEW) $(ECO_DATA_SLEW_$(1))
ECO_EXTRACTION = $(BUILD)/$(1)/eco/extraction
eco_checksum = $$({ cat flow/common/eco.tcl flow/common/corridor_fill.tcl flow/common/reset_drive.tcl; echo $(call ECO_SETTINGS,$(1)); } | sha1sum)
# The round fills the layout again, with the level's own fill layers: with the
# platform's, run R12's rounds drew fill on TopMetal1 and TopMetal2 in the
# partition and on TopMetal2 at the top.
eco = @stamp=$(BUILD)/$(1)/stamps/eco.sha1; checksum=$(call eco_checksum,$(1)); \
  if [ -f $$stamp ] && [ $$stamp -nt $(call RESULTS,$(1))/5_route.odb ] && [ "$$checksum" = "$$(cat $$stamp)" ]; then \
    echo "$(1): ECO done on this routed database"; \
  else \
    for round in $$(seq $(ECO_ROUNDS_$(1))); do \
      echo "$(1): ECO round $$round" && \
      signoff run signoff/$(1).toml --only parasitics --out $(call ECO_EXTRACTION,$(1)) -j $(SIGNOFF_JOBS) && \
      $(call ORFS,$(1)) run RUN_SCRIPT=$(ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco$$round NUM_CORES=$(ROUTE_THREADS) \
        FILL_CONFIG=$(call fill_config,$(1)) \
        ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_DATA_SLEW=$(ECO_DATA_SLEW_$(1)) \
        ECO_SPEF_slow=$(call ECO_EXTRACTION,$(1))/parasitics/slow_1p08V_125C.spef \
        ECO_SPEF_fast=$(call ECO_EXTRACTION,$(1))/parasitics/fast_1p32V_m40C.spef && \
      grep -q "^ECO complete" $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base/6_eco$$round.log && \
      $(call ORFS,$(1)) do-6_report NUM_CORES=$(ROUTE_THREADS) || exit 1; \
      if grep -q "^ECO: 0 cells changed or new" $(BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base/6_eco$$round.log; then \
        echo "$(1): ECO round $$round changed nothing, the rounds end"; break; \
      fi; \
    done; \
    $(call ORFS,$(1)) do-gds NUM_CORES=$(ROUTE_THREADS) && echo "$$checksum" > $$stamp; \
  fi

# TOP
.PHONY: floorplan-iguazu_ttd place-iguazu_ttd cts-iguazu_ttd route-iguazu_ttd finish-iguazu_ttd
# The top's database holds the partition's abstract from the step that
# turns the netlist into a database, and every later stage reads its timing
# views, so newer views send the top back to that step.
TOP_DATABASE := $(call RESULTS,iguazu_ttd)/1_synth.odb
floorplan-iguazu_ttd place-iguazu_ttd cts-iguazu_ttd: %-iguazu_ttd: abstract-ttd_channel $(call stamps,iguazu_ttd)
	@for view in $(PARTITION_VIEWS)/ttd_channel.lef $(foreach corner,slow typ fast,$(PARTITION_VIEWS)/ttd_channel_$(corner).lib); do \
	  if [ -f $(TOP_DATABASE) ] && [ $$view -nt $(TOP_DATABASE) ]; then \
	    echo "iguazu_ttd: $$view is newer than the top's database, the top runs again from it"; \
	    rm -f $(TOP_DATABASE); break; \
	  fi; \
	done
	$(call ORFS,iguazu_ttd) $*

# The top's detailed route repairs no antennas itself; the ECO round does,
# on the routed database. In run R17 the flow's repair put 3,449 violations
# back into the routed top, and the router's next pass stopped for over 20
# minutes in one worker's design-rule setup at 91 violations.
route-iguazu_ttd: cts-iguazu_ttd
	$(call ORFS,iguazu_ttd) route NUM_CORES=$(ROUTE_THREADS) SKIP_ANTENNA_REPAIR_POST_DRT=1

finish-iguazu_ttd: route-iguazu_ttd $(call fill_config,iguazu_ttd)
	$(call finish,iguazu_ttd)
	$(call eco,iguazu_ttd)

# FLOORPLAN AND SCAN CHECK
# The check reads the level's flow settings from the ORFS environment.
.PHONY: $(foreach level,$(LEVELS),check-floorplan-$(level) check-floorplan-broken-$(level))
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%: place-%
	$(call ORFS,$*) run RUN_SCRIPT=$(ROOT)/scripts/floorplan_check.py RUN_LOG_NAME_STEM=floorplan_check

# The check must fail on a scratch copy of the placed database with one macro
# turned by 90 degrees.
$(foreach level,$(LEVELS),check-floorplan-broken-$(level)): check-floorplan-broken-%: place-%
	@mkdir -p $(BUILD)/$*/broken
	printf '%s\n' 'read_db $(call RESULTS,$*)/3_place.odb' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] isBlock]} {' \
	  '    $$inst setPlacementStatus PLACED' '    $$inst setOrient R90' '    $$inst setPlacementStatus FIRM' \
	  '    puts "Turned [$$inst getName] to R90"' '    break' '  }' \
	  '}' 'write_db $(BUILD)/$*/broken/3_place.odb' > $(BUILD)/$*/broken/turn_macro.tcl
	openroad -no_init -exit $(BUILD)/$*/broken/turn_macro.tcl
	! CHECK_DATABASE=$(BUILD)/$*/broken/3_place.odb $(call ORFS,$*) run RUN_SCRIPT=$(ROOT)/scripts/floorplan_check.py \
	  RUN_LOG_NAME_STEM=floorplan_check_broken > $(BUILD)/$*/broken/floorplan_check.log 2>&1
	grep '^FAIL orientation .*R90' $(BUILD)/$*/broken/floorplan_check.log
	@echo "The floorplan check failed on the turned macro, as it must."

# The top's check runs again on its final layout, where the ECO rounds are
# done, and its twin must fail on a scratch copy of that database with the
# beam_out_valid pin moved from the north edge to the south edge.
FLOORPLAN_FINAL := $(call RESULTS,iguazu_ttd)/6_final.odb
FLOORPLAN_BROKEN := $(BUILD)/iguazu_ttd/broken_final
.PHONY: check-floorplan-final-iguazu_ttd check-floorplan-final-broken-iguazu_ttd
check-floorplan-final-iguazu_ttd:
	CHECK_DATABASE=$(FLOORPLAN_FINAL) $(call ORFS,iguazu_ttd) run RUN_SCRIPT=$(ROOT)/scripts/floorplan_check.py \
	  RUN_LOG_NAME_STEM=floorplan_check_final

check-floorplan-final-broken-iguazu_ttd:
	@mkdir -p $(FLOORPLAN_BROKEN)
	printf '%s\n' 'read_db $(FLOORPLAN_FINAL)' \
	  'set block [ord::get_db_block]' \
	  'set bterm [$$block findBTerm beam_out_valid]' \
	  'set bpin [lindex [$$bterm getBPins] 0]' \
	  'set shape [lindex [$$bpin getBoxes] 0]' \
	  'set layer [$$shape getTechLayer]' \
	  'set x0 [$$shape xMin]' 'set x1 [$$shape xMax]' 'set height [$$shape getDY]' \
	  'set south [[$$block getDieArea] yMin]' \
	  'odb::dbBPin_destroy $$bpin' \
	  'set bpin [odb::dbBPin_create $$bterm]' \
	  'odb::dbBox_create $$bpin $$layer $$x0 $$south $$x1 [expr {$$south + $$height}]' \
	  '$$bpin setPlacementStatus PLACED' \
	  'puts "Moved beam_out_valid to the south edge at x [expr {($$x0 + $$x1) / 2.0 / [$$block getDbUnitsPerMicron]}] um"' \
	  'write_db $(FLOORPLAN_BROKEN)/6_final.odb' > $(FLOORPLAN_BROKEN)/move_pin.tcl
	openroad -no_init -threads 1 -exit $(FLOORPLAN_BROKEN)/move_pin.tcl
	! CHECK_DATABASE=$(FLOORPLAN_BROKEN)/6_final.odb $(call ORFS,iguazu_ttd) run RUN_SCRIPT=$(ROOT)/scripts/floorplan_check.py \
	  RUN_LOG_NAME_STEM=floorplan_check_final_broken > $(FLOORPLAN_BROKEN)/floorplan_check.log 2>&1
	grep "^FAIL pin sides: .*beam_out_valid on \['south'\], wanted north" $(FLOORPLAN_BROKEN)/floorplan_check.log
	@echo "The floorplan check failed on the moved pin, as it must."

# CLEAN
.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# TESTS
# The CI checks, side by side: model, bench and mutants at both levels, the
# partition through global placement with its early sign-off and floorplan
# check, and the top's synthesized netlist with its early sign-off.
.PHONY: test ci
test ci:
	scripts/ci.sh

# PICTURE
# The README's floorplan of the final top, drawn from both levels' final
# databases: OpenROAD lists the macros and cells, and KLayout renders them.
PICTURE_BOXES := $(BUILD)/picture/boxes.txt
.PHONY: picture
picture: finish-iguazu_ttd
	@mkdir -p $(dir $(PICTURE_BOXES))
	openroad -no_init -python -exit scripts/floorplan_picture.py boxes $(call RESULTS,iguazu_ttd)/6_final.odb \
	  $(call RESULTS,ttd_channel)/6_final.odb $(PICTURE_BOXES)
	$(PYTHON_EXE) scripts/floorplan_picture.py render $(PICTURE_BOXES) doc/layout.png 1000

# TRACK BUDGET
# Horizontal tracks against the nets that must cross, at cuts across the
# top's placement (scripts/track_budget.py).
.PHONY: track-budget
track-budget: place-iguazu_ttd
	openroad -python -threads 1 -exit scripts/track_budget.py $(call RESULTS,iguazu_ttd)/3_place.odb \
	  --csv $(BUILD)/iguazu_ttd/track_budget.csv 2>&1 | tee $(BUILD)/iguazu_ttd/track_budget.txt
	grep -q '^WORST cut' $(BUILD)/iguazu_ttd/track_budget.txt

# SIGN-OFF
# `make signoff` builds both levels to GDS, runs `signoff run` on each, the
# partition's first (the top's check `levels` reads the partition's run), and
# then the project's own checks, each with the twin that must fail on a bad
# input. Every step runs even when an earlier one failed; the summary lists
# each step's verdict and the target fails if any step failed. A signoff run
# that ends OPEN has every miss in signoff/pending and counts as run, not as
# signed off.
# SIGNOFF_FLAGS goes to both levels' runs, SIGNOFF_FLAGS_LEVEL to one level's
# (a release run, --release, compares with the figures that a run with
# --record wrote to runs/signoff.csv).
SIGNOFF_FLAGS ?= --record
SIGNOFF_LOGS := $(BUILD)/signoff_logs
OWN_CHECKS := flat-timing flat-timing-broken corridor-coupling corridor-coupling-broken \
  check-floorplan-final-iguazu_ttd check-floorplan-final-broken-iguazu_ttd \
  $(foreach level,$(LEVELS),clock-report-$(level)) clock-report-broken \
  $(foreach level,$(LEVELS),scan-shift-$(level) scan-shift-broken-$(level) four-state-$(level) four-state-broken-$(level)) \
  $(foreach level,$(LEVELS),targets-$(level) targets-broken-$(level)) \
  partition-compare partition-compare-broken

.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
signoff-ttd_channel: finish-ttd_channel
signoff-iguazu_ttd: finish-iguazu_ttd
# The top's whole run needs more memory than 48 GiB: its sign-off process
# held about 53 GB, resident and swapped, once its lvs step had begun, and
# twice, on 48 GiB with no swap, the kernel killed it there (run R08). Its drc
# then ran four of the kit's extra KLayout decks side by side at about 36 GB
# of address space each, and memory and swap in use together reached about
# 132 GB (run R09); the top now leaves those decks out. Its drc reads the
# partition as a black box only where the partition's own run has judged the
# same GDS; otherwise it flattens the partitions, which outgrew memory and
# swap in run R10. A level's run starts only where memory and swap together
# reach SIGNOFF_MEMORY_GB_LEVEL.
SIGNOFF_MEMORY_GB_ttd_channel := 16
SIGNOFF_MEMORY_GB_iguazu_ttd := 96
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@awk '/^(MemTotal|SwapTotal):/ { kb += $$2 } END { gb = kb / 1048576; \
	  if (gb < $(SIGNOFF_MEMORY_GB_$*)) { printf "FAIL $*: memory and swap %.0f GB, under the %d GB its sign-off needs\n", gb, $(SIGNOFF_MEMORY_GB_$*); exit 1 } }' /proc/meminfo
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$*) 2>&1 | tee $(SIGNOFF_LOGS)/$*.log
	@tail -n 1 $(SIGNOFF_LOGS)/$*.log | grep -E '^SIGNOFF (PASS|OPEN)( |$$)'

# The partition's sign-off runs beside the top's build, which needs only the
# partition's views; the top's sign-off waits for both.
signoff_step = if $(MAKE) --no-print-directory $(1) > $(SIGNOFF_LOGS)/$(1).make.log 2>&1; \
  then echo "PASS $(1)"; else echo "FAIL $(1) (log $(SIGNOFF_LOGS)/$(1).make.log)"; fi \
  $(if $(filter signoff-%,$(1)),; tail -n 1 $(SIGNOFF_LOGS)/$(patsubst signoff-%,%,$(1)).log 2>/dev/null | sed 's/^/  /')
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/summary.txt $(SIGNOFF_LOGS)/*.part
	@{ $(call signoff_step,abstract-ttd_channel); } | tee $(SIGNOFF_LOGS)/summary.txt
	@{ $(call signoff_step,signoff-ttd_channel); } > $(SIGNOFF_LOGS)/partition.part & \
	  { $(call signoff_step,finish-iguazu_ttd); } > $(SIGNOFF_LOGS)/top.part; \
	  wait; cat $(SIGNOFF_LOGS)/partition.part $(SIGNOFF_LOGS)/top.part | tee -a $(SIGNOFF_LOGS)/summary.txt
	@for step in signoff-iguazu_ttd $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.make.log 2>&1; \
	  then echo "PASS $$step"; else echo "FAIL $$step (log $(SIGNOFF_LOGS)/$$step.make.log)"; fi; \
	  case $$step in signoff-*) tail -n 1 $(SIGNOFF_LOGS)/$${step#signoff-}.log 2>/dev/null | sed 's/^/  /';; esac; \
	done | tee -a $(SIGNOFF_LOGS)/summary.txt
	@! grep -q '^FAIL' $(SIGNOFF_LOGS)/summary.txt

# CHECKS OF THE PROJECT'S OWN
-include $(sort $(wildcard mk/*.mk))

.PHONY: FORCE
FORCE:
