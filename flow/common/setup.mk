export PLATFORM = ihp-sg13g2
export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common

# Two runs share the machine side by side, so every run is pinned to four threads.
export NUM_CORES = 4
export OR_SEED = 1

# SOURCES
# The package comes first, and slang elaborates only the level's own top.
export RTL_FILES = $(PROJECT_ROOT)/rtl/ttd_pkg.sv $(filter-out %/ttd_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))

# MACROS
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The new SRAM release withdraws this shape. Dropping it from every list makes a stray instance fail to link.
WITHDRAWN_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist
export SRAM_MACROS := $(filter-out $(WITHDRAWN_MACROS),$(sort $(basename $(notdir $(wildcard $(SRAM_DIR)/lef/*.lef)))))

export ADDITIONAL_LEFS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
# The SRAM fast view is characterized at -55 C, the standard cells at -40 C.
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# STANDARD-CELL LIBERTY
# Every stage reads the kit's own Liberty, revision 0.1.4 under libs.ref, the
# revision that sign-off's corners name: synthesis and ABC, the repair of every
# stage at both corners, the clock tree, the ECO rounds and the views written
# from the flow's sessions. The flow platform's copy is revision 0.1.3.
export CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# The area script gives faster logic than the speed script on this kit.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export TIE_SEPARATION = 5
# The platform scrapes the period from the SDC's text, where it finds only a
# variable and would hand ABC a target of 0 ps.
export ABC_CLOCK_PERIOD_IN_PS = 8695

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
# Wire RC fitted to sign-off's extraction of run R10's routed databases
# (scripts/fit_layer_rc.py). The platform's values give Metal5 under half its
# extracted capacitance and a via a tenth of its resistance. The partition
# reads its own fit: with the fit over both levels its global route
# overflowed the strips (71). The top's own nets lie mostly on Metal3 and
# Metal5, so its fit takes the partition's nets as well.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/routing_layers.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/rows.tcl
export PLATFORM_TCL = $(FLOW_COMMON)/session.tcl
export MACRO_PLACE_HALO = 4 4

# CLOCK TREE
# The Liberty fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE = 8
# A buffer every 200 um in place of 100 took three levels out of the
# partition's tree and its mean register latency from 2.06 to 1.80 ns at the
# slow corner, at equal skew and hold buffers, in a trial on the partition's
# placed database (run R07); the top took 200 in run R08.
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
# The SRAMs hang on an early branch of their own (macro_clock.tcl).
export EARLY_CLOCK_MACROS = RM_IHPSG13_2P_*
export EARLY_CLOCK_PORT = clk
export EARLY_CLOCK_NAME = clk
export MACRO_CLOCK_LEAD = 0.8
export HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/post_global_route.tcl

# FINISH
# Decap cells break Metal1 spacing next to some cells, so fill uses fillers alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export USE_FILL = 1
