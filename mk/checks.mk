# The project's own checks on the routed netlists and the RTL

include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 4
VERILATOR ?= verilator

# The routed databases that the checks read. Set CHECKS_NEED empty to check
# the netlists already in the build folder without looking at their stamps.
CHECKS_NEED ?= final-bank final-packer final-top

# A check finds its layouts up to date or fails: it never builds one.
LAYOUT_CHECKS = $(foreach level,bank packer,check-floorplan-$(level) checks-$(level)) checks-fail equivalence-bank \
  check-scan check-vt check-scan-fails check-vt-fails flat-timing-top clock-report-top flat-checks-fail \
  $(foreach level,bank packer top,eco-changes-$(level) eco-record-$(level) eco-equivalence-$(level)) \
  eco-flat-timing-top eco-clock-report-top eco-check-vt eco-check-scan eco-changes-fails eco-equivalence-fails \
  $(foreach level,bank packer,eco-check-floorplan-$(level))
$(LAYOUT_CHECKS): LAYOUT_BUILD = 0

.PHONY: check-scan check-xprop check-vt check-scan-fails check-xprop-fails check-vt-fails

# Scan shift
CHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,$(call slow_libs,$(vt)))
SCAN_MODELS = sim/cells/ICGx1_ASAP7_75t_R.sv $(sort $(wildcard rtl/macros/*.sv))
TOP_SCAN_OWNERS = 3:0=u_bank0 7:4=u_bank1 11:8=u_bank2 15:12=u_bank3 19:16=u_packer 22:20=clk 23=ring_clk

# Chains of level $(1), module $(2), in netlists $(3), shifted on clocks $(4),
# with further options $(5)
define scan_shift
$(PYTHON) checks/scan_shift.py --level $(1) --top $(2) $(foreach file,$(3),--netlist $(file)) \
  $(foreach lib,$(CHECK_LIBERTY),--liberty $(lib)) $(foreach model,$(SCAN_MODELS),--model $(model)) \
  $(foreach clock,$(4),--clock $(clock)) $(5) --threads $(CHECKS_THREADS) --verilator $(VERILATOR) \
  --work $(CHECKS_DIR)/scan/$(1)
endef

check-scan: $(CHECKS_NEED)
	@status=0; \
	$(call scan_shift,bank,bpe_bank,$(bank_RESULTS)/6_final.v,clk) || status=1; \
	$(call scan_shift,packer,bpe_packer,$(packer_RESULTS)/6_final.v,clk) || status=1; \
	$(call scan_shift,top,bpe_top,$(top_RESULTS)/6_final.v $(bank_RESULTS)/6_final.v $(packer_RESULTS)/6_final.v,\
	  clk ring_clk,$(foreach owner,$(TOP_SCAN_OWNERS),--owner $(owner))) || status=1; \
	exit $$status

# The bank with one scan input tied low must fail on that chain, in the
# trace and in the shift
check-scan-fails: $(filter final-bank,$(CHECKS_NEED))
	@mkdir -p $(CHECKS_DIR)/scan_bad
	@$(PYTHON) tests/cases/scan_bad/cut_chain.py $(bank_RESULTS)/6_final.v $(CHECKS_DIR)/scan_bad/bpe_bank.v
	@if $(call scan_shift,cut,bpe_bank,$(CHECKS_DIR)/scan_bad/bpe_bank.v,clk) > $(CHECKS_DIR)/scan_bad/check.log; then \
	  cat $(CHECKS_DIR)/scan_bad/check.log; echo "check-scan-fails: the check passed a cut chain"; exit 1; fi
	@cat $(CHECKS_DIR)/scan_bad/check.log
	@grep -q "^FAIL cut chain [0-3]: .*broken after.*no shift" $(CHECKS_DIR)/scan_bad/check.log \
	  || { echo "check-scan-fails: the cut was not seen by both the trace and the shift"; exit 1; }
	@echo "check-scan-fails: the check failed on the cut chain, as it must"

# Four-state power-up
XPROP_FILES = $(top_RTL) $(filter-out $(top_RTL),$(bank_RTL)) $(filter-out $(top_RTL) $(bank_RTL),$(packer_RTL)) \
  $(sort $(wildcard rtl/macros/*.sv)) sim/cells/ICGx1_ASAP7_75t_R.sv checks/xprop_tb.sv

# Power-up run of the files $(1) in folder $(2), with plusargs $(3)
define xprop_run
mkdir -p $(2) && printf '%s\n' $(abspath $(1)) > $(2)/files.f && \
$(PYTHON) checks/xprop.py --log $(2)/run.log -- $(call four_state_simulation,$(2)/files.f,xprop_tb,$(3))
endef

check-xprop:
	@$(call xprop_run,$(XPROP_FILES),$(CHECKS_DIR)/xprop)

# Two runs must fail: resets of one edge, below the minimum length, and a
# copy of the lookup port whose response valid is not reset
XPROP_SHORT_RESET = +core_reset_core_edges=1 +core_reset_ring_edges=0 +ring_reset_core_edges=0 +ring_reset_ring_edges=1
XPROP_PATCHED = $(CHECKS_DIR)/xprop_bad/bpe_lookup_port.sv

check-xprop-fails:
	@mkdir -p $(CHECKS_DIR)/xprop_bad
	@if { $(call xprop_run,$(XPROP_FILES),$(CHECKS_DIR)/xprop_short,$(XPROP_SHORT_RESET)); } \
	  > $(CHECKS_DIR)/xprop_bad/short.log; then \
	  cat $(CHECKS_DIR)/xprop_bad/short.log; echo "check-xprop-fails: the check passed a cut-short reset"; exit 1; fi
	@cat $(CHECKS_DIR)/xprop_bad/short.log
	@grep -q "^FAIL .* unknown in" $(CHECKS_DIR)/xprop_bad/short.log \
	  || { echo "check-xprop-fails: no unknown output after the cut-short reset"; exit 1; }
	@$(PYTHON) tests/cases/xprop_bad/unreset.py rtl/top/bpe_lookup_port.sv $(XPROP_PATCHED) --register lkup_rsp_valid
	@if { $(call xprop_run,$(patsubst rtl/top/bpe_lookup_port.sv,$(XPROP_PATCHED),$(XPROP_FILES)),$(CHECKS_DIR)/xprop_unreset); } \
	  > $(CHECKS_DIR)/xprop_bad/unreset.log; then \
	  cat $(CHECKS_DIR)/xprop_bad/unreset.log; echo "check-xprop-fails: the check passed an unreset valid"; exit 1; fi
	@cat $(CHECKS_DIR)/xprop_bad/unreset.log
	@grep -q "^FAIL lkup_rsp_valid unknown in" $(CHECKS_DIR)/xprop_bad/unreset.log \
	  || { echo "check-xprop-fails: the unreset lkup_rsp_valid was not seen"; exit 1; }
	@echo "check-xprop-fails: both runs failed on an unknown output, as they must"

# Threshold flavours
# The current database is the base design, so both limits apply.
VT_LIMITS ?= 35 25
VT_MACROS = $(bank_MACROS) $(packer_MACROS)

# Shares in the top $(1), the bank $(2) and the packer $(3)
define vt_share
$(PYTHON) checks/vt_share.py --level top bpe_top 1 $(1) --level bank bpe_bank 4 $(2) --level packer bpe_packer 1 $(3) \
  $(foreach macro,$(VT_MACROS),--exclude $(macro)) $(foreach limit,$(VT_LIMITS),--limit $(limit))
endef

check-vt: $(CHECKS_NEED)
	@$(call vt_share,$(top_RESULTS)/6_final.v,$(bank_RESULTS)/6_final.v,$(packer_RESULTS)/6_final.v)

# A bank of ten cells, four of them SLVT, must fail
check-vt-fails: $(filter final-top final-packer,$(CHECKS_NEED))
	@mkdir -p $(CHECKS_DIR)/vt_bad
	@if $(call vt_share,$(top_RESULTS)/6_final.v,tests/cases/vt_bad/bpe_bank.v,$(packer_RESULTS)/6_final.v) \
	  > $(CHECKS_DIR)/vt_bad/check.log; then \
	  cat $(CHECKS_DIR)/vt_bad/check.log; echo "check-vt-fails: the check passed a bank at 40% SLVT"; exit 1; fi
	@cat $(CHECKS_DIR)/vt_bad/check.log
	@grep -q "^FAIL bank: SLVT 40.00%" $(CHECKS_DIR)/vt_bad/check.log \
	  || { echo "check-vt-fails: the bank's share was not failed"; exit 1; }
	@echo "check-vt-fails: the check failed on the bank at 40% SLVT, as it must"

# Faults that single bench cases aim at, each a patch applied to a copy of
# the RTL, with the run that must fail on it. The unpatched RTL must pass
# those runs. Each of the seventeen bench builds takes several minutes, so this
# stays out of CI and of make signoff.
BENCH_FILES = rtl/common/bpe_pkg.sv $(filter-out rtl/common/bpe_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/packer/*.sv)) $(sort $(wildcard rtl/top/*.sv)) tb/bpe_model_pkg.sv tb/bpe_tb.sv
BENCH_FAULTS = flush_close_drops_end:durable flush_last_word_pad:durable parser_discard_resync:recovery \
  replace_current_in_walk:capacity bank_bucket_scrub:capacity packer_split_header:recovery \
  lookup_close_late:recovery_open replaced_time_order:lookup_idle parser_cut_ends_reading:recovery \
  replay_pad_closes_crc:cut_short control_before_lookup:abort scrub_every_other:bucket_spacing \
  clear_before_lookups:lookup_clear
BENCH_FAULTS_DIR = $(CHECKS_DIR)/bench_faults
BENCH_FAULT_THREADS ?= 2
BENCH_PERIOD_NS = 1.1494

# The next stepping's FORMAT_ERRORS: faults in the patched RTL of
# format-errors-src, built with the patched bench from there. The patched
# RTL must pass the runs aimed at them.
BENCH_FAULTS_NEXT = format_errors_host_abort:workload format_errors_early_tlast:format_errors
BENCH_NEXT_SRC = $(FORMAT_ERRORS_SRC)
BENCH_NEXT_VERDICTS = $(foreach fault,$(BENCH_FAULTS_NEXT),$(BENCH_FAULTS_DIR)/$(firstword $(subst :, ,$(fault))).verdict)

bench_fault_run = $(lastword $(subst :, ,$(filter $(1):%,$(BENCH_FAULTS) $(BENCH_FAULTS_NEXT))))

# The bench built from the RTL tree under $(1), in folder $(2), with the
# bench under $(3) if given
define bench_build
mkdir -p $(2) && $(VERILATOR) --binary --timing -Wno-fatal -j $(BENCH_FAULT_THREADS) --top-module bpe_tb \
  -Mdir $(2)/obj $(patsubst tb/%,$(if $(3),$(3)/)tb/%,$(patsubst rtl/%,$(1)/rtl/%,$(BENCH_FILES))) \
  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
endef

# The last BENCH line of run $(1) of the bench in folder $(2)
define bench_verdict
$(2)/obj/Vbpe_tb +test=$(1) +period_ns=$(BENCH_PERIOD_NS) > $(2)/$(1).log 2>&1; \
grep -E "^BENCH (PASS|FAIL)" $(2)/$(1).log | tail -1
endef

.PHONY: bench-faults bench-faults-force
bench-faults: $(BENCH_FAULTS_DIR)/unpatched.verdict \
  $(foreach fault,$(BENCH_FAULTS),$(BENCH_FAULTS_DIR)/$(firstword $(subst :, ,$(fault))).verdict) \
  $(BENCH_FAULTS_DIR)/format_errors_rtl.verdict $(BENCH_NEXT_VERDICTS)
	@cat $^
	@echo "bench-faults: every patched build failed the run aimed at its fault, and the unpatched build passed them"

$(BENCH_FAULTS_DIR)/unpatched.verdict: bench-faults-force
	@rm -rf $(BENCH_FAULTS_DIR)/unpatched $@ $@.part
	@$(call bench_build,.,$(BENCH_FAULTS_DIR)/unpatched)
	@for run in $(sort $(foreach fault,$(BENCH_FAULTS),$(lastword $(subst :, ,$(fault))))); do \
	  verdict=$$($(call bench_verdict,$$run,$(BENCH_FAULTS_DIR)/unpatched)); \
	  echo "unpatched RTL, run $$run: $$verdict" >> $@.part; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_FAULTS_DIR)/unpatched/$$run.log; then \
	    cat $@.part; rm -f $@.part; echo "bench-faults: the unpatched RTL fails run $$run"; exit 1; fi; \
	done
	@mv $@.part $@

$(BENCH_FAULTS_DIR)/%.verdict: tests/cases/bench_faults/%.patch bench-faults-force
	@rm -rf $(BENCH_FAULTS_DIR)/$* $@ && mkdir -p $(BENCH_FAULTS_DIR)/$*
	@cp -r rtl $(BENCH_FAULTS_DIR)/$*/rtl
	@patch -s -p1 -d $(BENCH_FAULTS_DIR)/$* < $<
	@$(call bench_build,$(BENCH_FAULTS_DIR)/$*,$(BENCH_FAULTS_DIR)/$*)
	@verdict=$$($(call bench_verdict,$(call bench_fault_run,$*),$(BENCH_FAULTS_DIR)/$*)); \
	echo "$*, run $(call bench_fault_run,$*): $$verdict" > $@.part; \
	case "$$verdict" in "BENCH FAIL"*) mv $@.part $@ ;; \
	  *) cat $@.part; rm -f $@.part; echo "bench-faults: the bench passed $* in run $(call bench_fault_run,$*)"; exit 1 ;; esac

$(BENCH_FAULTS_DIR)/format_errors_rtl.verdict: format-errors-src bench-faults-force
	@rm -rf $(BENCH_FAULTS_DIR)/format_errors_rtl $@ $@.part
	@$(call bench_build,$(BENCH_NEXT_SRC),$(BENCH_FAULTS_DIR)/format_errors_rtl,$(BENCH_NEXT_SRC))
	@for run in $(sort $(foreach fault,$(BENCH_FAULTS_NEXT),$(lastword $(subst :, ,$(fault))))); do \
	  verdict=$$($(call bench_verdict,$$run,$(BENCH_FAULTS_DIR)/format_errors_rtl)); \
	  echo "RTL and bench patched for FORMAT_ERRORS, run $$run: $$verdict" >> $@.part; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(BENCH_FAULTS_DIR)/format_errors_rtl/$$run.log; then \
	    cat $@.part; rm -f $@.part; echo "bench-faults: the RTL patched for FORMAT_ERRORS fails run $$run"; exit 1; fi; \
	done
	@mv $@.part $@

$(BENCH_NEXT_VERDICTS): $(BENCH_FAULTS_DIR)/%.verdict: tests/cases/bench_faults/%.patch format-errors-src bench-faults-force
	@rm -rf $(BENCH_FAULTS_DIR)/$* $@ && mkdir -p $(BENCH_FAULTS_DIR)/$*
	@cp -r $(BENCH_NEXT_SRC)/rtl $(BENCH_FAULTS_DIR)/$*/rtl
	@patch -s -p1 -d $(BENCH_FAULTS_DIR)/$* < $<
	@$(call bench_build,$(BENCH_FAULTS_DIR)/$*,$(BENCH_FAULTS_DIR)/$*,$(BENCH_NEXT_SRC))
	@verdict=$$($(call bench_verdict,$(call bench_fault_run,$*),$(BENCH_FAULTS_DIR)/$*)); \
	echo "$*, run $(call bench_fault_run,$*): $$verdict" > $@.part; \
	case "$$verdict" in "BENCH FAIL"*) mv $@.part $@ ;; \
	  *) cat $@.part; rm -f $@.part; echo "bench-faults: the bench passed $* in run $(call bench_fault_run,$*)"; exit 1 ;; esac

# Stage guards
# A stage must refuse a truncated GDS and leave results/ as it was, a stamp
# that cannot be read must stop the build, a check must refuse to build a
# layout that is not there, and a stage whose outputs were not written must
# fail before its stamp is saved.
STAGE_BAD = $(BUILD)/stage_bad

.PHONY: stage-guards-fail
stage-guards-fail:
	@rm -rf $(STAGE_BAD) && mkdir -p $(STAGE_BAD)/results $(STAGE_BAD)/stage $(STAGE_BAD)/bank
	@printf 'kept\n' > $(STAGE_BAD)/results/6_final.gds
	@printf '\000\006\000\002\000\003\000\034\001\002' > $(STAGE_BAD)/stage/6_final.gds
	@if $(PYTHON) flow/stage.py publish $(STAGE_BAD)/stage $(STAGE_BAD)/results --expect 6_final.gds \
	  > $(STAGE_BAD)/gds.log 2>&1; then \
	  echo "stage-guards-fail: a truncated GDS was moved into place"; exit 1; fi
	@grep -q "6_final.gds does not end as a .gds file must" $(STAGE_BAD)/gds.log || { cat $(STAGE_BAD)/gds.log; exit 1; }
	@grep -qx kept $(STAGE_BAD)/results/6_final.gds || { echo "stage-guards-fail: results/ was changed"; exit 1; }
	@printf 'not a hash\n' > $(STAGE_BAD)/bank/synth.stamp
	@if $(MAKE) --no-print-directory synth-bank BUILD=$(STAGE_BAD) > $(STAGE_BAD)/stamp.log 2>&1; then \
	  echo "stage-guards-fail: a stage ran past a stamp that cannot be read"; exit 1; fi
	@grep -q "synth.stamp holds no stage hash" $(STAGE_BAD)/stamp.log || { cat $(STAGE_BAD)/stamp.log; exit 1; }
	@! grep -q "do-synth-bank" $(STAGE_BAD)/stamp.log || { echo "stage-guards-fail: synthesis started"; exit 1; }
	@rm -f $(STAGE_BAD)/bank/synth.stamp
	@if $(MAKE) --no-print-directory check-floorplan-bank BUILD=$(STAGE_BAD) > $(STAGE_BAD)/check.log 2>&1; then \
	  echo "stage-guards-fail: a check passed without a layout"; exit 1; fi
	@grep -q "do-synth-bank: the layout is not up to date and a check does not rebuild it" $(STAGE_BAD)/check.log \
	  || { cat $(STAGE_BAD)/check.log; exit 1; }
	@mkdir -p $(STAGE_BAD)/bank/results $(STAGE_BAD)/flow
	@printf 'kept\n' > $(STAGE_BAD)/bank/results/5_1_grt.odb
	@printf 'kept\n' > $(STAGE_BAD)/bank/results/5_route.odb
	@printf '.DEFAULT: ; @:\n' > $(STAGE_BAD)/flow/Makefile
	@if $(MAKE) --no-print-directory do-droute-bank BUILD=$(STAGE_BAD) FLOW_HOME=$(abspath $(STAGE_BAD))/flow \
	  > $(STAGE_BAD)/expect.log 2>&1; then \
	  echo "stage-guards-fail: a routing stage that wrote nothing was published"; exit 1; fi
	@grep -q "stage/5_route.odb was not written by the stage" $(STAGE_BAD)/expect.log || { cat $(STAGE_BAD)/expect.log; exit 1; }
	@grep -q "stage/5_route.sdc is missing" $(STAGE_BAD)/expect.log || { cat $(STAGE_BAD)/expect.log; exit 1; }
	@[ ! -e $(STAGE_BAD)/bank/droute.stamp ] || { echo "stage-guards-fail: the routing stage saved its stamp"; exit 1; }
	@[ "$$(ls $(STAGE_BAD)/bank/results | tr '\n' ' ')" = "5_1_grt.odb 5_route.odb " ] \
	  && grep -qx kept $(STAGE_BAD)/bank/results/5_route.odb || { echo "stage-guards-fail: results/ was changed"; exit 1; }
	@echo "stage-guards-fail: the truncated GDS, the unreadable stamp, the check without a layout and the stage without its outputs were all refused, as they must be"
