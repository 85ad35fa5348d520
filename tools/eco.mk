# Equivalence checker's command lines for the ECO

# Equivalence of the ECO netlist $(2) of level $(1) with its frozen netlist
# $(3), in folder $(4), with the libraries $(5) and the clocks $(6). An ECO
# adds no register and renames none, so registers are paired one to one and
# compared from the first cycle, scan included. With several clocks the pulse
# guard is off, as the checker needs, so glitches and crossings stay unchecked.
define eco_equivalence
rm -rf $(4) && mkdir -p $(4)/in
cp $(3) $(4)/in/frozen.v
cp $(2) $(4)/in/eco.v
printf '%s\n' \
  "input_paths: ['in/frozen.v', 'in/eco.v']" \
  "verilog_design1_top: '$($(1)_TOP)'" \
  "verilog_design2_top: '$($(1)_TOP)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(5),'$(lib)'))]" \
  "registers: paired" \
  "mode: strict" \
  "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(6),'$(clock)'))]" \
  $(if $(word 2,$(6)),"control_rule: off") \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  "budget_wall_s: 1800" \
  "threads: $(ECO_THREADS)" > $(4)/job.yaml
cd $(4) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 $(4)/run.log
endef

# The checker's verdict on a netlist that differs, in log $(1)
define equivalence_differs
grep -q 'Verdict: NOT-EQUIVALENT' $(1)
endef
