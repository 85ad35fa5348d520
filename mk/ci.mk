# Continuous integration: every step runs, and the summary counts them

CI_OUT ?= build/ci
CI_JOBS ?= 4
CI_LEVELS := bpe_top bpe_bank bpe_packer
CI_FUNCTION ?= lock,design,bench,coverage,mutants

ci_steps := ci-lock ci-model \
  $(addprefix ci-function-,$(CI_LEVELS)) \
  ci-function-format-errors ci-flow-bank ci-equivalence-bank ci-xprop \
  ci-early-bpe_bank ci-early-bpe_packer ci-early-bpe_top

.PHONY: ci $(ci_steps)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; failures=""; \
	for step in $(ci_steps); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -3 $(CI_OUT)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; tail -40 $(CI_OUT)/$$step.log; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-lock:
	signoff lock

ci-model: model-python

# Pattern rules are not searched for phony targets, so each level gets its own.
$(foreach level,$(CI_LEVELS),$(eval ci-function-$(level): ; signoff run signoff/$(level).toml -j $$(CI_JOBS) --only $$(CI_FUNCTION) --out $$(CI_OUT)/signoff-$(level)))

# Checks never build a layout, so the stages are brought up to date first.
ci-flow-bank: ci-flow final-bank
	$(MAKE) --no-print-directory check-floorplan-bank check-floorplan-fails check-channels-fails

ci-equivalence-bank: place-bank
	$(MAKE) --no-print-directory equivalence-bank

ci-xprop: check-xprop check-xprop-fails

# The next stepping's patched bench on its patched RTL
ci-function-format-errors:
	$(MAKE) --no-print-directory format-errors-bench format-errors-model FORMAT_ERRORS_JOBS=$(CI_JOBS) \
	  FORMAT_ERRORS_FUNCTION=$(CI_FUNCTION)

ci-early-bpe_bank: place-bank
	signoff run signoff/bpe_bank.toml -j $(CI_JOBS) --early $(bank_RESULTS)/3_place.def --out $(CI_OUT)/early-bpe_bank

ci-early-bpe_packer: synth-packer
	signoff run signoff/bpe_packer.toml -j $(CI_JOBS) --early $(packer_RESULTS)/1_2_yosys.v --out $(CI_OUT)/early-bpe_packer

ci-early-bpe_top: synth-topbox
	signoff run signoff/bpe_top.toml -j $(CI_JOBS) --early $(topbox_DIR)/1_2_yosys.v --out $(CI_OUT)/early-bpe_top

# The top before its partitions have views: the banks and the packer stay
# boxes with their RTL ports, which is all the early checks need.
topbox_TOP := bpe_top
topbox_RTL = rtl/common/bpe_pkg.sv $(filter-out rtl/common/bpe_pkg.sv,$(sort $(bank_RTL) $(packer_RTL) $(top_RTL)))
topbox_SDC := flow/constraints/bpe_top.sdc
topbox_DIR = $(CI_OUT)/topbox

.PHONY: synth-topbox
synth-topbox:
	mkdir -p $(topbox_DIR)/synth
	SYNTH_BLACKBOXES="bpe_bank bpe_packer" $(call synthesize,topbox,$(topbox_DIR)/1_2_yosys.v,$(topbox_DIR)/synth)
