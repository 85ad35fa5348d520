# Engine top level at 1 GHz

TOP_1G_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(TOP_1G_DIR)../../top/config.mk

# Floorplan and clock plan
# The 1 GHz top keeps the base's. TOP_PLAN names one of the alternatives that
# were laid out against it (runs/top_1g_plan.rst): bank pin registers held in
# the channel under the banks' pins (regions), or capture registers of
# partition outputs and input ports clocked 40 ps early (early_capture).
TOP_PLAN ?=
ifeq ($(TOP_PLAN),regions)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/1g/top/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/1g/top/regions_off.tcl
else ifeq ($(TOP_PLAN),early_capture)
include $(TOP_1G_DIR)../../../tools/plans.mk
export PRE_CTS_TCL = $(FLOW_DIR)/1g/top/clock_plan.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 $(EARLY_CAPTURE_CTS_ARGS) -buf_list {$(CTS_BUFFERS)}
else ifneq ($(TOP_PLAN),)
$(error TOP_PLAN is regions, early_capture or empty, not $(TOP_PLAN))
endif
