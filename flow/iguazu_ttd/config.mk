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
# The top stands the four partitions in a row, 21 sites apart and from the
# west and east edges, over 6 rows for the south port buffers. Above them a
# routing strip of BAND_GAP um holds no rows (flow/iguazu_ttd/rows.tcl),
# then a 56-row band holds the top's own logic and 5 rows run along the
# north edge. The east-west buses that pass the queue macros set the height
# above the partitions: they run in the band's rows, in the strip, in the
# partitions' corridor (PARTITION_CORRIDOR, flow/common/outline.mk) and on
# Metal5 over the macros (runs/r17_area_recovery.rst;
# scripts/track_budget.py counts them). The specification's die area and
# aspect ratio bound the height (at most 6.6 mm2, 1.6:1 within 0.05), and
# the top's logic at 50% of its rows bounds the rows, so the rows not needed
# for logic form the strip.
export PARTITION_SPACING = 10.08
export SOUTH_STRIP = 22.68
export BAND_GAP = 30.24
export BAND_HEIGHT = 211.68
export NORTH_STRIP = 18.9
export TOP_WIDTH := $(shell awk 'BEGIN { printf "%.2f", 5 * $(PARTITION_SPACING) + 4 * $(PARTITION_WIDTH) }')
export TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(SOUTH_STRIP) + $(PARTITION_HEIGHT) + $(BAND_GAP) + $(BAND_HEIGHT) + $(NORTH_STRIP) }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0.48 0 $(shell awk 'BEGIN { printf "%.2f", $(TOP_WIDTH) - 0.48 }') $(TOP_HEIGHT)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ORIENTATIONS = R0
export QUEUE_MARGIN = 120
export QUEUE_GAP = 8
export THRU_MARGIN = 150
export BEAM_REGION_WIDTH = 1100
export MAX_ROUTING_LAYER = TopMetal1

# HOOKS
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/post_macro_place.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
# The reset's fan-out tree is sized until no edge in it is slower than
# RESET_DRIVE_SLEW at the slow corner (reset_drive.tcl).
export RESET_DRIVE_MASTER = ttd_channel
export RESET_DRIVE_PIN = rst_n
export RESET_DRIVE_SLEW = 0.3
export RESET_DRIVE_ROUNDS = 4
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/check_legal.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/partition_antennas.tcl
# A diode goes beside each gate more than ANTENNA_REACH um from its driver
# (partition_antennas.tcl).
export ANTENNA_REACH = 150
# The top's own global-routing capacity, read by the flow's global route and
# by the ECO's incremental one.
export GLOBAL_ROUTE_CAPACITY_TCL = $(FLOW_DIR)/route_capacity.tcl

# PLACEMENT
# The band holds its logic at about 65% of the rows beside the queue macros
# and under the band registers, so the placer's target lies above that;
# at 0.55 it spread every module over the whole band.
export PLACE_DENSITY = 0.70
# The timing-driven placer stops here with RSZ-2008 (wire step options empty)
# while it rebuffers the core reset, which reaches all four partitions.
export GPL_TIMING_DRIVEN = 0

# CLOCK TREE
# The register tree's delay chain is trimmed to the partitions' clock
# arrival after the tree is built (partition_clock.tcl). The margin is
# measured on run R18's extracted layout with revision 0.1.4: at a margin of
# 0.40 ns the partitions' boundary registers sat 0.21 to 0.33 ns after the
# top's registers at their ports (slow corner), and flat hold at the fast
# corner read -0.027 ns from the top's channel input ports into u_channel2
# against +0.101 ns from the partitions into the top. Half the difference,
# 0.064 ns at the fast corner, is 0.15 ns at the slow one (the chain's
# buffers take 0.094 and 0.041 ns), so the margin drops by 0.15 ns and the
# top's registers move that much later.
export PARTITION_MASTER = ttd_channel
export PARTITION_CLOCK_VIEW = $(PARTITION_VIEWS)/ttd_channel_slow.lib
export PARTITION_CLOCK_MARGIN = 0.25
# The partition's fast timing view reads hold into its input registers
# 0.066 ns better than flat timing of the same layouts with the same library
# (run R18, revision 0.1.3, ch2_in_data[10] into u_channel2: +0.080 ns in the
# top's sign-off on the view, +0.014 ns flat), and the top repairs hold
# against that view, so its hold margin adds that to the partition's 0.05 ns.
export HOLD_SLACK_MARGIN = 0.12
# The SRAM branch (flow/common/macro_clock.tcl) is sized on placement
# estimates. Runs R17 and R18 built the same branch of four delay cells for a
# lead of 0.832 ns by the estimate, and the extracted layouts read 0.886 and
# 1.050 ns, so the estimate reads the 1 mm branch 0.05 to 0.22 ns slow. The
# branch aims 0.1 ns later, which centres that spread on the plan's 0.8 ns.
export MACRO_CLOCK_LEAD_MARGIN = -0.1

# SCAN
export SCAN_PLAN = clk 16 17 18 19 ring_clk 20
export SCAN_MAX_LENGTH = 900
export SCAN_NOT_LAST = *_sync*
