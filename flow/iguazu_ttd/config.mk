export DESIGN_NAME = iguazu_ttd
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk
export WORK_HOME = $(PROJECT_ROOT)/build/iguazu_ttd
export FLOW_DIR = $(PROJECT_ROOT)/flow/iguazu_ttd

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/iguazu_ttd.sdc
export FLOW_SDC = $(SDC_FILE)

# PARTITION VIEWS
# The partition is a black box to synthesis, which therefore runs before its
# views exist. Every later stage reads its abstract and the timing view of
# each corner, written in sessions of their own on the partition's database.
export SYNTH_BLACKBOXES = ttd_channel
export PARTITION_VIEWS = $(PROJECT_ROOT)/build/ttd_channel/results/ihp-sg13g2/ttd_channel/base
ifneq ($(wildcard $(PARTITION_VIEWS)/ttd_channel.lef),)
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/ttd_channel.lef
export ADDITIONAL_SLOW_LIBS += $(PARTITION_VIEWS)/ttd_channel_slow.lib
export ADDITIONAL_FAST_LIBS += $(PARTITION_VIEWS)/ttd_channel_fast.lib
export ADDITIONAL_TYP_LIBS += $(PARTITION_VIEWS)/ttd_channel_typ.lib
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/6_final.gds
endif

# FLOORPLAN
include $(PROJECT_ROOT)/flow/common/outline.mk
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0.48 0 $(shell awk 'BEGIN { printf "%.2f", $(TOP_WIDTH) - 0.48 }') $(TOP_HEIGHT)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ORIENTATIONS = R0
export MAX_ROUTING_LAYER = TopMetal1

# HOOKS
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/post_macro_place.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/check_legal.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/partition_antennas.tcl
# The top's own global-routing capacity, read by the flow's global route and
# by the ECO's incremental one.
export GLOBAL_ROUTE_CAPACITY_TCL = $(FLOW_DIR)/route_capacity.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# The timing-driven placer stops here with RSZ-2008 (wire step options empty)
# while it rebuffers the core reset, which reaches all four partitions.
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# The register tree's delay chain is trimmed to the partitions' clock
# arrival after the tree is built (partition_clock.tcl); the margin is run
# R08's difference between placement estimates and the extracted layout.
export PARTITION_MASTER = ttd_channel
export PARTITION_CLOCK_VIEW = $(PARTITION_VIEWS)/ttd_channel_slow.lib
export PARTITION_CLOCK_MARGIN = 0.65

# SCAN
export SCAN_PLAN = clk 16 17 18 19 ring_clk 20
export SCAN_MAX_LENGTH = 900
export SCAN_NOT_LAST = *_sync*
