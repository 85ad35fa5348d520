# Top level: bpe_top with the four banks and the packer as hardened blocks

top_TOP := bpe_top
top_RTL = rtl/common/bpe_pkg.sv rtl/common/bpe_clock_gate.sv rtl/common/bpe_sync.sv $(sort $(wildcard rtl/top/*.sv))
top_SDC ?= flow/constraints/bpe_top.sdc
top_CONFIG ?= flow/top/config.mk
top_FLOORPLAN_SCRIPT ?= flow/top/floorplan.py
top_DIR = $(BUILD)/top
top_RESULTS = $(BUILD)/top/results
top_STAGE = $(BUILD)/top/stage
top_OUT = $(top_RESULTS)
$(foreach stage,synth floorplan place cts route final,do-$(stage)-top): top_OUT = $(top_STAGE)

# Partition views
# The partitions' own flow writes these. TOP_VIEWS_bank and TOP_VIEWS_packer
# point elsewhere while the partitions are not yet routed.
TOP_PARTITIONS := bank packer
TOP_VIEWS_bank ?= $(BUILD)/bank/views
TOP_VIEWS_packer ?= $(BUILD)/packer/views
top_view = $(abspath $(TOP_VIEWS_$(1)))/$($(1)_TOP)$(2)
top_lefs = $(foreach level,$(TOP_PARTITIONS),$(call top_view,$(level),.lef))
top_libs = $(foreach level,$(TOP_PARTITIONS),$(call top_view,$(level),_$(1).lib))
top_gds = $(foreach level,$(TOP_PARTITIONS),$(call top_view,$(level),.gds))
export TOP_PARTITION_LEFS = $(top_lefs)
export TOP_PARTITION_SLOW_LIBS = $(call top_libs,SS)
export TOP_PARTITION_FAST_LIBS = $(call top_libs,FF)
export TOP_PARTITION_GDS = $(wildcard $(top_gds))

top_STAGE_COMMON = flow/kit.mk tools/tools.mk flow/load.tcl flow/top/config.mk mk/top.mk $(top_SDC) \
  $(filter-out flow/top/config.mk,$(top_CONFIG)) $(SKU_INPUTS)

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top picture-top
.PHONY: do-synth-top do-floorplan-top do-place-top do-cts-top do-route-top do-final-top

# Synthesis
# The partitions are black boxes: their slow Liberty views follow the cell
# libraries, and their RTL is not read.
top_SYNTH_INPUTS = $(top_RTL) $(top_SDC) $(call top_libs,SS) tools/synth.tcl tools/tools.mk flow/kit.mk mk/top.mk $(SKU_INPUTS)

synth-top:
	@$(STAMP) fresh $(top_DIR)/synth.stamp $(top_SYNTH_INPUTS) || $(call stage_run,do-synth-top)

do-synth-top: SLOW_CELL_LIBS += $(call top_libs,SS)
do-synth-top:
	$(PYTHON) flow/stage.py open $(top_STAGE) --copy $(top_RESULTS)
	mkdir -p $(top_DIR)/synth $(top_OUT)
	$(call synthesize,top,$(top_OUT)/1_2_yosys.v,$(top_DIR)/synth)
	cp $(top_SDC) $(top_OUT)/1_2_yosys.sdc
	$(PYTHON) flow/stage.py publish $(top_STAGE) $(top_RESULTS) \
	  --expect 1_2_yosys.v 1_2_yosys.sdc
	$(STAMP) save $(top_DIR)/synth.stamp $(top_SYNTH_INPUTS)

# Floorplan
top_FLOORPLAN_INPUTS = $(top_RESULTS)/1_2_yosys.v $(top_lefs) $(top_FLOORPLAN_SCRIPT) flow/top/macros.tcl \
  flow/pins.tcl flow/top/tapcell.tcl flow/top/pdn.tcl flow/scan_swap.tcl $(top_STAGE_COMMON)

floorplan-top: synth-top
	@$(STAMP) fresh $(top_DIR)/floorplan.stamp $(top_FLOORPLAN_INPUTS) || $(call stage_run,do-floorplan-top)

do-floorplan-top:
	$(PYTHON) flow/stage.py open $(top_STAGE) --copy $(top_RESULTS)
	$(PYTHON) $(top_FLOORPLAN_SCRIPT) --netlist $(top_OUT)/1_2_yosys.v \
	  $(foreach lef,$(CELL_LEFS) $(top_lefs),--lef $(lef)) --output $(top_DIR)/outline.tcl
	$(call layout_step,top,do-1_synth do-floorplan)
	$(call layout_script,flow/export.tcl,LAYOUT_IN=$(top_OUT)/2_floorplan.odb LAYOUT_OUT=$(top_OUT)/2_floorplan)
	$(PYTHON) flow/stage.py publish $(top_STAGE) $(top_RESULTS) \
	  --expect $(addprefix 2_floorplan,.odb .sdc .def .v)
	$(STAMP) save $(top_DIR)/floorplan.stamp $(top_FLOORPLAN_INPUTS)

# Placement
top_PLACE_INPUTS = $(top_RESULTS)/2_floorplan.odb flow/top/scan_stitch.tcl $(top_STAGE_COMMON)

place-top: floorplan-top
	@$(STAMP) fresh $(top_DIR)/place.stamp $(top_PLACE_INPUTS) || $(call stage_run,do-place-top)

do-place-top:
	$(PYTHON) flow/stage.py open $(top_STAGE) --copy $(top_RESULTS)
	$(call layout_step,top,do-place)
	$(call layout_script,flow/export.tcl,LAYOUT_IN=$(top_OUT)/3_place.odb LAYOUT_OUT=$(top_OUT)/3_place)
	$(call top_timing,3_place,0,slow,SS)
	$(PYTHON) flow/stage.py publish $(top_STAGE) $(top_RESULTS) \
	  --expect $(addprefix 3_place,.odb .sdc .def .v)
	$(STAMP) save $(top_DIR)/place.stamp $(top_PLACE_INPUTS)

# Clock tree
top_CTS_INPUTS = $(top_RESULTS)/3_place.odb flow/top/post_cts.tcl $(top_STAGE_COMMON)

cts-top: place-top
	@$(STAMP) fresh $(top_DIR)/cts.stamp $(top_CTS_INPUTS) || $(call stage_run,do-cts-top)

do-cts-top:
	$(PYTHON) flow/stage.py open $(top_STAGE) --copy $(top_RESULTS)
	$(call layout_step,top,do-cts)
	$(call layout_script,flow/export.tcl,LAYOUT_IN=$(top_OUT)/4_cts.odb LAYOUT_OUT=$(top_OUT)/4_cts)
	$(call top_timing,4_cts,1,slow,SS)
	$(call top_timing,4_cts,1,fast,FF)
	$(PYTHON) flow/stage.py publish $(top_STAGE) $(top_RESULTS) \
	  --expect $(addprefix 4_cts,.odb .sdc .def .v)
	$(STAMP) save $(top_DIR)/cts.stamp $(top_CTS_INPUTS)

# Global and detailed routing
top_ROUTE_INPUTS = $(top_RESULTS)/4_cts.odb flow/top/channel_usage.py $(top_STAGE_COMMON)

route-top: cts-top
	@$(STAMP) fresh $(top_DIR)/route.stamp $(top_ROUTE_INPUTS) || $(call stage_run,do-route-top)

do-route-top:
	$(PYTHON) flow/stage.py open $(top_STAGE) --copy $(top_RESULTS)
	$(call layout_step,top,do-5_1_grt)
	$(call layout_script,flow/export.tcl,LAYOUT_IN=$(top_OUT)/5_1_grt.odb LAYOUT_OUT=$(top_OUT)/5_1_grt)
	$(PYTHON) flow/top/channel_usage.py --guide $(top_OUT)/route.guide --def $(top_OUT)/5_1_grt.def \
	  --outline $(top_DIR)/outline.tcl --report $(top_DIR)/reports/channel_usage.rpt
	$(call layout_step,top,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(PYTHON) flow/stage.py publish $(top_STAGE) $(top_RESULTS) \
	  --expect $(addprefix 5_1_grt,.odb .sdc .def .v) route.guide 5_route.odb 5_route.sdc
	$(STAMP) save $(top_DIR)/route.stamp $(top_ROUTE_INPUTS)

# Final database, DEF, GDS and reports
top_FINAL_INPUTS = $(top_RESULTS)/5_route.odb flow/top/final.tcl $(top_STAGE_COMMON)

final-top: route-top
	@$(STAMP) fresh $(top_DIR)/final.stamp $(top_FINAL_INPUTS) || $(call stage_run,do-final-top)

do-final-top:
	$(PYTHON) flow/stage.py open $(top_STAGE) --copy $(top_RESULTS)
	$(call layout_step,top,do-finish do-gds)
	$(call layout_script,flow/export.tcl,LAYOUT_IN=$(top_OUT)/6_final.odb LAYOUT_OUT=$(top_OUT)/6_final)
	$(PYTHON) flow/stage.py publish $(top_STAGE) $(top_RESULTS) \
	  --expect $(addprefix 6_final,.odb .sdc .def .v .spef .gds)
	$(STAMP) save $(top_DIR)/final.stamp $(top_FINAL_INPUTS)

picture-top: place-top
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(top_RESULTS)/3_place.def LAYOUT_IMAGE=runs/top_placed.png \
	  LAYOUT_LEFS="$(TECH_LEF_FILE) $(CELL_LEFS) $(top_lefs)" \
	  openroad -exit -no_init flow/picture.tcl

# Timing of the top at database $(1), tree built $(2), at corner $(3) with partition views $(4)
define top_timing
$(call layout_script,flow/report_timing.tcl,LAYOUT_IN=$(top_OUT)/$(1).odb LAYOUT_TREE=$(2) \
  LAYOUT_CONSTRAINTS=$(top_SDC) LAYOUT_LIBS="$($(3)_CELL_LIBS) $(call top_libs,$(4))" \
  LAYOUT_REPORT=$(top_DIR)/reports/$(1)_$(3).rpt) > $(top_DIR)/reports/$(1)_$(3).log 2>&1
endef

# Bump model for sign-off, from the routed DEF
.PHONY: bumps-top
TOP_POWER_FILE ?= signoff/bpe_top.power.toml
bumps-top: final-top
	$(PYTHON) flow/top/bumps.py --def $(top_RESULTS)/6_final.def --output $(TOP_POWER_FILE)

# Flat timing and clock across the levels
# Each level's final netlist and SPEF; the partitions' come from their own flow.
TOP_FLAT_NETLISTS = $(abspath $(top_RESULTS)/6_final.v $(foreach level,$(TOP_PARTITIONS),$($(level)_RESULTS)/6_final.v))
TOP_FLAT_SPEFS = bpe_top $(abspath $(top_RESULTS)/6_final.spef) \
  $(foreach level,$(TOP_PARTITIONS),$($(level)_TOP) $(abspath $($(level)_RESULTS)/6_final.spef))
top_memory_libs = $(call macro_libs,$(bank_MACROS) $(packer_MACROS))
top_corner_libs = $(if $(filter SS,$(1)),$(SLOW_CELL_LIBS),$(subst _SS_,_$(1)_,$(SLOW_CELL_LIBS))) $(top_memory_libs)

# Flat run of script $(1) at corner $(2) in mode $(3), constraints $(4), report $(5)
define top_flat
$(call layout_script,$(1),FLAT_LIBS="$(call top_corner_libs,$(2))" FLAT_NETLISTS="$(TOP_FLAT_NETLISTS)" \
  FLAT_SPEFS="$(TOP_FLAT_SPEFS)" FLAT_CONSTRAINTS=$(4) FLAT_CORNER=$(2) SIGNOFF_MODE=$(3) FLAT_REPORT=$(5))
endef

# One flat run: its log, and its verdict line or a failure of its own
define top_flat_run
$(call top_flat,$(1),$(2),$(3),$(top_SDC),$(top_DIR)/flat/$(4).rpt) > $(top_DIR)/flat/$(4).log 2>&1 || status=1; \
grep -h "^FLAT\|^CLOCK" $(top_DIR)/flat/$(4).log || { echo "FLAT FAIL $(4): no verdict"; status=1; };
endef

.PHONY: flat-timing-top clock-report-top flat-checks-fail
flat-timing-top: final-top
	mkdir -p $(top_DIR)/flat
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,\
	  $(call top_flat_run,flow/top/flat_timing.tcl,$(corner),$(mode),timing_$(mode)_$(corner)))) \
	exit $$status

clock-report-top: final-top
	mkdir -p $(top_DIR)/flat
	@status=0; \
	$(foreach corner,SS TT FF,$(call top_flat_run,flow/top/clock_report.tcl,$(corner),func,clock_$(corner))) \
	exit $$status

# Both flat scripts must fail on bad inputs: a clock that the layout cannot
# meet, a clock arriving 700 ps late, one bank's tree 150 ps slow, a missing
# SPEF, and a clock inside the packer that the port budgets would count from.
flat-checks-fail: final-top
	mkdir -p $(top_DIR)/flat_bad
	@if $(call top_flat,flow/top/flat_timing.tcl,SS,func,tests/cases/flat_bad/fast_clock.sdc,$(top_DIR)/flat_bad/timing.rpt) \
	  > $(top_DIR)/flat_bad/timing.log 2>&1; then echo "flat-checks-fail: flat timing passed a 400 ps clock"; exit 1; fi
	@grep -q "^FLAT FAIL func SS: setup" $(top_DIR)/flat_bad/timing.log || { tail -5 $(top_DIR)/flat_bad/timing.log; exit 1; }
	@if $(call top_flat,flow/top/flat_timing.tcl,FF,func,tests/cases/flat_bad/inner_clock.sdc,$(top_DIR)/flat_bad/inner.rpt) \
	  > $(top_DIR)/flat_bad/inner.log 2>&1; then echo "flat-checks-fail: flat timing counted port budgets from the packer's registers"; exit 1; fi
	@grep -q "^FLAT FAIL port budgets would count from .* inside u_packer" $(top_DIR)/flat_bad/inner.log || { tail -5 $(top_DIR)/flat_bad/inner.log; exit 1; }
	@if $(call top_flat,flow/top/clock_report.tcl,SS,func,tests/cases/flat_bad/late_clock.sdc,$(top_DIR)/flat_bad/clock.rpt) \
	  > $(top_DIR)/flat_bad/clock.log 2>&1; then echo "flat-checks-fail: the clock report passed a late clock"; exit 1; fi
	@grep -q "^FLAT FAIL SS: insertion" $(top_DIR)/flat_bad/clock.log || { tail -5 $(top_DIR)/flat_bad/clock.log; exit 1; }
	@if $(call top_flat,flow/top/clock_report.tcl,SS,func,tests/cases/flat_bad/skewed_clock.sdc,$(top_DIR)/flat_bad/skew.rpt) \
	  > $(top_DIR)/flat_bad/skew.log 2>&1; then echo "flat-checks-fail: the clock report passed a skewed bank"; exit 1; fi
	@grep -Eq "^FLAT FAIL SS: insertion ([1-4][0-9]{2}|5[0-8][0-9])\.[0-9] ps, skew [1-9][0-9]{2}" $(top_DIR)/flat_bad/skew.log \
	  || { tail -5 $(top_DIR)/flat_bad/skew.log; exit 1; }
	@if $(call layout_script,flow/top/clock_report.tcl,FLAT_LIBS="$(call top_corner_libs,SS)" \
	  FLAT_NETLISTS="$(TOP_FLAT_NETLISTS)" FLAT_SPEFS="bpe_top $(abspath $(top_RESULTS)/6_final.spef)" \
	  FLAT_CONSTRAINTS=$(top_SDC) FLAT_CORNER=SS FLAT_REPORT=$(top_DIR)/flat_bad/spef.rpt) \
	  > $(top_DIR)/flat_bad/spef.log 2>&1; then echo "flat-checks-fail: the clock report ran without partition SPEFs"; exit 1; fi
	@grep -q "^FLAT FAIL no SPEF for bpe_bank" $(top_DIR)/flat_bad/spef.log || { tail -5 $(top_DIR)/flat_bad/spef.log; exit 1; }
	@echo "flat-checks-fail: both scripts failed on every bad input, as they must"

.PHONY: picture-top-routed
picture-top-routed: final-top
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(top_RESULTS)/6_final.def LAYOUT_IMAGE=runs/top_routed.png LAYOUT_RESOLUTION=0.4 \
	  LAYOUT_LEFS="$(TECH_LEF_FILE) $(CELL_LEFS) $(top_lefs)" \
	  openroad -exit -no_init flow/picture.tcl
