# Engine top level

export DESIGN_NAME = bpe_top
export DESIGN_NICKNAME = top

TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR := $(patsubst %/,%,$(dir $(TOP_FLOW_DIR)))
include $(FLOW_DIR)/kit.mk

export PLATFORM = asap7
export ASAP7_USE_VT = $(VT_FLAVOURS)
export OR_SEED = 7

# Views and corners
# The partitions come as LEF and Liberty views from their own flow, one
# Liberty file a corner.
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(TOP_PARTITION_LEFS)
export ADDITIONAL_LIBS = $(TOP_PARTITION_SLOW_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_PARTITION_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_PARTITION_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/load.tcl

# A partition without a GDS yet is merged as an empty cell.
export ADDITIONAL_GDS = $(TOP_PARTITION_GDS)
export GDS_ALLOW_EMPTY = $(if $(TOP_PARTITION_GDS),fake.*,fake.*|bpe_bank|bpe_packer)

# Floorplan
export PLACE_SITE = asap7sc7p5t
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_HALO = 1.0
export MACRO_PLACE_HALO = 1 1
export SCAN_FLOP_SUFFIX = ASAP7_75t_$(PRIMARY_TAG)
export REMOVE_ABC_BUFFERS = 1

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl
# At 0.60 the top's logic spread over the whole west column and the
# crossbar's credit path missed by 280 ps at placement; at 0.70 the flow's
# drop estimate reached 2.4% on the latest views. 0.65 met both (+71 ps,
# 2.05%), though placed setup moves by some 100 ps between runs.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
# The tree is balanced against the partitions' own insertion delay, which
# their Liberty views give at each clock pin. The skew bound keeps the tree
# from spending skew on timing; 40 ps is the spread allowed between the
# partitions' registers.
CTS_BUFFERS = BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12f_ASAP7_75t_$(PRIMARY_TAG)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -buf_list {$(CTS_BUFFERS)}

# Margins in ps
# Flat timing reads hold at the partitions' pins up to 3.8 ps worse at FF
# than the views do, where a long net inside the packer behind a scan input
# is lumped into the pin's capacitance, and the repair's estimates miss the
# extracted hold by up to 2 ps (hold-1). 10 ps covers both.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing and final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final.tcl
export SKIP_REPORT_METRICS = 1

# Outline from flow/top/floorplan.py
export OUTLINE_TCL = $(WORK_HOME)/outline.tcl
export DIE_AREA = $(shell sed -n 's/^set die_area {\(.*\)}$$/\1/p' $(OUTLINE_TCL))
export CORE_AREA = $(shell sed -n 's/^set core_area {\(.*\)}$$/\1/p' $(OUTLINE_TCL))
