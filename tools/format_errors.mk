# Equivalence of the next stepping's patched synthesis with its patched RTL,
# in folder $(1). The checker refuses inputs behind a symbolic link or in its
# own folder, so they go one folder below the real path, and it runs there,
# so the libraries are named by their real paths.
define fe_equivalence
rm -rf $(1) && mkdir -p $(1)/in
$(call reference,fe,$(1)/in/reference.v)
$(PYTHON) flow/drop_ports.py --port $(SCAN_OUT) $(fe_SYNTH)/1_2_yosys.v $(1)/in/netlist.v
cp -r $(fe_SYNTH)/stages $(1)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(fe_TOP)'" \
  "verilog_design2_top: '$(fe_TOP)'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_CELL_LIBS),'$(realpath $(lib))'))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk', 'ring_clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  "budget_wall_s: 1800" \
  "threads: $(THREADS)" > $(1)/job.yaml
cd $(1) && $(EQCHECK) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
tail -3 $(1)/run.log
endef
