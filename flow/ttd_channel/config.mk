export DESIGN_NAME = ttd_channel
include $(dir $(lastword $(MAKEFILE_LIST)))../common/setup.mk
export WORK_HOME = $(PROJECT_ROOT)/build/ttd_channel
export FLOW_DIR = $(PROJECT_ROOT)/flow/ttd_channel

# SOURCES
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ttd_channel.sdc
export FLOW_SDC = $(SDC_FILE)

# FLOORPLAN
include $(PROJECT_ROOT)/flow/common/outline.mk
# The core stops one site short of the west and east edges, so that the Metal1
# rails do not become supply pins there.
export DIE_AREA = 0 0 $(PARTITION_WIDTH) $(PARTITION_HEIGHT)
export CORE_AREA = 0.48 0 $(shell awk 'BEGIN { printf "%.2f", $(PARTITION_WIDTH) - 0.48 }') $(PARTITION_HEIGHT)
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ORIENTATIONS = R0 MX
export MAX_ROUTING_LAYER = Metal5

# HOOKS
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/post_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_COMMON)/check_macros.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
# The corridor along the north edge takes no fill on this layer
# (flow/common/corridor_fill.tcl).
export CORRIDOR_LAYER = Metal5
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
# The reset's fan-out from the rst_n port is sized until no edge in it is
# slower than RESET_DRIVE_SLEW at the slow corner (flow/common/reset_drive.tcl).
export RESET_DRIVE_PORT = rst_n
export RESET_DRIVE_SLEW = 0.3
export RESET_DRIVE_ROUNDS = 4
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/check_legal.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl

# PLACEMENT
export PLACE_DENSITY = 0.68
# After global placement, the window's gates that lie south of the north band
# move into a slab of WINDOW_ROWS rows, WINDOW_OFFSET rows above the band's
# foot (post_global_place.tcl).
export WINDOW_ROWS = 20
export WINDOW_OFFSET = 6

# CLOCK TREE
# The SRAMs' lead read 0.53 ns on run R07's extracted layout, where the
# placement estimate that sized the branch read 0.83 ns; there the last delay
# cell drove the long wire to the SRAMs, which the root buffer now drives, so
# the margin is cut from 0.3 to 0.1 ns (run R12 measured 0.865 ns with 0.3).
export MACRO_CLOCK_LEAD_MARGIN = 0.1
# After the tree, the clock port drives one buffer, CLOCK_PORT_BUFFER_DEPTH um
# inside the port (flow/common/clock_port_buffer.tcl).
export CLOCK_PORT = clk
export CLOCK_PORT_BUFFER = sg13g2_buf_16
export CLOCK_PORT_BUFFER_DEPTH = 8
# The bands between the bank pairs: clock_reach.tcl repeats the tree's wires
# that reach registers more than 150 um away and moves up the tree the
# branches with a register more than 0.2 ns after the mean at slow. Its
# placement estimate takes a wire straight over the banks, which the router
# takes round them: on run R12's tree the estimate read the port registers'
# largest offset from the mean as 0.41 ns, global routing's as 0.59 ns and
# sign-off 0.57 ns, so the bound is 0.2 ns below the limit of 0.5.
export CLOCK_REACH = 150
export CLOCK_LATE_NS = 0.2
# A move must also leave every register of its branch, the direct loads of
# non-leaf buffers included, no more than 0.3 ns ahead of the mean. Unlike the
# late side, the early side reads on the estimate much as after routing (run
# R20's tree: 0.46 ns at the clock tree, 0.464 ns at sign-off).
export CLOCK_EARLY_NS = 0.3

# SCAN
export SCAN_PLAN = clk 0 1 2 3
export SCAN_MAX_LENGTH = 900
export SCAN_NOT_LAST = *_sync*
