# Sign-off from a clean checkout: every level to GDS at each speed grade, the
# sign-off command at each level of each, then the project's own checks.
# Every step runs, and the summary counts them, so one miss does not hide the
# others. A level counts as passed only with SIGNOFF PASS: an open pending
# item exits 0 but is not signed off.
#
# Speed grades: base is the 870 MHz layout, eco the 900 MHz timing ECO on it,
# and 1g the 1 GHz layout of the same RTL, built under BUILD/1g. The next
# stepping adds the FORMAT_ERRORS register to the routed tops of the last two
# (eco_format_errors, 1g_format_errors). SIGNOFF_SKUS picks some of them, so
# that two calls can run side by side.

signoff_skus := base eco 1g eco_format_errors 1g_format_errors
SIGNOFF_SKUS ?= $(signoff_skus)
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= build/signoff

signoff_build_base := final-bank views-bank final-packer views-packer final-top
signoff_build_eco := eco-top
signoff_build_1g := 1g-layouts
signoff_build_eco_format_errors := format-errors
signoff_build_1g_format_errors := 1g-format-errors
signoff_levels_base := bpe_bank bpe_packer bpe_top
signoff_levels_eco := bpe_bank_eco bpe_packer_eco bpe_top_eco
signoff_levels_1g := bpe_bank_1g bpe_packer_1g bpe_top_1g
signoff_levels_eco_format_errors := bpe_top_eco_format_errors
signoff_levels_1g_format_errors := bpe_top_1g_format_errors
signoff_checks_base := check-floorplan-bank check-floorplan-packer check-scan check-vt check-xprop \
  flat-timing-top clock-report-top check-channels-top
signoff_checks_eco := $(foreach level,bank packer top,eco-changes-$(level) eco-equivalence-$(level)) \
  eco-check-scan eco-check-vt eco-flat-timing-top eco-clock-report-top
signoff_checks_1g := $(addprefix 1g-,$(foreach level,bank packer,eco-check-floorplan-$(level)) check-channels-top \
  $(foreach level,bank packer top,eco-changes-$(level) eco-equivalence-$(level)) \
  eco-check-scan eco-check-vt eco-flat-timing-top eco-clock-report-top)
signoff_checks_format_errors := format-errors-equivalence format-errors-changes format-errors-check-scan \
  format-errors-check-vt format-errors-flat-timing-top format-errors-clock-report-top
signoff_checks_eco_format_errors := $(signoff_checks_format_errors) format-errors-changes-base
signoff_checks_1g_format_errors := $(addprefix 1g-,$(signoff_checks_format_errors))

signoff_unknown := $(filter-out $(signoff_skus),$(SIGNOFF_SKUS))
ifneq ($(signoff_unknown),)
$(error SIGNOFF_SKUS names $(signoff_unknown); the speed grades are $(signoff_skus))
endif
ifeq ($(strip $(SIGNOFF_SKUS)),)
$(error SIGNOFF_SKUS names no speed grade)
endif

signoff_levels := $(foreach sku,$(SIGNOFF_SKUS),$(signoff_levels_$(sku)))
signoff_checks := $(foreach sku,$(SIGNOFF_SKUS),$(signoff_checks_$(sku)))
all_signoff_levels := $(foreach sku,$(signoff_skus),$(signoff_levels_$(sku)))

# Targets of another speed grade, run by a make of its own. The top's
# synthesis reads the partitions' views, so the levels are built in order.
SKU_PREFIXED := $(filter 1g-%,$(signoff_checks_1g) $(signoff_checks_1g_format_errors)) 1g-bumps-top 1g-format-errors
$(SKU_PREFIXED):
	$(MAKE) --no-print-directory SKU=1g $(patsubst 1g-%,%,$@)

1g-layouts:
	$(MAKE) --no-print-directory SKU=1g $(signoff_build_base) eco-top

.PHONY: signoff signoff-build signoff-space signoff-space-fails 1g-layouts $(addprefix signoff-,$(all_signoff_levels))

signoff-build:
	$(MAKE) --no-print-directory $(foreach sku,$(SIGNOFF_SKUS),$(signoff_build_$(sku)))

# Free space that a whole run needs, in GB. full-3 left 13 GB in its build
# folder for the base and the ECO, sign-off runs included; the 1 GHz grade is
# one layout, one ECO round and three runs, taken as 10 GB, and each
# FORMAT_ERRORS top one database and one run, taken as 4 GB.
SIGNOFF_SPACE_base := 7
SIGNOFF_SPACE_eco := 6
SIGNOFF_SPACE_1g := 10
SIGNOFF_SPACE_eco_format_errors := 4
SIGNOFF_SPACE_1g_format_errors := 4
SIGNOFF_SPACE_GB ?= $(shell expr 0 $(foreach sku,$(SIGNOFF_SKUS),+ $(SIGNOFF_SPACE_$(sku))))

signoff-space:
	@mkdir -p $(BUILD)
	@free=$$(df --output=avail -BG $(BUILD)/ | tail -1 | tr -dc 0-9); \
	if [ -z "$$free" ] || [ "$$free" -lt $(SIGNOFF_SPACE_GB) ]; then \
	  echo "signoff-space: $${free:-unknown} GB free under $(BUILD), and a run of $(SIGNOFF_SKUS) needs $(SIGNOFF_SPACE_GB) GB"; \
	  exit 1; \
	fi; \
	echo "signoff-space: $$free GB free under $(BUILD), $(SIGNOFF_SPACE_GB) GB needed"

# The guard must refuse a run that needs more than the disk holds
signoff-space-fails:
	@mkdir -p $(BUILD)
	@if $(MAKE) --no-print-directory signoff-space SIGNOFF_SPACE_GB=1000000 > $(BUILD)/space_bad.log 2>&1; then \
	  cat $(BUILD)/space_bad.log; echo "signoff-space-fails: the guard let a run start without room"; exit 1; fi
	@grep -q "needs 1000000 GB" $(BUILD)/space_bad.log || { cat $(BUILD)/space_bad.log; exit 1; }
	@echo "signoff-space-fails: the guard refused the run, as it must"

# The partitions' runs (4 to 8 GB each) go four side by side, and then the
# top's, one at a time, since a top run needs up to 36 GB. Each run writes
# its figures to runs/signoff.csv.
SIGNOFF_RECORD ?= --record
SIGNOFF_PARTITION_JOBS ?= 3
SIGNOFF_PARTITION_RUNS ?= 4
signoff_partition_steps := $(addprefix signoff-,$(filter-out bpe_top%,$(signoff_levels)))
signoff_top_steps := $(addprefix signoff-,$(filter bpe_top%,$(signoff_levels)))
signoff_jobs = $(if $(filter bpe_top%,$(1)),$(SIGNOFF_JOBS),$(SIGNOFF_PARTITION_JOBS))
$(foreach level,$(all_signoff_levels),$(eval signoff-$(level): ; signoff run signoff/$(level).toml -j $$(call signoff_jobs,$(level)) $$(SIGNOFF_RECORD) --out $$(SIGNOFF_OUT)/$(level)))

# One step: its log, and a status file that holds pass or fail
define signoff_step
{ if $(MAKE) --no-print-directory $$step > $(SIGNOFF_OUT)/$$step.log 2>&1 \
    && { case $$step in signoff-bpe_*) grep -q "^SIGNOFF PASS" $(SIGNOFF_OUT)/$$step.log;; esac; }; \
  then echo pass > $(SIGNOFF_OUT)/$$step.status; else echo fail > $(SIGNOFF_OUT)/$$step.status; fi; }
endef

# A failed build is one failed step: the runs and checks after it still run
# and report what they find. Its log is named after the speed grades, since
# two calls may run side by side.
signoff_build_step := layouts-$(subst $(eval) ,-,$(strip $(SIGNOFF_SKUS)))
.PHONY: $(signoff_build_step)
$(signoff_build_step): signoff-build

signoff: signoff-space
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(foreach step,$(signoff_build_step) $(signoff_partition_steps) $(signoff_top_steps) $(signoff_checks),$(SIGNOFF_OUT)/$(step).status)
	@step=$(signoff_build_step); $(signoff_step)
	@set -- $(signoff_partition_steps); while [ $$# -gt 0 ]; do \
	  for slot in $$(seq $(SIGNOFF_PARTITION_RUNS)); do \
	    if [ $$# -gt 0 ]; then step=$$1; shift; $(signoff_step) & fi; \
	  done; wait; \
	done
	@for step in $(signoff_top_steps) $(signoff_checks); do $(signoff_step); done
	@passed=0; failed=0; failures=""; \
	for step in $(signoff_build_step) $(signoff_partition_steps) $(signoff_top_steps) $(signoff_checks); do \
	  echo "== $$step"; \
	  if [ "$$(cat $(SIGNOFF_OUT)/$$step.status 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); tail -2 $(SIGNOFF_OUT)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; tail -25 $(SIGNOFF_OUT)/$$step.log; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Hand-off views for chip integration
# The base (870 MHz) comes from each level's results/ and the ECO database
# (900 MHz) from its eco/, which holds the same file names. Each goes to a
# folder of its own with its manifest.
HANDOFF ?= $(BUILD)/handoff
BASE_PERIOD_PS ?= 1149.4
ECO_PERIOD_PS ?= 1111.1
handoff_levels := bank packer top
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_signoff = $(sort $(SIGNOFF_OUT) $(BUILD)/signoff)

.PHONY: handoff handoff-base handoff-eco views-top do-views-top
.PHONY: handoff-eco-views-top do-handoff-eco-views-top

# Databases, views and their stages
handoff_period_base = $(BASE_PERIOD_PS)
handoff_period_eco = $(ECO_PERIOD_PS)
handoff_database_base = $(BUILD)/$(1)/results
handoff_database_eco = $(BUILD)/$(1)/eco
handoff_database_stage_base = final-$(1)
handoff_database_stage_eco = eco
handoff_database_stamp_base = $(BUILD)/$(1)/final.stamp
handoff_database_stamp_eco = $(firstword $(wildcard $(BUILD)/$(1)/eco.stamp $(BUILD)/$(1)/eco/*.stamp) -)
# The ECO SKU's partitions ship the views that the top's ECO was built and
# signed off with. Only the top's own ECO views are written here.
handoff_views_base = $(BUILD)/$(1)/views
handoff_views_eco = $(if $(filter top,$(1)),$(BUILD)/top/eco_views,$(BUILD)/$(1)/eco/views)
handoff_views_stage_base = views-$(1)
handoff_views_stage_eco = $(if $(filter top,$(1)),handoff-eco-views-top,eco-views-$(1))
handoff_views_stamp_base = $(BUILD)/$(1)/views.stamp
handoff_views_stamp_eco = $(if $(filter top,$(1)),$(BUILD)/top/eco_views.stamp,$(BUILD)/$(1)/eco/views.stamp)

# Folder and name of each SKU. The 1 GHz grade is written by the ECO rules of
# its own make, from BUILD/1g.
handoff_name = $(or $(HANDOFF_NAME_$(1)),$(1))

# Constraints of each SKU. The ECO's keep the base's setup uncertainty of
# 34.5 ps, which the frozen files alone would lower to 3% of the new period.
handoff_constraints_base = $($(1)_SDC)
handoff_constraints_eco = $(call eco_sdc,$(1))

# Libraries beside the cells: the memories in a partition, the partitions'
# views at the top
handoff_libs_base = $(if $(filter top,$(1)),$(call top_libs,$(2)),$(call macro_libs,$($(1)_MACROS)))
handoff_libs_eco = $(if $(filter top,$(1)),$(foreach level,$(TOP_PARTITIONS),$(call eco_view,$(level),_$(2).lib)),\
  $(call macro_libs,$($(1)_MACROS)))

# Constraints of level $(2) at SKU $(1) in mode $(3), resolved on its database
define handoff_sdc
SIGNOFF_MODE=$(3) CORE_PERIOD_PS=$(handoff_period_$(1)) $(call layout_script,flow/handoff_sdc.tcl,\
  LAYOUT_IN=$(call handoff_database_$(1),$(2))/6_final.odb LAYOUT_SPEF=$(call handoff_database_$(1),$(2))/6_final.spef \
  LAYOUT_CONSTRAINTS=$(call handoff_constraints_$(1),$(2)) LAYOUT_LIBS="$(SLOW_CELL_LIBS) $(call handoff_libs_$(1),$(2),SS)" \
  LAYOUT_SDC=$(HANDOFF)/$(call handoff_name,$(1))/$($(2)_TOP)/$($(2)_TOP)_$(3).sdc) > $(BUILD)/$(2)/handoff_$(1)_$(3).log 2>&1 \
  || { tail -5 $(BUILD)/$(2)/handoff_$(1)_$(3).log; exit 1; }
endef

# Views of level $(2) at SKU $(1)
define handoff_level
mkdir -p $(HANDOFF)/$(call handoff_name,$(1))/$($(2)_TOP)
cp $(call handoff_database_$(1),$(2))/6_final.gds $(HANDOFF)/$(call handoff_name,$(1))/$($(2)_TOP)/$($(2)_TOP).gds
cp $(call handoff_database_$(1),$(2))/6_final.v $(HANDOFF)/$(call handoff_name,$(1))/$($(2)_TOP)/$($(2)_TOP).v
cp $(call handoff_database_$(1),$(2))/6_final.spef $(HANDOFF)/$(call handoff_name,$(1))/$($(2)_TOP)/$($(2)_TOP).spef
cp $(call handoff_views_$(1),$(2))/$($(2)_TOP).lef \
  $(foreach corner,$(handoff_corners),$(call handoff_views_$(1),$(2))/$($(2)_TOP)_$(corner).lib) $(HANDOFF)/$(call handoff_name,$(1))/$($(2)_TOP)/
$(call handoff_sdc,$(1),$(2),func)
$(call handoff_sdc,$(1),$(2),shift)
endef

# Manifest entries of level $(2) at SKU $(1): the database, then each file
# with its source, stage and stamp
handoff_record = --file $($(2)_TOP) $(3) $($(2)_TOP)/$(4) $(5) $(6) $(7)
handoff_database_record = $(call handoff_record,$(1),$(2),$(3),$(4),$(call handoff_database_$(1),$(2))/$(5),\
  $(call handoff_database_stage_$(1),$(2)),$(call handoff_database_stamp_$(1),$(2)))
handoff_view_record = $(call handoff_record,$(1),$(2),$(3),$(4),$(call handoff_views_$(1),$(2))/$(4),\
  $(call handoff_views_stage_$(1),$(2)),$(call handoff_views_stamp_$(1),$(2)))
define handoff_entries
--database $($(2)_TOP) $(call handoff_database_$(1),$(2))/6_final.def $(call handoff_database_stage_$(1),$(2)) \
  $(call handoff_database_stamp_$(1),$(2)) \
$(call handoff_database_record,$(1),$(2),gds,$($(2)_TOP).gds,6_final.gds) \
$(call handoff_database_record,$(1),$(2),netlist,$($(2)_TOP).v,6_final.v) \
$(call handoff_database_record,$(1),$(2),spef,$($(2)_TOP).spef,6_final.spef) \
$(call handoff_view_record,$(1),$(2),lef,$($(2)_TOP).lef) \
$(foreach corner,$(handoff_corners),$(call handoff_view_record,$(1),$(2),liberty-$(corner),$($(2)_TOP)_$(corner).lib)) \
$(foreach mode,$(handoff_modes),$(call handoff_record,$(1),$(2),sdc-$(mode),$($(2)_TOP)_$(mode).sdc,$(call handoff_constraints_$(1),$(2)),handoff-$(1),-))
endef

# Every level at SKU $(1), then its manifest
define handoff_sku
rm -rf $(HANDOFF)/$(call handoff_name,$(1))
$(foreach level,$(handoff_levels),$(call handoff_level,$(1),$(level))
)
$(PYTHON) flow/handoff_manifest.py --sku $(call handoff_name,$(1)) --period $(handoff_period_$(1)) --folder $(HANDOFF)/$(call handoff_name,$(1)) \
  --build $(BUILD) $(foreach folder,$(handoff_signoff),--signoff $(folder)) --rules $(KIT_DIR)/rcx_patterns.rules \
  $(foreach macro,$(bank_MACROS) $(packer_MACROS),--memory $(call macro_libs,$(macro))) \
  $(foreach level,$(handoff_levels),$(call handoff_entries,$(1),$(level)))
endef

# An ECO database that is there only in part fails in handoff-eco.
handoff: handoff-base
	@if [ -n "$(wildcard $(foreach level,$(handoff_levels),$(BUILD)/$(level)/eco/6_final.*))" ]; then \
	  $(MAKE) --no-print-directory handoff-eco; \
	else \
	  echo "handoff: no ECO database in $(BUILD)/LEVEL/eco, so $(HANDOFF)/eco is not written"; \
	fi
	@if [ -n "$(wildcard $(foreach level,$(handoff_levels),$(BUILD)/1g/$(level)/eco/6_final.*))" ]; then \
	  $(MAKE) --no-print-directory handoff-1g; \
	else \
	  echo "handoff: no 1 GHz database in $(BUILD)/1g/LEVEL/eco, so $(HANDOFF)/1g is not written"; \
	fi
	@if [ -n "$(wildcard $(BUILD)/top/format_errors/6_final.*)" ]; then \
	  $(MAKE) --no-print-directory handoff-format-errors; \
	else \
	  echo "handoff: no FORMAT_ERRORS database in $(BUILD)/top/format_errors, so $(HANDOFF)/eco_format_errors is not written"; \
	fi
	@if [ -n "$(wildcard $(BUILD)/1g/top/format_errors/6_final.*)" ]; then \
	  $(MAKE) --no-print-directory handoff-1g-format-errors; \
	else \
	  echo "handoff: no FORMAT_ERRORS database in $(BUILD)/1g/top/format_errors, so $(HANDOFF)/1g_format_errors is not written"; \
	fi

.PHONY: handoff-1g
handoff-1g:
	$(MAKE) --no-print-directory SKU=1g handoff-eco HANDOFF=$(abspath $(HANDOFF)) HANDOFF_NAME_eco=1g \
	  SIGNOFF_OUT=$(abspath $(SIGNOFF_OUT))

handoff-base:
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory views-top
	$(call handoff_sku,base)

# The ECO half needs every level's ECO database
handoff_eco_inputs = $(foreach level,$(handoff_levels),\
  $(addprefix $(BUILD)/$(level)/eco/,6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.spef))

handoff-eco:
	@missing="$(filter-out $(wildcard $(handoff_eco_inputs)),$(handoff_eco_inputs))"; \
	if [ -n "$$missing" ]; then \
	  echo "handoff-eco: the ECO database is incomplete, missing:"; printf '  %s\n' $$missing; exit 1; \
	fi
	$(MAKE) --no-print-directory eco-views-bank eco-views-packer
	$(MAKE) --no-print-directory handoff-eco-views-top
	$(call handoff_sku,eco)

# The ECO views of level $(1) at corner $(2) from the cells of corner $(3)
define handoff_eco_view
CORE_PERIOD_PS=$(ECO_PERIOD_PS) TIMING_VIEW=1 $(call layout_script,flow/views.tcl,\
  LAYOUT_IN=$(BUILD)/$(1)/eco/6_final.odb LAYOUT_CONSTRAINTS=$(call handoff_constraints_eco,$(1)) \
  LAYOUT_LIBS="$($(3)_CELL_LIBS) $(call handoff_libs_eco,$(1),$(2))" LAYOUT_SPEF=$(BUILD)/$(1)/eco/6_final.spef \
  LAYOUT_CORNER=$(2) LAYOUT_VIEWS=$(BUILD)/$(1)/eco_views.stage LAYOUT_LEF=$(if $(filter SS,$(2)),1,0)) \
  > $(BUILD)/$(1)/eco_views.stage/$(2).log 2>&1 || { tail -5 $(BUILD)/$(1)/eco_views.stage/$(2).log; exit 1; }
endef

define handoff_eco_views_rules
handoff_eco_view_inputs_$(1) = $$(BUILD)/$(1)/eco/6_final.odb $$(BUILD)/$(1)/eco/6_final.spef $$($(1)_SDC) \
  $$(call handoff_constraints_eco,$(1)) \
  flow/views.tcl flow/kit.mk mk/signoff.mk $$(foreach corner,$$(handoff_corners),$$(call handoff_libs_eco,$(1),$$(corner)))

handoff-eco-views-$(1):
	@$$(STAMP) fresh $$(BUILD)/$(1)/eco_views.stamp $$(handoff_eco_view_inputs_$(1)) \
	  || $$(call stage_run,do-handoff-eco-views-$(1))

do-handoff-eco-views-$(1):
	$$(PYTHON) flow/stage.py open $$(BUILD)/$(1)/eco_views.stage
	$$(call handoff_eco_view,$(1),SS,slow)
	$$(call handoff_eco_view,$(1),TT,typical)
	$$(call handoff_eco_view,$(1),FF,fast)
	$$(PYTHON) flow/stage.py publish $$(BUILD)/$(1)/eco_views.stage $$(BUILD)/$(1)/eco_views \
	  --expect $$(addprefix $$($(1)_TOP),.lef _SS.lib _TT.lib _FF.lib)
	$$(STAMP) save $$(BUILD)/$(1)/eco_views.stamp $$(handoff_eco_view_inputs_$(1))
endef

$(eval $(call handoff_eco_views_rules,top))

# The engine's own abstract and timing views, one corner a session, from the
# SDC without driver lines, with the partitions by their views of that corner
define top_view_corner
TIMING_VIEW=1 $(call layout_script,flow/views.tcl,LAYOUT_IN=$(top_RESULTS)/6_final.odb \
  LAYOUT_CONSTRAINTS=$(top_SDC) LAYOUT_LIBS="$($(2)_CELL_LIBS) $(call top_libs,$(1))" \
  LAYOUT_SPEF=$(top_RESULTS)/6_final.spef LAYOUT_CORNER=$(1) LAYOUT_VIEWS=$(top_DIR)/views.stage \
  LAYOUT_LEF=$(if $(filter SS,$(1)),1,0)) > $(top_DIR)/views.stage/$(1).log 2>&1 \
  || { tail -5 $(top_DIR)/views.stage/$(1).log; exit 1; }
endef

top_VIEW_INPUTS = $(top_RESULTS)/6_final.odb $(top_RESULTS)/6_final.spef $(top_SDC) flow/views.tcl flow/kit.mk \
  $(foreach corner,$(handoff_corners),$(call top_libs,$(corner)))

views-top: final-top
	@$(STAMP) fresh $(top_DIR)/views.stamp $(top_VIEW_INPUTS) || $(call stage_run,do-views-top)

do-views-top:
	$(PYTHON) flow/stage.py open $(top_DIR)/views.stage
	$(call top_view_corner,SS,slow)
	$(call top_view_corner,TT,typical)
	$(call top_view_corner,FF,fast)
	$(PYTHON) flow/stage.py publish $(top_DIR)/views.stage $(top_DIR)/views \
	  --expect $(addprefix $(top_TOP),.lef _SS.lib _TT.lib _FF.lib)
	$(STAMP) save $(top_DIR)/views.stamp $(top_VIEW_INPUTS)

# The manifest must refuse extraction rules of two models, a copy that
# differs from its source and a database that it can name only by this
# machine's path, and handoff-eco a build without ECO databases
handoff_bad = $(BUILD)/handoff_bad
handoff_bad_manifest = $(PYTHON) flow/handoff_manifest.py --sku base --period $(BASE_PERIOD_PS) \
  --folder $(handoff_bad)/folder --build $(BUILD) --database bpe_bank $(handoff_bad)/bpe_bank.def final-bank -

.PHONY: handoff-fails
handoff-fails:
	@rm -rf $(handoff_bad) && mkdir -p $(handoff_bad)/folder/bpe_bank $(handoff_bad)/build
	@printf 'DESIGN bpe_bank ;\n' > $(handoff_bad)/bpe_bank.def
	@printf 'MACRO bpe_bank\n' > $(handoff_bad)/bpe_bank.lef
	@printf 'MACRO bpe_bank_other\n' > $(handoff_bad)/folder/bpe_bank/bpe_bank.lef
	@if $(handoff_bad_manifest) --rules tests/cases/handoff_bad/two_models.rules > $(handoff_bad)/models.log 2>&1; then \
	  echo "handoff-fails: the manifest took rules of two extraction models"; exit 1; fi
	@grep -q "holds 2 extraction models" $(handoff_bad)/models.log || { cat $(handoff_bad)/models.log; exit 1; }
	@if $(handoff_bad_manifest) --rules $(KIT_DIR)/rcx_patterns.rules \
	  --file bpe_bank lef bpe_bank/bpe_bank.lef $(handoff_bad)/bpe_bank.lef views-bank - > $(handoff_bad)/copy.log 2>&1; then \
	  echo "handoff-fails: the manifest took a copy that differs from its source"; exit 1; fi
	@grep -q "differs from its source" $(handoff_bad)/copy.log || { cat $(handoff_bad)/copy.log; exit 1; }
	@outside=$$(mktemp -d) && printf 'DESIGN bpe_bank ;\n' > $$outside/bpe_bank.def; \
	if $(PYTHON) flow/handoff_manifest.py --sku base --period $(BASE_PERIOD_PS) --folder $(handoff_bad)/folder \
	  --build $(BUILD) --database bpe_bank $$outside/bpe_bank.def final-bank - --rules $(KIT_DIR)/rcx_patterns.rules \
	  > $(handoff_bad)/outside.log 2>&1; then rm -rf $$outside; \
	  echo "handoff-fails: the manifest named a database by this machine's path"; exit 1; fi; rm -rf $$outside
	@grep -q "lies outside the build folder and the checkout" $(handoff_bad)/outside.log \
	  || { cat $(handoff_bad)/outside.log; exit 1; }
	@if $(MAKE) --no-print-directory handoff-eco BUILD=$(handoff_bad)/build > $(handoff_bad)/eco.log 2>&1; then \
	  echo "handoff-fails: handoff-eco ran without ECO databases"; exit 1; fi
	@grep -q "the ECO database is incomplete" $(handoff_bad)/eco.log || { cat $(handoff_bad)/eco.log; exit 1; }
	@echo "handoff-fails: the manifest and handoff-eco failed on every bad input, as they must"
