# Next stepping: the FORMAT_ERRORS register added to the routed top as a
# functional ECO, on the 900 MHz ECO database in the base build, or on the
# 1 GHz closing round's database with SKU=1g. The patch is applied to that
# database, and a repair round at the SKU's period follows.

FE_DIR = $(BUILD)/top/format_errors
FE_START = $(call eco_dir,top)/6_final
FE_APPLY = $(FE_DIR)/apply
FE_PATCH ?= $(FE_DIR)/patch/patch.json
# Most instances that the ECO may touch, in percent of its start
FE_LIMIT_PCT ?= 2
FE_THREADS := 8
# Density that the placer keeps when it spreads the new cells among the held ones
FE_DENSITY ?= 0.6
# New registers whose nearest leaves share a clock net get a branch of
# their own beside it, once at least FE_LEAF_GROUP of them do, with at most
# FE_LEAF_SINKS registers on each of its leaves
FE_LEAF_GROUP ?= 4
FE_LEAF_SINKS ?= 18
# Setup slack that the repair round keeps in hand. Its constraints are read
# on the extracted wires (ECO_REREAD_SDC), so it sees the ports as the flat
# timing does, and the timing ECO's 15 ps then made it buffer the lookup
# port's paths until their wires missed by 29.5 ps after routing.
FE_SETUP_MARGIN ?= 5

# The stages that the ECO starts from. Set FE_NEED empty to start from the
# routed database and the patch as they stand, or FE_PATCH to a given patch
# with FE_NEED=eco-top.
FE_NEED ?= eco-top format-errors-synth format-errors-patch

# Environment of a layout script on the top
fe_env = $(call eco_env,top) ECO_THREADS=$(FE_THREADS)

# Instances touched in DEF $(1) and registers beyond the patch, with an
# optional summary $(2)
define fe_changes
$(PYTHON) eco/format_errors/changes.py --level top --base $(FE_START).def --eco $(1) --patch $(FE_PATCH) \
  $(foreach lib,$(eco_slow_libs_top),--liberty $(lib)) --limit $(FE_LIMIT_PCT) $(if $(2),--summary $(2))
endef

.PHONY: format-errors format-errors-patch format-errors-apply format-errors-round
.PHONY: do-format-errors-patch do-format-errors-apply do-format-errors-round
.PHONY: format-errors-changes format-errors-changes-fails

format-errors: format-errors-round

# Patch
FE_PATCH_INPUTS = eco/format_errors/patch.py $(FE_START).v $(fe_SYNTH)/1_2_yosys.v $(eco_slow_libs_top) mk/format_errors.mk

format-errors-patch: $(filter eco-top format-errors-synth,$(FE_NEED))
	@$(STAMP) fresh $(FE_DIR)/patch.stamp $(FE_PATCH_INPUTS) || $(call stage_run,do-format-errors-patch)

do-format-errors-patch:
	$(PYTHON) flow/stage.py open $(FE_DIR)/patch.stage
	$(PYTHON) eco/format_errors/patch.py --routed $(FE_START).v --reference $(fe_SYNTH)/1_2_yosys.v \
	  --lib $(eco_slow_libs_top) --out $(FE_DIR)/patch.stage/patch.json > $(FE_DIR)/patch.stage/patch.log 2>&1 \
	  || { tail -20 $(FE_DIR)/patch.stage/patch.log; exit 1; }
	$(PYTHON) flow/stage.py publish $(FE_DIR)/patch.stage $(FE_DIR)/patch --replace --expect patch.json
	$(STAMP) save $(FE_DIR)/patch.stamp $(FE_PATCH_INPUTS)

# Patch applied to the routed top
FE_APPLY_INPUTS = $(FE_START).odb $(FE_PATCH) eco/format_errors/apply.tcl eco/format_errors/patch_tcl.py \
  $(call eco_sdc,top) $(top_SDC) mk/format_errors.mk mk/eco.mk flow/kit.mk tools/tools.mk $(SKU_INPUTS) \
  $(eco_partition_views)

format-errors-apply: $(filter eco-top format-errors-patch,$(FE_NEED))
	@$(STAMP) fresh $(FE_DIR)/apply.stamp $(FE_APPLY_INPUTS) || $(call stage_run,do-format-errors-apply)

do-format-errors-apply:
	$(PYTHON) flow/stage.py open $(FE_APPLY).stage
	$(PYTHON) eco/format_errors/patch_tcl.py $(FE_PATCH) $(FE_APPLY).stage/patch.tcl
	$(call layout_script,eco/format_errors/apply.tcl,$(fe_env) ECO_IN=$(FE_START).odb ECO_OUT=$(FE_APPLY).stage \
	  FE_PATCH_TCL=$(FE_APPLY).stage/patch.tcl FE_DENSITY=$(FE_DENSITY) FE_FLAVOUR=$(PRIMARY_TAG) \
	  FE_LEAF_GROUP=$(FE_LEAF_GROUP) FE_LEAF_SINKS=$(FE_LEAF_SINKS) \
	  SCAN_FLOP_SUFFIX=ASAP7_75t_$(PRIMARY_TAG)) \
	  > $(FE_APPLY).stage/apply.log 2>&1 || { tail -20 $(FE_APPLY).stage/apply.log; exit 1; }
	grep -v "^ " $(FE_APPLY).stage/summary.txt
	$(PYTHON) flow/stage.py publish $(FE_APPLY).stage $(FE_APPLY) --replace \
	  --expect $(addprefix 6_final,.odb .def .v) summary.json summary.txt
	$(STAMP) save $(FE_DIR)/apply.stamp $(FE_APPLY_INPUTS)

# Repair round, GDS and count
# The final folder also holds the synthesis of the patched RTL, so the
# round's files are moved into it rather than replacing it.
FE_ROUND_STAGE = $(BUILD)/top/format_errors.stage
FE_ROUND_INPUTS = $(FE_APPLY)/6_final.odb $(FE_START).def $(FE_PATCH) eco/repair.tcl eco/format_errors/changes.py \
  eco/format_errors/frozen.py \
  checks/eco_changes.py $(call eco_sdc,top) $(top_SDC) mk/format_errors.mk mk/eco.mk flow/kit.mk tools/tools.mk \
  $(SKU_INPUTS) $(eco_partition_views)

format-errors-round: format-errors-apply
	@$(STAMP) fresh $(FE_DIR)/round.stamp $(FE_ROUND_INPUTS) || $(call stage_run,do-format-errors-round)

do-format-errors-round: THREADS = $(FE_THREADS)
do-format-errors-round:
	rm -rf $(FE_ROUND_STAGE) && mkdir -p $(addprefix $(FE_ROUND_STAGE)/,logs reports objects)
	$(call layout_script,eco/repair.tcl,$(fe_env) ECO_REREAD_SDC=1 ECO_REPAIR_DESIGN=1 ECO_SETUP_MARGIN=$(FE_SETUP_MARGIN) \
	  ECO_IN=$(FE_APPLY)/6_final.odb ECO_OUT=$(FE_ROUND_STAGE)) \
	  > $(FE_ROUND_STAGE)/repair.log 2>&1 || { tail -20 $(FE_ROUND_STAGE)/repair.log; exit 1; }
	$(call layout_step,top,do-gds,RESULTS_DIR=$(abspath $(FE_ROUND_STAGE)) OBJECTS_DIR=$(abspath $(FE_ROUND_STAGE))/objects \
	  LOG_DIR=$(abspath $(FE_ROUND_STAGE))/logs REPORTS_DIR=$(abspath $(FE_ROUND_STAGE))/reports $(eco_gds_args_top)) \
	  > $(FE_ROUND_STAGE)/gds.log 2>&1 || { tail -20 $(FE_ROUND_STAGE)/gds.log; exit 1; }
	cat $(FE_ROUND_STAGE)/slack.rpt
	$(call fe_changes,$(FE_ROUND_STAGE)/6_final.def,$(FE_ROUND_STAGE)/changes.json)
	$(PYTHON) eco/format_errors/frozen.py --changes $(FE_ROUND_STAGE)/changes.json --start $(FE_START).def \
	  --output $(FE_ROUND_STAGE)/frozen.toml
	$(PYTHON) flow/stage.py publish $(FE_ROUND_STAGE) $(FE_DIR) \
	  --expect $(addprefix 6_final,.odb .def .v .spef .gds) slack.rpt changes.json frozen.toml
	$(STAMP) save $(FE_DIR)/round.stamp $(FE_ROUND_INPUTS)

# Checks on the final layout, which never rebuild it
format-errors-changes format-errors-changes-fails: LAYOUT_BUILD = 0

format-errors-changes: format-errors-round
	@$(call fe_changes,$(FE_DIR)/6_final.def)

# The count must fail on two spoiled copies of the final top: one with a
# flop that the patch does not add, and one with 3% of its logic cells
# swapped to the other flavour.
FE_BAD = $(BUILD)/checks/format_errors_bad

format-errors-changes-fails: format-errors-round
	@mkdir -p $(FE_BAD)
	@$(PYTHON) tests/cases/eco_bad/spoil_def.py --add-flop SDFHx1_ASAP7_75t_$(PRIMARY_TAG) $(FE_DIR)/6_final.def \
	  $(FE_BAD)/added_flop.def
	@if $(call fe_changes,$(FE_BAD)/added_flop.def) > $(FE_BAD)/added_flop.log; then \
	  cat $(FE_BAD)/added_flop.log; echo "format-errors-changes-fails: the count passed a flop beyond the patch"; exit 1; fi
	@cat $(FE_BAD)/added_flop.log
	@grep -q "^FAIL top: .* 1 not in the patch such as eco_added_flop" $(FE_BAD)/added_flop.log \
	  || { echo "format-errors-changes-fails: the flop beyond the patch was not seen"; exit 1; }
	@$(PYTHON) tests/cases/eco_bad/spoil_def.py --swap-percent 3 $(FE_DIR)/6_final.def $(FE_BAD)/swapped.def
	@if $(call fe_changes,$(FE_BAD)/swapped.def) > $(FE_BAD)/swapped.log; then \
	  cat $(FE_BAD)/swapped.log; echo "format-errors-changes-fails: the count passed 3% of the logic cells swapped"; exit 1; fi
	@cat $(FE_BAD)/swapped.log
	@grep -q "^FAIL top: [0-9]* of [0-9]* start instances touched" $(FE_BAD)/swapped.log \
	  || { echo "format-errors-changes-fails: the share over the limit was not seen"; exit 1; }
	@echo "format-errors-changes-fails: the count failed on both spoiled layouts, as it must"
