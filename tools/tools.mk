# Command lines of synthesis, layout, simulation and equivalence

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
POPPY ?= poppy
EQCHECK ?= eqcheck
THREADS ?= 6

# Synthesis of level $(1) into netlist $(2), reports and stages under $(3)
define synthesize
SYNTH_TOP=$($(1)_TOP) \
SYNTH_FILES="$($(1)_RTL)" \
SYNTH_LIBS="$(SLOW_CELL_LIBS) $(call macro_libs,$($(1)_MACROS))" \
SYNTH_SDC=$($(1)_SDC) \
SYNTH_DONT_USE="$(DONT_USE)" \
SYNTH_TIE_HIGH="$(TIE_HIGH)" SYNTH_TIE_LOW="$(TIE_LOW)" \
SYNTH_PORT_BUFFER=$(PORT_BUFFER) \
SYNTH_THREADS=$(THREADS) \
SYNTH_NETLIST=$(2) \
SYNTH_STAGES=$(3)/stages \
SYNTH_REPORTS=$(3) \
$(GATESYN) tools/synth.tcl > $(3)/synth.log 2>&1
endef

# Reference of level $(1) for the equivalence check, written to $(2)
define reference
$(GATESYN) ref --top $($(1)_TOP) $(foreach lib,$(SLOW_CELL_LIBS) $(call macro_libs,$($(1)_MACROS)),--lib $(lib)) \
  $(foreach port,$(SCAN_OUT),--remove-port $(port)) -o $(2) $($(1)_RTL) > $(2).log 2>&1
endef

# One step of the layout flow for level $(1): the flow's make targets $(2)
define layout_step
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$($(1)_CONFIG) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(THREADS) \
  BPE_SDC_FILE=$(abspath $($(1)_SDC)) \
  DONT_USE_CELLS="$(DONT_USE)" \
  WORK_HOME=$(abspath $(BUILD))/$(1) \
  RESULTS_DIR=$(abspath $($(1)_OUT)) \
  LOG_DIR=$(abspath $(BUILD))/$(1)/logs \
  REPORTS_DIR=$(abspath $(BUILD))/$(1)/reports \
  OBJECTS_DIR=$(abspath $(BUILD))/$(1)/objects \
  $(3) $(LAYOUT_ARGS) $(2)
endef

# A script of OpenROAD commands on a saved layout, with $(2) as its environment
define layout_script
env $(2) $(LAYPNR) -exit $(1)
endef

# Equivalence of a netlist against the reference, by the job file $(1)
define equivalence
$(EQCHECK) --config $(1)
endef

# Constraints that match nothing and endpoints that none reaches, as the
# layout tool reports them in log $(1)
define constraint_faults
! grep -E 'STA-036[3-9]|STA-047[0-9]|unconstrained endpoint' $(1)
endef

# Equivalence of netlist $(2) of level $(1) against its RTL, with scan held
# off, in folder $(3). The checker refuses inputs behind a symbolic link or in
# its own folder, so they go one folder below the real path.
define equivalence
rm -rf $(3) && mkdir -p $(3)/in
$(call reference,$(1),$(3)/in/reference.v)
$(PYTHON) flow/drop_ports.py --port $(SCAN_OUT) $(2) $(3)/in/netlist.v
cp -r $(BUILD)/$(1)/synth/stages $(3)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$($(1)_TOP)'" \
  "verilog_design2_top: '$($(1)_TOP)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS) $(call macro_libs,$($(1)_MACROS)),'$(lib)'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  "budget_wall_s: 1800" \
  "threads: $(THREADS)" > $(3)/job.yaml
cd $(3) && $(EQCHECK) --config job.yaml
endef
