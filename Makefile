BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Speed grades
# The base (870 MHz) builds in BUILD. A speed grade laid out anew from the
# frozen RTL builds in a folder of its own, with the settings of its sku.mk.
SKU ?= base
ifneq ($(SKU),base)
include flow/$(SKU)/sku.mk
endif

include flow/kit.mk
include tools/tools.mk

.DEFAULT_GOAL := help

# Levels
LEVELS := bank packer

bank_TOP := bpe_bank
bank_RTL = rtl/common/bpe_pkg.sv $(filter-out rtl/common/bpe_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
           $(sort $(wildcard rtl/bank/*.sv))
bank_SDC ?= flow/constraints/bpe_bank.sdc
bank_CONFIG ?= flow/bank/config.mk

packer_TOP := bpe_packer
packer_RTL = rtl/common/bpe_pkg.sv $(filter-out rtl/common/bpe_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
             $(sort $(wildcard rtl/packer/*.sv))
packer_SDC ?= flow/constraints/bpe_packer.sdc
packer_CONFIG ?= flow/packer/config.mk

SCAN_OUT := scan_out
comma := ,

# Timing of level $(1) at database $(2), tree built $(3), at corner $(4),
# with the extracted parasitics $(5) if given
define timing_report
$(call layout_script,flow/report_timing.tcl,LAYOUT_IN=$($(1)_OUT)/$(2).odb LAYOUT_TREE=$(3) \
  LAYOUT_CONSTRAINTS=$($(1)_SDC) LAYOUT_LIBS="$($(4)_CELL_LIBS) $(call macro_libs,$($(1)_MACROS))" \
  LAYOUT_SPEF=$(5) LAYOUT_REPORT=$($(1)_DIR)/reports/$(2)_$(4).rpt) > $($(1)_DIR)/reports/$(2)_$(4).log 2>&1
endef

# Liberty view of level $(1) at corner $(2), from the cells of corner $(3);
# the abstract LEF is written with the first corner
define timing_view
TIMING_VIEW=1 $(call layout_script,flow/views.tcl,LAYOUT_IN=$($(1)_RESULTS)/6_final.odb \
  LAYOUT_CONSTRAINTS=$($(1)_SDC) LAYOUT_LIBS="$($(3)_CELL_LIBS) $(call macro_libs,$($(1)_MACROS))" \
  LAYOUT_SPEF=$($(1)_RESULTS)/6_final.spef LAYOUT_CORNER=$(2) LAYOUT_VIEWS=$($(1)_DIR)/views.stage \
  LAYOUT_LEF=$(if $(filter SS,$(2)),1,0)) > $($(1)_DIR)/views.stage/$(2).log 2>&1
endef

# Stage records
# A stage runs again only when the hash of its inputs' content differs from
# the one recorded in its stamp, so a fresh clone with a kept build folder
# redoes nothing that is still valid.
STAMP = $(PYTHON) flow/stamp.py

# A stage whose stamp is missing or stale runs, unless a check asked for it
# (LAYOUT_BUILD = 0), and a stamp that cannot be read stops the build. Checks
# never rebuild a layout, so that they judge the database that was signed off.
LAYOUT_BUILD ?= 1
stage_run = { status=$$?; [ $$status -eq 1 ] || exit $$status; \
  $(if $(filter 0,$(LAYOUT_BUILD)),echo "$(1): the layout is not up to date and a check does not rebuild it"; exit 1,\
  $(MAKE) --no-print-directory $(1)); }
LAYOUT_COMMON = flow/kit.mk flow/common.mk tools/tools.mk flow/load.tcl $($(1)_SDC) $(SKU_INPUTS)

define level_rules
$(1)_DIR = $(BUILD)/$(1)
$(1)_RESULTS = $(BUILD)/$(1)/results

# Each stage writes into a copy of results/, and stage.py moves its new
# files into results/ once they are complete.
$(1)_STAGE = $(BUILD)/$(1)/stage
$(1)_OUT = $$($(1)_RESULTS)
$(foreach stage,synth floorplan place cts route droute final,do-$(stage)-$(1)): $(1)_OUT = $$($(1)_STAGE)

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) droute-$(1) final-$(1) views-$(1)
.PHONY: check-floorplan-$(1) picture-$(1)
.PHONY: do-synth-$(1) do-floorplan-$(1) do-place-$(1) do-cts-$(1) do-route-$(1) do-droute-$(1) do-final-$(1)
.PHONY: do-views-$(1)

synth-$(1):
	@$$(STAMP) fresh $$($(1)_DIR)/synth.stamp $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk $$(SKU_INPUTS) \
	  || $$(call stage_run,do-synth-$(1))

do-synth-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_STAGE) --copy $$($(1)_RESULTS)
	mkdir -p $$($(1)_DIR)/synth $$($(1)_OUT)
	$$(call synthesize,$(1),$$($(1)_OUT)/1_2_yosys.v,$$($(1)_DIR)/synth)
	cp $$($(1)_SDC) $$($(1)_OUT)/1_2_yosys.sdc
	$$(PYTHON) flow/stage.py publish $$($(1)_STAGE) $$($(1)_RESULTS) \
	  --expect 1_2_yosys.v 1_2_yosys.sdc
	$$(STAMP) save $$($(1)_DIR)/synth.stamp $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk flow/kit.mk $$(SKU_INPUTS)

$(1)_FLOORPLAN_INPUTS = $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_RESULTS)/1_2_yosys.sdc flow/floorplan.py \
  $$($(1)_CONFIG) flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl $$(call LAYOUT_COMMON,$(1))

floorplan-$(1): synth-$(1)
	@$$(STAMP) fresh $$($(1)_DIR)/floorplan.stamp $$($(1)_FLOORPLAN_INPUTS) \
	  || $$(call stage_run,do-floorplan-$(1))

do-floorplan-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_STAGE) --copy $$($(1)_RESULTS)
	$$(PYTHON) flow/floorplan.py --level $(1) --netlist $$($(1)_OUT)/1_2_yosys.v \
	  $$(foreach lef,$$(CELL_LEFS) $$(call macro_lefs,$$($(1)_MACROS)),--lef $$(lef)) \
	  --output $$($(1)_DIR)/outline.tcl
	$$(call layout_step,$(1),do-1_synth do-floorplan)
	$$(call layout_script,flow/export.tcl,LAYOUT_IN=$$($(1)_OUT)/2_floorplan.odb LAYOUT_OUT=$$($(1)_OUT)/2_floorplan)
	$$(PYTHON) flow/stage.py publish $$($(1)_STAGE) $$($(1)_RESULTS) \
	  --expect $$(addprefix 2_floorplan,.odb .sdc .def .v)
	$$(STAMP) save $$($(1)_DIR)/floorplan.stamp $$($(1)_FLOORPLAN_INPUTS)

$(1)_PLACE_INPUTS = $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl \
  flow/pins.tcl $$($(1)_CONFIG) $$(call LAYOUT_COMMON,$(1))

place-$(1): floorplan-$(1)
	@$$(STAMP) fresh $$($(1)_DIR)/place.stamp $$($(1)_PLACE_INPUTS) \
	  || $$(call stage_run,do-place-$(1))

do-place-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_STAGE) --copy $$($(1)_RESULTS)
	$$(call layout_step,$(1),do-place)
	$$(call layout_script,flow/export.tcl,LAYOUT_IN=$$($(1)_OUT)/3_place.odb LAYOUT_OUT=$$($(1)_OUT)/3_place)
	$$(call timing_report,$(1),3_place,0,slow)
	$$(PYTHON) flow/stage.py publish $$($(1)_STAGE) $$($(1)_RESULTS) \
	  --expect $$(addprefix 3_place,.odb .sdc .def .v)
	$$(STAMP) save $$($(1)_DIR)/place.stamp $$($(1)_PLACE_INPUTS)

$(1)_CTS_INPUTS = $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.sdc $$($(1)_SDC) \
  flow/pre_cts.tcl flow/post_cts.tcl $$($(1)_CONFIG) $$(call LAYOUT_COMMON,$(1))

cts-$(1): place-$(1)
	@$$(STAMP) fresh $$($(1)_DIR)/cts.stamp $$($(1)_CTS_INPUTS) \
	  || $$(call stage_run,do-cts-$(1))

do-cts-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_STAGE) --copy $$($(1)_RESULTS)
	$$(call layout_step,$(1),do-cts)
	$$(call layout_script,flow/export.tcl,LAYOUT_IN=$$($(1)_OUT)/4_cts.odb LAYOUT_OUT=$$($(1)_OUT)/4_cts)
	$$(call timing_report,$(1),4_cts,1,slow)
	$$(call timing_report,$(1),4_cts,1,fast)
	$$(PYTHON) flow/stage.py publish $$($(1)_STAGE) $$($(1)_RESULTS) \
	  --expect $$(addprefix 4_cts,.odb .sdc .def .v)
	$$(STAMP) save $$($(1)_DIR)/cts.stamp $$($(1)_CTS_INPUTS)

$(1)_ROUTE_INPUTS = $$($(1)_RESULTS)/4_cts.odb $$($(1)_RESULTS)/4_cts.sdc $$($(1)_CONFIG) $$(call LAYOUT_COMMON,$(1))

route-$(1): cts-$(1)
	@$$(STAMP) fresh $$($(1)_DIR)/route.stamp $$($(1)_ROUTE_INPUTS) \
	  || $$(call stage_run,do-route-$(1))

do-route-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_STAGE) --copy $$($(1)_RESULTS)
	$$(call layout_step,$(1),do-5_1_grt)
	$$(call layout_script,flow/export.tcl,LAYOUT_IN=$$($(1)_OUT)/5_1_grt.odb LAYOUT_OUT=$$($(1)_OUT)/5_1_grt)
	$$(PYTHON) flow/stage.py publish $$($(1)_STAGE) $$($(1)_RESULTS) \
	  --expect $$(addprefix 5_1_grt,.odb .sdc .def .v) route.guide
	$$(STAMP) save $$($(1)_DIR)/route.stamp $$($(1)_ROUTE_INPUTS)

$(1)_DROUTE_INPUTS = $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_CONFIG) $$(call LAYOUT_COMMON,$(1))

droute-$(1): route-$(1)
	@$$(STAMP) fresh $$($(1)_DIR)/droute.stamp $$($(1)_DROUTE_INPUTS) \
	  || $$(call stage_run,do-droute-$(1))

do-droute-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_STAGE) --copy $$($(1)_RESULTS)
	$$(call layout_step,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$$(PYTHON) flow/stage.py publish $$($(1)_STAGE) $$($(1)_RESULTS) \
	  --expect 5_route.odb 5_route.sdc
	$$(STAMP) save $$($(1)_DIR)/droute.stamp $$($(1)_DROUTE_INPUTS)

$(1)_FINAL_INPUTS = $$($(1)_RESULTS)/5_route.odb $$($(1)_RESULTS)/5_route.sdc flow/report_timing.tcl \
  $$($(1)_CONFIG) $$(call LAYOUT_COMMON,$(1))

final-$(1): droute-$(1)
	@$$(STAMP) fresh $$($(1)_DIR)/final.stamp $$($(1)_FINAL_INPUTS) \
	  || $$(call stage_run,do-final-$(1))

do-final-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_STAGE) --copy $$($(1)_RESULTS)
	$$(call layout_step,$(1),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	$$(call timing_report,$(1),6_final,1,slow,$$($(1)_OUT)/6_final.spef)
	$$(call timing_report,$(1),6_final,1,fast,$$($(1)_OUT)/6_final.spef)
	$$(PYTHON) flow/stage.py publish $$($(1)_STAGE) $$($(1)_RESULTS) \
	  --expect $$(addprefix 6_final,.odb .sdc .def .v .spef .gds)
	$$(STAMP) save $$($(1)_DIR)/final.stamp $$($(1)_FINAL_INPUTS)

$(1)_VIEW_INPUTS = $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.spef $$($(1)_RESULTS)/6_final.gds \
  $$($(1)_SDC) flow/views.tcl flow/kit.mk

views-$(1): final-$(1)
	@$$(STAMP) fresh $$($(1)_DIR)/views.stamp $$($(1)_VIEW_INPUTS) \
	  || $$(call stage_run,do-views-$(1))

do-views-$(1):
	$$(PYTHON) flow/stage.py open $$($(1)_DIR)/views.stage
	$$(call timing_view,$(1),SS,slow)
	$$(call timing_view,$(1),TT,typical)
	$$(call timing_view,$(1),FF,fast)
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_DIR)/views.stage/$$($(1)_TOP).gds
	$$(PYTHON) flow/stage.py publish $$($(1)_DIR)/views.stage $$($(1)_DIR)/views \
	  --expect $$(addprefix $$($(1)_TOP),.lef _SS.lib _TT.lib _FF.lib .gds)
	$$(STAMP) save $$($(1)_DIR)/views.stamp $$($(1)_VIEW_INPUTS)

check-floorplan-$(1): final-$(1)
	$$(PYTHON) flow/check_floorplan.py --level $(1) --def $$($(1)_RESULTS)/6_final.def \
	  --outline $$($(1)_DIR)/outline.tcl --config flow/common.mk \
	  $$(foreach lef,$$(CELL_LEFS) $$(call macro_lefs,$$($(1)_MACROS)),--lef $$(lef))

.PHONY: checks-$(1)
checks-$(1): place-$(1)
	$$(call layout_script,flow/ci_checks.tcl,LAYOUT_IN=$$($(1)_RESULTS)/3_place.odb LAYOUT_CONSTRAINTS=$$($(1)_SDC) \
	  LAYOUT_LIBS="$$(SLOW_CELL_LIBS) $$(call macro_libs,$$($(1)_MACROS))") > $$($(1)_DIR)/reports/checks.log 2>&1 \
	  || { tail -20 $$($(1)_DIR)/reports/checks.log; exit 1; }
	$$(call constraint_faults,$$($(1)_DIR)/reports/checks.log)
	tail -1 $$($(1)_DIR)/reports/checks.log

picture-$(1): final-$(1)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$($(1)_RESULTS)/6_final.def LAYOUT_IMAGE=runs/$(1)_routed.png \
	  LAYOUT_LEFS="$$(TECH_LEF_FILE) $$(CELL_LEFS) $$(call macro_lefs,$$($(1)_MACROS))" \
	  openroad -exit -no_init flow/picture.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: help
help:
	@echo "Stages by level: synth-LEVEL floorplan-LEVEL place-LEVEL cts-LEVEL route-LEVEL droute-LEVEL final-LEVEL"
	@echo "Views for the top: views-LEVEL views-top"
	@echo "Hand-off for chip integration: handoff handoff-base handoff-eco handoff-fails"
	@echo "Checks: check-floorplan-LEVEL checks-LEVEL ci-flow equivalence-bank"
	@echo "Failing cases: check-floorplan-fails checks-fail"
	@echo "900 MHz ECO: eco eco-LEVEL eco-views-LEVEL eco-changes-LEVEL eco-equivalence-LEVEL eco-record-LEVEL"
	@echo "ECO checks: eco-flat-timing-top eco-clock-report-top eco-check-vt eco-check-scan"
	@echo "ECO failing cases: eco-changes-fails eco-equivalence-fails"
	@echo "Pictures: picture-LEVEL"
	@echo "Levels: $(LEVELS)"

-include mk/*.mk

# Pictures of the 1 GHz grade's final layouts, beside the base's
.PHONY: pictures-1g
picture_1g = QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/1g/$(1)/eco/6_final.def \
  LAYOUT_IMAGE=runs/$(1)_1g_routed.png LAYOUT_LEFS="$(TECH_LEF_FILE) $(CELL_LEFS) $(2)" $(3) \
  openroad -exit -no_init flow/picture.tcl
pictures-1g:
	$(call picture_1g,bank,$(call macro_lefs,$(bank_MACROS)))
	$(call picture_1g,packer,$(call macro_lefs,$(packer_MACROS)))
	$(call picture_1g,top,$(foreach level,bank packer,$(BUILD)/1g/$(level)/eco/views/bpe_$(level).lef),LAYOUT_RESOLUTION=0.4)

# The floorplan check on a layout with known faults must fail
.PHONY: check-floorplan-fails
check-floorplan-fails:
	@if $(PYTHON) flow/check_floorplan.py --level bank --def tests/cases/floorplan_bad/bad.def \
	  --outline tests/cases/floorplan_bad/outline.tcl --config tests/cases/floorplan_bad/settings.mk \
	  $(foreach lef,$(CELL_LEFS) $(call macro_lefs,$(bank_MACROS)),--lef $(lef)); then \
	  echo "check-floorplan-fails: the check passed a layout with known faults"; exit 1; \
	else echo "check-floorplan-fails: the check failed as it must"; fi

# The layout checks on a broken copy of the placed bank must fail on each
# kind of fault: constraints, macros and supplies
.PHONY: checks-fail
checks-fail: place-bank
	$(call layout_script,tests/cases/layout_bad/break.tcl,LAYOUT_IN=$(bank_RESULTS)/3_place.odb \
	  LAYOUT_OUT=$(bank_DIR)/broken.odb) > $(bank_DIR)/reports/broken.log 2>&1
	-$(call layout_script,flow/ci_checks.tcl,LAYOUT_IN=$(bank_DIR)/broken.odb \
	  LAYOUT_CONSTRAINTS=tests/cases/constraints_bad/bpe_bank.sdc \
	  LAYOUT_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$(bank_MACROS))") > $(bank_DIR)/reports/checks_fail.log 2>&1
	@for fault in 'FAIL macro ' 'FAIL macros ' 'has no supply' 'STA-0366' 'unconstrained endpoint' 'layout checks: [1-9]'; do \
	  grep -q "$$fault" $(bank_DIR)/reports/checks_fail.log \
	    || { echo "checks-fail: no '$$fault' in $(bank_DIR)/reports/checks_fail.log"; exit 1; }; \
	done
	@if $(call constraint_faults,$(bank_DIR)/reports/checks_fail.log) > /dev/null; then \
	  echo "checks-fail: the constraint faults were not seen"; exit 1; fi
	@echo "checks-fail: the checks failed on every fault, as they must"

# Equivalence of the placed bank with its RTL, scan held off
.PHONY: equivalence-bank
equivalence-bank: place-bank
	$(call equivalence,bank,$(bank_RESULTS)/3_place.v,$(realpath $(BUILD))/bank/equivalence)

# Continuous integration: the bank through placement and its checks
.PHONY: ci-flow
ci-flow: place-bank
	$(MAKE) --no-print-directory checks-bank
