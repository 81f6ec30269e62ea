# TARGET CHECKS
# Utilization, channels, outline and the split of the static drop between the
# levels, on a level's final database and both levels' sign-off reports. A
# relative database name is taken from the level's results.
TARGETS_DATABASE ?= 6_final.odb
TARGETS_SYNTHESIZED ?= 1_synth.odb
TARGETS_PARTITION_REPORT ?= $(BUILD)/signoff/ttd_channel/report.json
TARGETS_TOP_REPORT ?= $(BUILD)/signoff/iguazu_ttd/report.json
TARGETS_BUILD := $(BUILD)/targets
results_file = $(if $(filter /%,$(2)),$(2),$(call RESULTS,$(1))/$(2))
targets_database = $(call results_file,$(1),$(TARGETS_DATABASE))
targets_check = openroad -python -threads 1 -exit $(ROOT)/scripts/targets.py $(1) $(2) $(call results_file,$(1),$(TARGETS_SYNTHESIZED)) --root $(ROOT) \
  $(if $(3),--partition-report $(3) --top-report $(4))

.PHONY: $(foreach level,$(LEVELS),targets-$(level) targets-broken-$(level))
$(foreach level,$(LEVELS),targets-$(level)): targets-%:
	@mkdir -p $(TARGETS_BUILD)/$*
	$(call targets_check,$*,$(call targets_database,$*),$(if $(filter iguazu_ttd,$*),$(TARGETS_PARTITION_REPORT)),$(TARGETS_TOP_REPORT)) \
	  2>&1 | tee $(TARGETS_BUILD)/$*/targets.log

# The partition's check must fail on a scratch copy of its database from which
# every second standard cell is removed.
targets-broken-ttd_channel:
	@mkdir -p $(TARGETS_BUILD)/broken
	printf '%s\n' 'read_db $(call targets_database,ttd_channel)' \
	  'set count 0' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] getType] eq "CORE" && [incr count] % 2 == 0} {' \
	  '    odb::dbInst_destroy $$inst' '  }' \
	  '}' \
	  'puts "Removed [expr {$$count / 2}] of $$count cells"' \
	  'write_db $(TARGETS_BUILD)/broken/ttd_channel.odb' > $(TARGETS_BUILD)/broken/remove_cells.tcl
	openroad -no_init -threads 1 -exit $(TARGETS_BUILD)/broken/remove_cells.tcl
	! $(call targets_check,ttd_channel,$(TARGETS_BUILD)/broken/ttd_channel.odb,,) > $(TARGETS_BUILD)/broken/ttd_channel.log 2>&1
	grep '^FAIL utilization' $(TARGETS_BUILD)/broken/ttd_channel.log
	@echo "The partition's target check failed on the thinned database, as it must."

# The top's check must fail on a scratch copy of its database in which the
# second partition is moved 25 um east (a 35 um channel, with the 10.08 um
# gaps) and the die is 400 um taller, and on
# two small reports in sign-off's form: the partition drops 1.8% on VDD, and
# the top reports no VSS.
targets-broken-iguazu_ttd:
	@mkdir -p $(TARGETS_BUILD)/broken
	printf '%s\n' 'read_db $(call targets_database,iguazu_ttd)' \
	  'set block [ord::get_db_block]' \
	  'set dbu [$$block getDbUnitsPerMicron]' \
	  'set inst [$$block findInst u_channel1]' \
	  '$$inst setPlacementStatus PLACED' \
	  'lassign [$$inst getLocation] x y' \
	  '$$inst setLocation [expr {$$x + 25 * $$dbu}] $$y' \
	  '$$inst setPlacementStatus FIRM' \
	  'set die [$$block getDieArea]' \
	  '$$block setDieArea [odb::new_Rect [$$die xMin] [$$die yMin] [$$die xMax] [expr {[$$die yMax] + 400 * $$dbu}]]' \
	  'write_db $(TARGETS_BUILD)/broken/iguazu_ttd.odb' > $(TARGETS_BUILD)/broken/move_partition.tcl
	openroad -no_init -threads 1 -exit $(TARGETS_BUILD)/broken/move_partition.tcl
	printf '%s\n' '{"top": "ttd_channel", "inputs": {}, "checks": {"ir": {"status": "fail",' \
	  '  "items": [{"name": "VDD", "status": "fail", "text": "21.6 mV, 1.80% of 1.2 V"},' \
	  '            {"name": "VSS", "status": "pass", "text": "10.8 mV, 0.90% of 1.2 V"}],' \
	  '  "figures": {"ir_drop_pct": {"value": 1.8}}}}}' > $(TARGETS_BUILD)/broken/ttd_channel.json
	printf '%s\n' '{"top": "iguazu_ttd", "inputs": {}, "checks": {"ir": {"status": "pass",' \
	  '  "items": [{"name": "VDD", "status": "pass", "text": "16.8 mV, 1.40% of 1.2 V"}],' \
	  '  "figures": {"ir_drop_pct": {"value": 1.4}}}}}' > $(TARGETS_BUILD)/broken/iguazu_ttd.json
	! $(call targets_check,iguazu_ttd,$(TARGETS_BUILD)/broken/iguazu_ttd.odb,$(TARGETS_BUILD)/broken/ttd_channel.json,$(TARGETS_BUILD)/broken/iguazu_ttd.json) \
	  > $(TARGETS_BUILD)/broken/iguazu_ttd.log 2>&1
	grep '^FAIL channel u_channel0 to u_channel1:' $(TARGETS_BUILD)/broken/iguazu_ttd.log
	grep '^FAIL aspect ratio' $(TARGETS_BUILD)/broken/iguazu_ttd.log
	grep '^FAIL ir drop ttd_channel VDD' $(TARGETS_BUILD)/broken/iguazu_ttd.log
	grep '^FAIL ir drop sum VDD' $(TARGETS_BUILD)/broken/iguazu_ttd.log
	grep '^FAIL ir drop sum VSS' $(TARGETS_BUILD)/broken/iguazu_ttd.log
	@echo "The top's target check failed on the moved partition, the tall die and the drops, as it must."
