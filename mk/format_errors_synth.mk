# Next stepping: the FORMAT_ERRORS register, synthesized from the patched RTL
# at the period of the SKU whose routed top takes it (the 900 MHz ECO in the
# base build, the 1 GHz layout with SKU=1g). The netlist is the functional
# ECO's reference, and the equivalence check proves it against the patched RTL.

include tools/format_errors.mk

fe_TOP := bpe_top
fe_RTL = $(addprefix $(FORMAT_ERRORS_SRC)/,$(top_RTL))
fe_MACROS :=
fe_SDC = $(if $(filter 1g,$(SKU)),$(top_SDC),flow/constraints/bpe_top_eco.sdc)
fe_DIR = $(BUILD)/top/format_errors
fe_SYNTH = $(fe_DIR)/synth
fe_views = $(foreach level,$(TOP_PARTITIONS),$(call eco_view,$(level),_SS.lib))

fe_SYNTH_INPUTS = $(fe_RTL) $(fe_SDC) flow/constraints/bpe_top.sdc $(fe_views) tools/synth.tcl tools/tools.mk \
  flow/kit.mk mk/format_errors_synth.mk $(SKU_INPUTS)

.PHONY: format-errors-synth do-format-errors-synth format-errors-equivalence

format-errors-synth: format-errors-src $(foreach level,$(TOP_PARTITIONS),eco-views-$(level))
	@$(STAMP) fresh $(fe_DIR)/synth.stamp $(fe_SYNTH_INPUTS) || $(call stage_run,do-format-errors-synth)

do-format-errors-synth: SLOW_CELL_LIBS += $(fe_views)
do-format-errors-synth:
	$(PYTHON) flow/stage.py open $(fe_SYNTH).stage
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call synthesize,fe,$(fe_SYNTH).stage/1_2_yosys.v,$(fe_SYNTH).stage)
	$(PYTHON) flow/stage.py publish $(fe_SYNTH).stage $(fe_SYNTH) --replace --expect 1_2_yosys.v
	$(STAMP) save $(fe_DIR)/synth.stamp $(fe_SYNTH_INPUTS)

# The patched synthesis against the patched RTL, the partitions as boxes
format-errors-equivalence: SLOW_CELL_LIBS += $(fe_views)
format-errors-equivalence: format-errors-synth
	$(call fe_equivalence,$(realpath $(BUILD))/top/format_errors/equivalence)

# Checks of the changed top
# The partitions keep the SKU's ECO databases; only the top's netlist and
# parasitics are the changed ones.
fe_final = $(fe_DIR)/6_final
FE_FLAT_NETLISTS = $(abspath $(fe_final).v $(foreach level,bank packer,$(call eco_dir,$(level))/6_final.v))
FE_FLAT_SPEFS = $(top_TOP) $(abspath $(fe_final).spef) \
  $(foreach level,bank packer,$($(level)_TOP) $(abspath $(call eco_dir,$(level))/6_final.spef))

define fe_flat_run
CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call layout_script,$(1),FLAT_LIBS="$(call top_corner_libs,$(2))" \
  FLAT_NETLISTS="$(FE_FLAT_NETLISTS)" FLAT_SPEFS="$(FE_FLAT_SPEFS)" FLAT_CONSTRAINTS=$(call eco_sdc,top) \
  FLAT_CORNER=$(2) SIGNOFF_MODE=$(3) FLAT_REPORT=$(fe_DIR)/flat/$(4).rpt) \
  > $(fe_DIR)/flat/$(4).log 2>&1 || status=1; \
grep -h "^FLAT\|^CLOCK" $(fe_DIR)/flat/$(4).log || { echo "FLAT FAIL $(4): no verdict"; status=1; };
endef

.PHONY: format-errors-flat-timing-top format-errors-clock-report-top format-errors-check-vt format-errors-check-scan
format-errors-flat-timing-top: format-errors-round
	mkdir -p $(fe_DIR)/flat
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,\
	  $(call fe_flat_run,flow/top/flat_timing.tcl,$(corner),$(mode),timing_$(mode)_$(corner)))) \
	exit $$status

format-errors-clock-report-top: format-errors-round
	mkdir -p $(fe_DIR)/flat
	@status=0; \
	$(foreach corner,SS TT FF,$(call fe_flat_run,flow/top/clock_report.tcl,$(corner),func,clock_$(corner))) \
	exit $$status

format-errors-check-vt: VT_LIMITS = 35
format-errors-check-vt: format-errors-round
	@$(call vt_share,$(fe_final).v,$(call eco_dir,bank)/6_final.v,$(call eco_dir,packer)/6_final.v)

format-errors-check-scan: format-errors-round
	@$(call scan_shift,fe_top,bpe_top,$(fe_final).v $(foreach level,bank packer,$(call eco_dir,$(level))/6_final.v),\
	  clk ring_clk,$(foreach owner,$(TOP_SCAN_OWNERS),--owner $(owner)))

# The 900 MHz top, its timing ECO and the FORMAT_ERRORS change together,
# against the base's routed top
format-errors-changes-base: format-errors-round
	@$(PYTHON) eco/format_errors/changes.py --level top --base $(top_RESULTS)/6_final.def --eco $(FE_DIR)/6_final.def \
	  --patch $(FE_PATCH) $(foreach lib,$(eco_slow_libs_top),--liberty $(lib)) --limit 5

fe_checks := format-errors-equivalence format-errors-flat-timing-top format-errors-clock-report-top \
  format-errors-check-vt format-errors-check-scan format-errors-changes-base
.PHONY: $(fe_checks)
$(fe_checks): LAYOUT_BUILD = 0

# Hand-off of the changed tops. The partitions ship the SKU's ECO views, as
# the changed top was built and signed off with them.
HANDOFF_NAME_format_errors ?= eco_format_errors
handoff_period_format_errors = $(ECO_PERIOD_PS)
handoff_database_format_errors = $(if $(filter top,$(1)),$(FE_DIR),$(BUILD)/$(1)/eco)
handoff_database_stage_format_errors = $(if $(filter top,$(1)),format-errors,eco)
handoff_database_stamp_format_errors = $(if $(filter top,$(1)),$(FE_DIR)/round.stamp,$(handoff_database_stamp_eco))
handoff_views_format_errors = $(if $(filter top,$(1)),$(BUILD)/top/format_errors_views,$(BUILD)/$(1)/eco/views)
handoff_views_stage_format_errors = $(if $(filter top,$(1)),handoff-format-errors-views-top,eco-views-$(1))
handoff_views_stamp_format_errors = $(if $(filter top,$(1)),$(BUILD)/top/format_errors_views.stamp,$(BUILD)/$(1)/eco/views.stamp)
handoff_constraints_format_errors = $(call eco_sdc,$(1))
handoff_libs_format_errors = $(handoff_libs_eco)

define fe_view
CORE_PERIOD_PS=$(ECO_PERIOD_PS) TIMING_VIEW=1 $(call layout_script,flow/views.tcl,\
  LAYOUT_IN=$(fe_final).odb LAYOUT_CONSTRAINTS=$(call eco_sdc,top) \
  LAYOUT_LIBS="$($(2)_CELL_LIBS) $(call handoff_libs_eco,top,$(1))" LAYOUT_SPEF=$(fe_final).spef \
  LAYOUT_CORNER=$(1) LAYOUT_VIEWS=$(BUILD)/top/format_errors_views.stage LAYOUT_LEF=$(if $(filter SS,$(1)),1,0)) \
  > $(BUILD)/top/format_errors_views.stage/$(1).log 2>&1 || { tail -5 $(BUILD)/top/format_errors_views.stage/$(1).log; exit 1; }
endef

fe_VIEW_INPUTS = $(fe_final).odb $(fe_final).spef $(call eco_sdc,top) $(top_SDC) flow/views.tcl flow/kit.mk \
  mk/format_errors_synth.mk $(foreach corner,$(handoff_corners),$(call handoff_libs_eco,top,$(corner)))

.PHONY: handoff-format-errors handoff-format-errors-views-top do-handoff-format-errors-views-top handoff-1g-format-errors
handoff-format-errors-views-top:
	@$(STAMP) fresh $(BUILD)/top/format_errors_views.stamp $(fe_VIEW_INPUTS) \
	  || $(call stage_run,do-handoff-format-errors-views-top)

do-handoff-format-errors-views-top:
	$(PYTHON) flow/stage.py open $(BUILD)/top/format_errors_views.stage
	$(call fe_view,SS,slow)
	$(call fe_view,TT,typical)
	$(call fe_view,FF,fast)
	$(PYTHON) flow/stage.py publish $(BUILD)/top/format_errors_views.stage $(BUILD)/top/format_errors_views \
	  --expect $(addprefix $(top_TOP),.lef _SS.lib _TT.lib _FF.lib)
	$(STAMP) save $(BUILD)/top/format_errors_views.stamp $(fe_VIEW_INPUTS)

handoff_fe_inputs = $(addprefix $(fe_final).,odb def gds v spef) \
  $(foreach level,bank packer,$(addprefix $(BUILD)/$(level)/eco/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef))

handoff-format-errors:
	@missing="$(filter-out $(wildcard $(handoff_fe_inputs)),$(handoff_fe_inputs))"; \
	if [ -n "$$missing" ]; then \
	  echo "handoff-format-errors: the database is incomplete, missing:"; printf '  %s\n' $$missing; exit 1; \
	fi
	$(MAKE) --no-print-directory eco-views-bank eco-views-packer
	$(MAKE) --no-print-directory handoff-format-errors-views-top
	$(call handoff_sku,format_errors)

handoff-1g-format-errors:
	$(MAKE) --no-print-directory SKU=1g handoff-format-errors HANDOFF=$(abspath $(HANDOFF)) \
	  HANDOFF_NAME_format_errors=1g_format_errors SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT))
