# FLAT TIMING AND CLOCK TREES
# Both read each level's final netlist and parasitics from its sign-off run.
# TIMING_STAGE=early reads views written from the clock-tree databases
# instead, with parasitics that OpenROAD estimates from placement. A % in a
# parasitics file name stands for the corner.
TIMING_BUILD := $(BUILD)/timing
TIMING_STAGE ?= final
ifeq ($(TIMING_STAGE),early)
TIMING_TOP_NETLIST ?= $(TIMING_BUILD)/early/iguazu_ttd.v
TIMING_PARTITION_NETLIST ?= $(TIMING_BUILD)/early/ttd_channel.v
TIMING_TOP_SPEF ?= $(TIMING_BUILD)/early/iguazu_ttd_%.spef
TIMING_PARTITION_SPEF ?= $(TIMING_BUILD)/early/ttd_channel_%.spef
TIMING_DEPENDS = timing-early-views
else
TIMING_TOP_NETLIST ?= $(BUILD)/signoff/iguazu_ttd/layout/final.v
TIMING_PARTITION_NETLIST ?= $(BUILD)/signoff/ttd_channel/layout/final.v
TIMING_TOP_SPEF ?= $(BUILD)/signoff/iguazu_ttd/parasitics/%.spef
TIMING_PARTITION_SPEF ?= $(BUILD)/signoff/ttd_channel/parasitics/%.spef
TIMING_DEPENDS =
# Sign-off names each extraction after the corner's Liberty condition.
TIMING_SPEF_CORNERS = TIMING_SPEF_CORNER_slow=$(TIMING_CELL_CONDITION_slow) TIMING_SPEF_CORNER_fast=$(TIMING_CELL_CONDITION_fast)
endif
# %L stands for the level, %M for the mode
TIMING_SDC ?= constraints/%L_%M.sdc
TIMING_MODES := func shift
TIMING_CORNERS := slow fast
TIMING_THREADS := 4
TIMING_PATHS := 20

# LIBERTY
# The standard cells' Liberty is the kit's own copy (revision 0.1.4), as in
# the flow (flow/common/setup.mk) and in sign-off's corners. The SRAM views
# are the kit's, as in the flow and sign-off. The SRAM fast view is
# characterized at -55 C, the standard cells at -40 C.
TIMING_CELL_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
TIMING_LIBRARIES := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMING_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
TIMING_CELL_CONDITION_slow := slow_1p08V_125C
TIMING_CELL_CONDITION_fast := fast_1p32V_m40C
TIMING_SRAM_CONDITION_slow := slow_1p08V_125C
TIMING_SRAM_CONDITION_fast := fast_1p32V_m55C
timing_liberty = $(TIMING_CELL_LIBRARIES)/sg13g2_stdcell_$(TIMING_CELL_CONDITION_$(1)).lib \
  $(foreach macro,$(TIMING_SRAMS),$(TIMING_LIBRARIES)/sg13g2_sram/lib/$(macro)_$(TIMING_SRAM_CONDITION_$(1)).lib)

# CLOCK TREE SINKS
# SRAM clock pins are reported apart from the registers. Clock, reset and
# scan enable reach every register and the scan ports only the ends of the
# chains, so none of them marks a boundary register.
TIMING_MACROS := RM_IHPSG13_2P_*
TIMING_BOUNDARY_EXCLUDE := clk rst_n scan_en scan_in scan_out

# One OpenSTA session: level, mode, corner, report file, script and any
# settings that replace the ones above.
timing_session = TIMING_THREADS=$(TIMING_THREADS) TIMING_LEVEL=$(1) TIMING_MODE=$(2) TIMING_CORNER=$(3) \
  TIMING_REPORT=$(4) TIMING_PATHS=$(TIMING_PATHS) TIMING_SDC='$(TIMING_SDC)' \
  TIMING_LIBERTY_slow='$(call timing_liberty,slow)' TIMING_LIBERTY_fast='$(call timing_liberty,fast)' \
  TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_PARTITION_NETLIST=$(TIMING_PARTITION_NETLIST) \
  TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) TIMING_PARTITION_SPEF=$(TIMING_PARTITION_SPEF) \
  TIMING_MACROS='$(TIMING_MACROS)' TIMING_BOUNDARY_EXCLUDE='$(TIMING_BOUNDARY_EXCLUDE)' $(TIMING_SPEF_CORNERS) \
  $(6) sta -no_init -no_splash -exit $(ROOT)/scripts/$(5)

# A FAIL line where the session stopped without a verdict or contradicts its
# exit status.
timing_verdict = if [ $$rc != 0 ] && ! grep -q '^FAIL' $$log; then echo "FAIL $$log: exit status $$rc"; fi; \
  if [ $$rc = 0 ] && ! grep -q '^PASS' $$log; then echo "FAIL $$log has no verdict"; fi

# EARLY VIEWS
# Written from copies of the clock-tree databases. A net that carries the
# name of an instance (macro_clock_leaf0) is renamed first, because the
# nodes of its SPEF would read as that instance's pins.
TIMING_EARLY_STAGE ?= 4_cts
TIMING_EARLY_WORK := $(TIMING_BUILD)/early/work
.PHONY: timing-early-views
timing-early-views:
	@mkdir -p $(TIMING_BUILD)/early
	printf '%s\n' 'source $$::env(SCRIPTS_DIR)/load.tcl' 'load_design $(TIMING_EARLY_STAGE).odb $(TIMING_EARLY_STAGE).sdc' \
	  'set block [ord::get_db_block]' 'foreach net [$$block getNets] {' \
	  '  if {[$$block findInst [$$net getName]] ne "NULL"} { $$net rename [$$net getName]_net }' '}' \
	  'estimate_parasitics -placement -spef_file $(TIMING_BUILD)/early/$$::env(DESIGN_NAME).spef' \
	  'write_verilog $(TIMING_BUILD)/early/$$::env(DESIGN_NAME).v' > $(TIMING_BUILD)/early/write_views.tcl
	for level in $(LEVELS); do \
	  mkdir -p $(TIMING_EARLY_WORK)/results/ihp-sg13g2/$$level/base || exit 1; \
	  cp $(BUILD)/$$level/results/ihp-sg13g2/$$level/base/$(TIMING_EARLY_STAGE).{odb,sdc} \
	    $(TIMING_EARLY_WORK)/results/ihp-sg13g2/$$level/base/ || exit 1; \
	  $(call ORFS,$$level) WORK_HOME=$(TIMING_EARLY_WORK) run RUN_SCRIPT=$(TIMING_BUILD)/early/write_views.tcl \
	    RUN_LOG_NAME_STEM=timing_views > $(TIMING_BUILD)/early/$$level.log 2>&1 || exit 1; \
	done

# FLAT TIMING
# Every mode at every corner runs, and the target fails after the last one
# if any had negative slack or could not run.
.PHONY: flat-timing
flat-timing: $(TIMING_DEPENDS)
	@mkdir -p $(TIMING_BUILD)/flat
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(TIMING_BUILD)/flat/$${mode}_$$corner.log; \
	  $(call timing_session,iguazu_ttd,$$mode,$$corner,$(TIMING_BUILD)/flat/$${mode}_$$corner.rpt,flat_timing.tcl) \
	    > $$log 2>&1; rc=$$?; \
	  grep -E '^(FLAT|PASS|FAIL|Error)' $$log; \
	  $(timing_verdict); \
	done; done | tee $(TIMING_BUILD)/flat/summary.txt; \
	! grep -q -E '^(FAIL|Error)' $(TIMING_BUILD)/flat/summary.txt

# CLOCK TREES
.PHONY: $(foreach level,$(LEVELS),clock-report-$(level))
$(foreach level,$(LEVELS),clock-report-$(level)): clock-report-%: $(TIMING_DEPENDS)
	@mkdir -p $(TIMING_BUILD)/clock
	@for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(TIMING_BUILD)/clock/$*_$${mode}_$$corner.log; \
	  $(call timing_session,$*,$$mode,$$corner,$(TIMING_BUILD)/clock/$*_$${mode}_$$corner.rpt,clock_report.tcl) \
	    > $$log 2>&1; rc=$$?; \
	  grep -E '^Error' $$log; \
	  sed -n '/^Clock tree of/,$$p' $$log; \
	  $(timing_verdict); \
	  echo; \
	done; done | tee $(TIMING_BUILD)/clock/$*.txt; \
	! grep -q -E '^(FAIL|Error)' $(TIMING_BUILD)/clock/$*.txt

# FAULTS
# Flat timing must fail on a partition without parasitics, on a partition
# netlist with a chain of delay cells before the first register after
# seg_valid, which the top's band drives, and where the SDC's port budgets
# count from the mean of every level's registers rather than the top's own.
TIMING_BROKEN := $(TIMING_BUILD)/broken
.PHONY: flat-timing-broken
flat-timing-broken: $(TIMING_DEPENDS)
	@mkdir -p $(TIMING_BROKEN)
	! $(call timing_session,iguazu_ttd,func,slow,$(TIMING_BROKEN)/missing_spef.rpt,flat_timing.tcl,\
	  TIMING_PARTITION_SPEF=$(TIMING_BROKEN)/absent_%.spef) > $(TIMING_BROKEN)/missing_spef.log 2>&1
	grep 'missing input .*absent_slow[_.]' $(TIMING_BROKEN)/missing_spef.log
	$(call timing_session,ttd_channel,func,slow,,inject_slow_path.tcl,\
	  TIMING_BROKEN_PORT=seg_valid TIMING_BROKEN_LENGTH=32 TIMING_BROKEN_DIR=$(TIMING_BROKEN)) \
	  > $(TIMING_BROKEN)/inject.log 2>&1
	grep '^Delay chain' $(TIMING_BROKEN)/inject.log
	! $(call timing_session,iguazu_ttd,func,slow,$(TIMING_BROKEN)/slow_path.rpt,flat_timing.tcl,\
	  TIMING_PARTITION_NETLIST=$(TIMING_BROKEN)/ttd_channel.v TIMING_PARTITION_SPEF=$(TIMING_BROKEN)/ttd_channel_slow.spef) \
	  > $(TIMING_BROKEN)/slow_path.log 2>&1
	grep -E '^FLAT +func +slow +setup .*crossing WNS +-[0-9]' $(TIMING_BROKEN)/slow_path.log
	grep -m 1 'slow_path31/X' $(TIMING_BROKEN)/slow_path.rpt
	! $(call timing_session,iguazu_ttd,func,slow,$(TIMING_BROKEN)/all_levels.rpt,flat_timing.tcl,\
	  TIMING_REFERENCE_ALL_LEVELS=1) > $(TIMING_BROKEN)/all_levels.log 2>&1
	grep 'port budgets of clock clk count from .*, the level.s own registers from' $(TIMING_BROKEN)/all_levels.log
	@echo "Flat timing failed on the missing parasitics, on the injected slow path and on port budgets counted from the mean of every level's registers, as it must."

# The clock report must fail on a slew limit of 5 ps, which every clock pin
# exceeds: once as the SDC's clock-path limit, which the report applies
# itself, and once as a limit on the design, which reaches it through
# OpenSTA's slew check as Liberty's limits do.
.PHONY: clock-report-broken
clock-report-broken: $(TIMING_DEPENDS)
	@for limit in clock_path design; do mkdir -p $(TIMING_BROKEN)/$$limit || exit 1; done
	printf '%s\n' 'source constraints/ttd_channel_func.sdc' 'set_max_transition -clock_path 0.005 [all_clocks]' \
	  > $(TIMING_BROKEN)/clock_path/ttd_channel_func.sdc
	printf '%s\n' 'source constraints/ttd_channel_func.sdc' 'set_max_transition 0.005 [current_design]' \
	  > $(TIMING_BROKEN)/design/ttd_channel_func.sdc
	for limit in clock_path design; do \
	  ! $(call timing_session,ttd_channel,func,slow,$(TIMING_BROKEN)/$$limit/clock_report.rpt,clock_report.tcl,\
	    TIMING_SDC=$(TIMING_BROKEN)/$$limit/%L_%M.sdc) > $(TIMING_BROKEN)/$$limit/clock_report.log 2>&1 || exit 1; \
	  grep -m 3 '^OVER clk .* > 0.005 ns' $(TIMING_BROKEN)/$$limit/clock_report.log || exit 1; \
	  grep '^FAIL .* over their slew limit' $(TIMING_BROKEN)/$$limit/clock_report.log || exit 1; \
	done
	@echo "The clock report failed on both exceeded slew limits, as it must."
