# GATE-LEVEL SIMULATION
# Scan shift through every chain and the four-state reset check, in Icarus on
# the final netlists with the kit's cell and SRAM models. SIM_STAGE=early runs
# them on netlists written from the partition's clock-tree database and the
# top's placed one, before the levels are routed.
SIM_BUILD := $(BUILD)/sim
SIM_STAGE ?= final
ifeq ($(SIM_STAGE),early)
SIM_NETLIST_ttd_channel ?= $(SIM_BUILD)/early/ttd_channel.v
SIM_NETLIST_iguazu_ttd ?= $(SIM_BUILD)/early/iguazu_ttd.v
SIM_NETLIST_DEPENDS = sim-early-netlists
else
SIM_NETLIST_ttd_channel ?= $(call RESULTS,ttd_channel)/6_final.v
SIM_NETLIST_iguazu_ttd ?= $(call RESULTS,iguazu_ttd)/6_final.v
SIM_NETLIST_DEPENDS =
endif
gate_sim = python3 $(ROOT)/scripts/gate_sim.py $(1) $(2) $(SIM_NETLIST_$(2)) \
  $(if $(filter iguazu_ttd,$(2)),--partition $(SIM_NETLIST_ttd_channel)) --out $(SIM_BUILD)/$(3)

# EARLY NETLISTS
# Read from the flow's databases, which stay as they are.
.PHONY: sim-early-netlists
sim-early-netlists:
	@mkdir -p $(SIM_BUILD)/early
	printf '%s\n' 'read_db $(call RESULTS,ttd_channel)/4_cts.odb' 'write_verilog $(SIM_BUILD)/early/ttd_channel.v' \
	  > $(SIM_BUILD)/early/write_ttd_channel.tcl
	printf '%s\n' 'read_db $(call RESULTS,iguazu_ttd)/3_place.odb' 'write_verilog $(SIM_BUILD)/early/iguazu_ttd.v' \
	  > $(SIM_BUILD)/early/write_iguazu_ttd.tcl
	openroad -no_init -threads 1 -exit $(SIM_BUILD)/early/write_ttd_channel.tcl
	openroad -no_init -threads 1 -exit $(SIM_BUILD)/early/write_iguazu_ttd.tcl

# CHECKS
.PHONY: $(foreach level,$(LEVELS),scan-shift-$(level) four-state-$(level))
$(foreach level,$(LEVELS),scan-shift-$(level)): scan-shift-%: $(SIM_NETLIST_DEPENDS)
	@mkdir -p $(SIM_BUILD)/scan_shift_$*
	$(call gate_sim,scan-shift,$*,scan_shift_$*) 2>&1 | tee $(SIM_BUILD)/scan_shift_$*/check.log

$(foreach level,$(LEVELS),four-state-$(level)): four-state-%: $(SIM_NETLIST_DEPENDS)
	@mkdir -p $(SIM_BUILD)/four_state_$*
	$(call gate_sim,four-state,$*,four_state_$*) 2>&1 | tee $(SIM_BUILD)/four_state_$*/check.log

# FAULTS
# Each check must fail on a copy of the netlist with a planted fault. The scan
# check is given two: a flop in the middle of a chain with its scan enable tied
# low, which only the simulation can see, and one with its scan input tied
# low, which cuts the chain that the netlist trace follows. The chain is the
# partition's second and the top's second core chain.
SIM_FAULT_CHAIN_ttd_channel = 1
SIM_FAULT_CHAIN_iguazu_ttd = 17
# The four-state check gets a state register with its reset tied off, which
# keeps its unknown start: the partition's channel state and the top's applied
# enables.
SIM_FAULT_RESET_ttd_channel = u_trajectory/sts_state*
SIM_FAULT_RESET_iguazu_ttd = u_time_base/applied_enable*

.PHONY: $(foreach level,$(LEVELS),scan-shift-broken-$(level) four-state-broken-$(level))
$(foreach level,$(LEVELS),scan-shift-broken-$(level)): scan-shift-broken-%: $(SIM_NETLIST_DEPENDS)
	@mkdir -p $(SIM_BUILD)/scan_shift_broken_$*
	! $(call gate_sim,scan-shift,$*,scan_shift_broken_$*/scan_enable) --fault scan-enable --fault-chain $(SIM_FAULT_CHAIN_$*) \
	  > $(SIM_BUILD)/scan_shift_broken_$*/scan_enable.log 2>&1
	grep '^Planted fault' $(SIM_BUILD)/scan_shift_broken_$*/scan_enable.log
	grep '^FAIL chain $(SIM_FAULT_CHAIN_$*):' $(SIM_BUILD)/scan_shift_broken_$*/scan_enable.log
	! $(call gate_sim,scan-shift,$*,scan_shift_broken_$*/chain_cut) --fault chain-cut --fault-chain $(SIM_FAULT_CHAIN_$*) \
	  > $(SIM_BUILD)/scan_shift_broken_$*/chain_cut.log 2>&1
	grep '^Planted fault' $(SIM_BUILD)/scan_shift_broken_$*/chain_cut.log
	grep '^FAIL scan-shift $*: chain from scan_in\[$(SIM_FAULT_CHAIN_$*)\] is cut' $(SIM_BUILD)/scan_shift_broken_$*/chain_cut.log
	@echo "The scan shift check failed on the lost scan enable and on the cut chain, as it must."

$(foreach level,$(LEVELS),four-state-broken-$(level)): four-state-broken-%: $(SIM_NETLIST_DEPENDS)
	@mkdir -p $(SIM_BUILD)/four_state_broken_$*
	! $(call gate_sim,four-state,$*,four_state_broken_$*) --fault-reset '$(SIM_FAULT_RESET_$*)' \
	  > $(SIM_BUILD)/four_state_broken_$*/check.log 2>&1
	grep '^Planted fault' $(SIM_BUILD)/four_state_broken_$*/check.log
	grep '^UNKNOWN' $(SIM_BUILD)/four_state_broken_$*/check.log
	grep '^FAIL four-state $*$$' $(SIM_BUILD)/four_state_broken_$*/check.log
	@echo "The four-state check failed on the register without reset, as it must."

# Every check and its fault run, one level after the other.
.PHONY: gate-sims
gate-sims: $(foreach level,$(LEVELS),scan-shift-$(level) scan-shift-broken-$(level) four-state-$(level) four-state-broken-$(level))
