# Layout settings shared by the hardened partitions, in the flow's variables

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/kit.mk

export PLATFORM = asap7
export ASAP7_USE_VT = $(VT_FLAVOURS)
export OR_SEED = 7

# Views and corners
# The macros have a typical view only, so it stands in both corners.
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(call macro_lefs,$(MACROS))
export ADDITIONAL_LIBS = $(call macro_libs,$(MACROS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/load.tcl
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_HALO = 1.0
export SCAN_FLOP_SUFFIX = ASAP7_75t_$(PRIMARY_TAG)

# Synthesis has sized the netlist with the estimate of the layout; a repair
# by wire-load models before placement only swaps flavours at random.
export REMOVE_ABC_BUFFERS = 1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree
# Timing repair waits for the tree: post_cts.tcl reads the constraints again
# once the clock is propagated, so that port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
CTS_BUFFERS = BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
# Unbounded, the tree builder spent skew on the data paths, and a bank's
# registers spread over 61 to 79 ps at SS against the 50 ps that the plan
# gives a partition's tree. The bound leaves room for the spread between a
# register's early and late arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 20 -buf_list {$(CTS_BUFFERS)}
export MEMORY_CLOCK_GATE = ICGx8DC_ASAP7_75t_$(PRIMARY_TAG)

# Margins in ps
# Hold repair leaves 10 ps because the macros' inputs need about 50 ps of hold
# at each corner and flat timing reads a block a few ps worse than alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS = 1

# Outline from flow/floorplan.py, written into the level's build folder
export OUTLINE_TCL = $(WORK_HOME)/outline.tcl
export DIE_AREA = $(shell sed -n 's/^set die_area {\(.*\)}$$/\1/p' $(OUTLINE_TCL))
export CORE_AREA = $(shell sed -n 's/^set core_area {\(.*\)}$$/\1/p' $(OUTLINE_TCL))
