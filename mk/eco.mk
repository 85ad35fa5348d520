# Timing ECO at 900 MHz on the routed base of each level
# The frozen flow keeps building build/LEVEL/results. Each ECO round starts
# from that level's 6_final.odb and writes build/LEVEL/eco, which the ECO's
# own sign-off configurations read.

include tools/eco.mk

ECO_PERIOD_PS ?= 1111.1
ECO_LEVELS := bank packer top
# A round repeats exactly only at a fixed thread count.
ECO_THREADS := 4

# Setup slack that the repair aims for, in ps. The flow's extraction read the
# base bank 8 ps worse than sign-off at the new period, and the rest is kept
# for flat timing at the top.
ECO_SETUP_MARGIN ?= 15
# Hold is mended only where it is under this slack, in ps, so that ends
# which meet are not padded.
ECO_HOLD_MARGIN ?= 5
# Most instances a round may touch, in percent of the base
ECO_LIMIT_PCT ?= 5
# Name of the round in its run record
ECO_ROUND ?= 1

# The base stages that the ECO starts from. Set ECO_NEED empty to start from
# the databases and views in the build folder as they stand.
ECO_NEED ?= final-bank views-bank final-packer views-packer final-top

# Constraints of level $(1) at the new period
ECO_CONSTRAINTS ?= eco/constraints
ECO_CONSTRAINTS_SUFFIX ?=
eco_sdc = $(ECO_CONSTRAINTS)/$($(1)_TOP)$(ECO_CONSTRAINTS_SUFFIX).sdc

# Levels
# A round writes into eco.stage, which takes the place of eco once its files
# are complete.
eco_dir = $(BUILD)/$(1)/eco
eco_stage = $(BUILD)/$(1)/eco.stage
eco_view = $(call eco_dir,$(1))/views/$($(1)_TOP)$(2)
ECO_LAYERS_bank := M2-M6
ECO_LAYERS_packer := M2-M6
ECO_LAYERS_top := M2-M7
# Threshold flavours that a round may swap to
ECO_VT_FLAVOURS ?= $(VT_FLAVOURS)
ECO_SLOW_CELL_LIBS = $(foreach vt,$(ECO_VT_FLAVOURS),$(call slow_libs,$(vt)))
ECO_FAST_CELL_LIBS = $(subst _SS_,_FF_,$(ECO_SLOW_CELL_LIBS))
eco_slow_libs_bank = $(ECO_SLOW_CELL_LIBS) $(call macro_libs,$(bank_MACROS))
eco_fast_libs_bank = $(ECO_FAST_CELL_LIBS) $(call macro_libs,$(bank_MACROS))
eco_slow_libs_packer = $(ECO_SLOW_CELL_LIBS) $(call macro_libs,$(packer_MACROS))
eco_fast_libs_packer = $(ECO_FAST_CELL_LIBS) $(call macro_libs,$(packer_MACROS))
eco_slow_libs_top = $(ECO_SLOW_CELL_LIBS) $(foreach level,$(TOP_PARTITIONS),$(call eco_view,$(level),_SS.lib))
eco_fast_libs_top = $(ECO_FAST_CELL_LIBS) $(foreach level,$(TOP_PARTITIONS),$(call eco_view,$(level),_FF.lib))
eco_partition_views = $(foreach level,$(TOP_PARTITIONS),$(foreach view,.lef _SS.lib _TT.lib _FF.lib .gds,\
  $(call eco_view,$(level),$(view))))

# The top is merged with the partitions' ECO layouts. The views replace the
# partitions' own in the top's configuration, because a whole ADDITIONAL_LEFS
# given here would also drop the RVT cells' LEF that the platform appends, and
# the merge would then place every flipped RVT cell a row off.
eco_gds_args_top = TOP_PARTITION_LEFS="$(abspath $(foreach level,$(TOP_PARTITIONS),$(call eco_view,$(level),.lef)))" \
  TOP_PARTITION_GDS="$(abspath $(foreach level,$(TOP_PARTITIONS),$(call eco_view,$(level),.gds)))"

# Environment of a round on level $(1)
define eco_env
ECO_IN=$($(1)_RESULTS)/6_final.odb ECO_OUT=$(call eco_stage,$(1)) ECO_CONSTRAINTS=$(call eco_sdc,$(1)) \
CORE_PERIOD_PS=$(ECO_PERIOD_PS) ECO_SLOW_LIBS="$(eco_slow_libs_$(1))" ECO_FAST_LIBS="$(eco_fast_libs_$(1))" \
ECO_DONT_USE="$(DONT_USE)" ECO_LAYERS=$(ECO_LAYERS_$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_THREADS=$(ECO_THREADS) ECO_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
PLATFORM_DIR=$(KIT_DIR)
endef

# Instances touched and registers added on level $(1) by DEF $(2), with an
# optional summary $(3)
define eco_changes
$(PYTHON) checks/eco_changes.py --level $(1) --base $($(1)_RESULTS)/6_final.def --eco $(2) \
  $(foreach lib,$(eco_slow_libs_$(1)),--liberty $(lib)) --limit $(ECO_LIMIT_PCT) $(if $(3),--summary $(3))
endef

# Liberty view of level $(1) at corner $(2) from the cells of corner $(3),
# one corner a session, and the abstract with the first
define eco_timing_view
TIMING_VIEW=1 CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call layout_script,flow/views.tcl,\
  LAYOUT_IN=$(call eco_dir,$(1))/6_final.odb LAYOUT_CONSTRAINTS=$(call eco_sdc,$(1)) \
  LAYOUT_LIBS="$($(3)_CELL_LIBS) $(call macro_libs,$($(1)_MACROS))" LAYOUT_SPEF=$(call eco_dir,$(1))/6_final.spef \
  LAYOUT_CORNER=$(2) LAYOUT_VIEWS=$(call eco_dir,$(1))/views.stage LAYOUT_LEF=$(if $(filter SS,$(2)),1,0)) \
  > $(call eco_dir,$(1))/views.stage/$(2).log 2>&1
endef

define eco_rules
$(1)_ECO_INPUTS = $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.def eco/repair.tcl \
  $$(call eco_sdc,$(1)) $$($(1)_SDC) checks/eco_changes.py mk/eco.mk flow/kit.mk tools/tools.mk $$(SKU_INPUTS) \
  $(if $(filter top,$(1)),$$(eco_partition_views))

.PHONY: eco-$(1) do-eco-$(1) eco-changes-$(1) eco-record-$(1) eco-equivalence-$(1)

eco-$(1): $$(filter final-$(1),$$(ECO_NEED)) $(if $(filter top,$(1)),eco-views-bank eco-views-packer)
	@$$(STAMP) fresh $$(call eco_dir,$(1))/eco.stamp $$($(1)_ECO_INPUTS) \
	  || $$(call stage_run,do-eco-$(1))

do-eco-$(1):
	rm -rf $$(call eco_stage,$(1)) && mkdir -p $$(addprefix $$(call eco_stage,$(1))/,logs reports objects)
	$$(call layout_script,eco/repair.tcl,$$(call eco_env,$(1))) > $$(call eco_stage,$(1))/repair.log 2>&1 \
	  || { tail -20 $$(call eco_stage,$(1))/repair.log; exit 1; }
	$$(call layout_step,$(1),do-gds,RESULTS_DIR=$$(abspath $$(call eco_stage,$(1))) \
	  OBJECTS_DIR=$$(abspath $$(call eco_stage,$(1)))/objects LOG_DIR=$$(abspath $$(call eco_stage,$(1)))/logs \
	  REPORTS_DIR=$$(abspath $$(call eco_stage,$(1)))/reports $$(eco_gds_args_$(1))) \
	  > $$(call eco_stage,$(1))/gds.log 2>&1 || { tail -20 $$(call eco_stage,$(1))/gds.log; exit 1; }
	$$(call eco_changes,$(1),$$(call eco_stage,$(1))/6_final.def,$$(call eco_stage,$(1))/changes.json)
	$$(PYTHON) flow/stage.py publish $$(call eco_stage,$(1)) $$(call eco_dir,$(1)) --replace \
	  --expect $$(addprefix 6_final,.odb .def .v .spef .gds) changes.json
	$$(STAMP) save $$(call eco_dir,$(1))/eco.stamp $$($(1)_ECO_INPUTS)

# Touched instances and added registers against the limit
eco-changes-$(1): eco-$(1)
	@$$(call eco_changes,$(1),$$(call eco_dir,$(1))/6_final.def)

# Run record of the round, with the ECO's sign-off run where one was made
eco-record-$(1): eco-$(1)
	$$(PYTHON) eco/record.py --level $(1) --round $$(ECO_ROUND) --eco $$(call eco_dir,$(1)) \
	  --commit $$$$(git rev-parse --short HEAD) \
	  $$(if $$(wildcard $$(SIGNOFF_OUT)/$$($(1)_TOP)_eco/report.json),--signoff $$(SIGNOFF_OUT)/$$($(1)_TOP)_eco/report.json) \
	  --output runs/eco_$(1)_round$$(ECO_ROUND).rst

# The ECO netlist against the frozen netlist
eco-equivalence-$(1): eco-$(1)
	$$(call eco_equivalence,$(1),$$(call eco_dir,$(1))/6_final.v,$$($(1)_RESULTS)/6_final.v,$$(realpath $$(BUILD))/$(1)/eco/equivalence,\
	  $$(realpath $$(eco_slow_libs_$(1))),$(if $(filter top,$(1)),clk ring_clk,clk))
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Partition views at the new period, written like the base's
define eco_view_rules
$(1)_ECO_VIEW_INPUTS = $$(call eco_dir,$(1))/6_final.odb $$(call eco_dir,$(1))/6_final.spef \
  $$(call eco_dir,$(1))/6_final.gds $$(call eco_sdc,$(1)) $$($(1)_SDC) flow/views.tcl flow/kit.mk mk/eco.mk $$(SKU_INPUTS)

.PHONY: eco-views-$(1) do-eco-views-$(1)

eco-views-$(1): eco-$(1) $$(filter views-$(1),$$(ECO_NEED))
	@$$(STAMP) fresh $$(call eco_dir,$(1))/views.stamp $$($(1)_ECO_VIEW_INPUTS) \
	  || $$(call stage_run,do-eco-views-$(1))

do-eco-views-$(1):
	$$(PYTHON) flow/stage.py open $$(call eco_dir,$(1))/views.stage
	$$(call eco_timing_view,$(1),SS,slow)
	$$(call eco_timing_view,$(1),TT,typical)
	$$(call eco_timing_view,$(1),FF,fast)
	cp $$(call eco_dir,$(1))/6_final.gds $$(call eco_dir,$(1))/views.stage/$$($(1)_TOP).gds
	cmp -s $$(call eco_dir,$(1))/views.stage/$$($(1)_TOP).lef $$(TOP_VIEWS_$(1))/$$($(1)_TOP).lef \
	  || { echo "eco-views-$(1): the abstract differs from the base's, which the top's database holds"; exit 1; }
	$$(PYTHON) flow/stage.py publish $$(call eco_dir,$(1))/views.stage $$(call eco_dir,$(1))/views \
	  --expect $$(addprefix $$($(1)_TOP),.lef _SS.lib _TT.lib _FF.lib .gds)
	$$(STAMP) save $$(call eco_dir,$(1))/views.stamp $$($(1)_ECO_VIEW_INPUTS)
endef

$(foreach level,bank packer,$(eval $(call eco_view_rules,$(level))))

# Outline, utilization, macros and pins of a round's layout
define eco_floorplan_rules
.PHONY: eco-check-floorplan-$(1)
eco-check-floorplan-$(1): eco-$(1)
	$$(PYTHON) flow/check_floorplan.py --level $(1) --def $$(call eco_dir,$(1))/6_final.def \
	  --outline $$($(1)_DIR)/outline.tcl --config flow/common.mk \
	  $$(foreach lef,$$(CELL_LEFS) $$(call macro_lefs,$$($(1)_MACROS)),--lef $$(lef))
endef

$(foreach level,bank packer,$(eval $(call eco_floorplan_rules,$(level))))

.PHONY: eco
eco: eco-top

# Flat timing and clock of the whole engine at the new period, each level
# by its ECO netlist and parasitics
ECO_FLAT_NETLISTS = $(abspath $(foreach level,top bank packer,$(call eco_dir,$(level))/6_final.v))
ECO_FLAT_SPEFS = $(foreach level,top bank packer,$($(level)_TOP) $(abspath $(call eco_dir,$(level))/6_final.spef))

# Flat run of script $(1) at corner $(2) in mode $(3), report $(4): its log,
# and its verdict line or a failure of its own
define eco_flat_run
CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call layout_script,$(1),FLAT_LIBS="$(call top_corner_libs,$(2))" \
  FLAT_NETLISTS="$(ECO_FLAT_NETLISTS)" FLAT_SPEFS="$(ECO_FLAT_SPEFS)" FLAT_CONSTRAINTS=$(call eco_sdc,top) \
  FLAT_CORNER=$(2) SIGNOFF_MODE=$(3) FLAT_REPORT=$(call eco_dir,top)/flat/$(4).rpt) \
  > $(call eco_dir,top)/flat/$(4).log 2>&1 || status=1; \
grep -h "^FLAT\|^CLOCK" $(call eco_dir,top)/flat/$(4).log || { echo "FLAT FAIL $(4): no verdict"; status=1; };
endef

.PHONY: eco-flat-timing-top eco-clock-report-top eco-check-vt eco-check-scan
eco-flat-timing-top: eco-top
	mkdir -p $(call eco_dir,top)/flat
	@status=0; \
	$(foreach corner,SS FF,$(foreach mode,func shift,\
	  $(call eco_flat_run,flow/top/flat_timing.tcl,$(corner),$(mode),timing_$(mode)_$(corner)))) \
	exit $$status

eco-clock-report-top: eco-top
	mkdir -p $(call eco_dir,top)/flat
	@status=0; \
	$(foreach corner,SS TT FF,$(call eco_flat_run,flow/top/clock_report.tcl,$(corner),func,clock_$(corner))) \
	exit $$status

# Threshold flavours of the ECO netlists. The plan's 25% holds for the base
# only, so the ECO is held to the specification's 35%.
eco-check-vt: VT_LIMITS = 35
eco-check-vt: eco-top
	@$(call vt_share,$(call eco_dir,top)/6_final.v,$(call eco_dir,bank)/6_final.v,$(call eco_dir,packer)/6_final.v)

# Scan chains of the ECO netlists, in the frozen order
eco-check-scan: eco-top
	@status=0; \
	$(call scan_shift,eco_bank,bpe_bank,$(call eco_dir,bank)/6_final.v,clk) || status=1; \
	$(call scan_shift,eco_packer,bpe_packer,$(call eco_dir,packer)/6_final.v,clk) || status=1; \
	$(call scan_shift,eco_top,bpe_top,$(foreach level,top bank packer,$(call eco_dir,$(level))/6_final.v),\
	  clk ring_clk,$(foreach owner,$(TOP_SCAN_OWNERS),--owner $(owner))) || status=1; \
	exit $$status

# The count must fail on two spoiled copies of the base bank: one with a
# flop added, and one with 7% of its logic cells swapped to the other flavour.
ECO_BAD = $(BUILD)/checks/eco_bad

.PHONY: eco-changes-fails
eco-changes-fails: $(filter final-bank,$(ECO_NEED))
	@mkdir -p $(ECO_BAD)
	@$(PYTHON) tests/cases/eco_bad/spoil_def.py --add-flop SDFHx1_ASAP7_75t_L $(bank_RESULTS)/6_final.def \
	  $(ECO_BAD)/added_flop.def
	@if $(call eco_changes,bank,$(ECO_BAD)/added_flop.def) > $(ECO_BAD)/added_flop.log; then \
	  cat $(ECO_BAD)/added_flop.log; echo "eco-changes-fails: the count passed an added flop"; exit 1; fi
	@cat $(ECO_BAD)/added_flop.log
	@grep -q "^FAIL bank: .* 1 added, such as eco_added_flop" $(ECO_BAD)/added_flop.log \
	  || { echo "eco-changes-fails: the added flop was not seen"; exit 1; }
	@$(PYTHON) tests/cases/eco_bad/spoil_def.py --swap-percent 7 $(bank_RESULTS)/6_final.def $(ECO_BAD)/swapped.def
	@if $(call eco_changes,bank,$(ECO_BAD)/swapped.def) > $(ECO_BAD)/swapped.log; then \
	  cat $(ECO_BAD)/swapped.log; echo "eco-changes-fails: the count passed 7% of the logic cells swapped"; exit 1; fi
	@cat $(ECO_BAD)/swapped.log
	@grep -q "^FAIL bank: [0-9]* of [0-9]* base instances touched" $(ECO_BAD)/swapped.log \
	  || { echo "eco-changes-fails: the share over the limit was not seen"; exit 1; }
	@echo "eco-changes-fails: the count failed on both spoiled layouts, as it must"

# The equivalence check must fail on the bank's ECO netlist with one AND2
# turned into an OR2.
.PHONY: eco-equivalence-fails do-eco-equivalence-bad
eco-equivalence-fails: eco-bank
	@mkdir -p $(ECO_BAD)
	@$(PYTHON) tests/cases/eco_bad/swap_gate.py $(call eco_dir,bank)/6_final.v $(ECO_BAD)/bpe_bank.v
	@if $(MAKE) --no-print-directory do-eco-equivalence-bad > $(ECO_BAD)/equivalence.log 2>&1; then \
	  echo "eco-equivalence-fails: a changed gate was proved equal"; exit 1; fi
	@$(call equivalence_differs,$(realpath $(BUILD))/checks/eco_bad/equivalence/run.log) \
	  || { tail -5 $(ECO_BAD)/equivalence.log; echo "eco-equivalence-fails: no difference found"; exit 1; }
	@echo "eco-equivalence-fails: the changed gate was found, as it must"

do-eco-equivalence-bad:
	$(call eco_equivalence,bank,$(ECO_BAD)/bpe_bank.v,$(bank_RESULTS)/6_final.v,$(realpath $(BUILD))/checks/eco_bad/equivalence,\
	  $(eco_slow_libs_bank),clk)
