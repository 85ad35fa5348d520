# The project's own checks on the routed netlists and the RTL

include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
CHECKS_THREADS ?= 4
VERILATOR ?= verilator

# The routed databases that the checks read. Set CHECKS_NEED empty to check
# the netlists already in the build folder without bringing them up to date.
CHECKS_NEED ?= final-bank final-packer final-top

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

# Recovery of a forged log whose RESTART record opens at word 1022 of a unit
# and ends in the next one, reached while replay discards. The replay must
# leave the discard state there. The twelve sign-off runs hold no such log.
BENCH_FILES = rtl/common/bpe_pkg.sv $(filter-out rtl/common/bpe_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard sim/cells/*.sv)) $(sort $(wildcard rtl/bank/*.sv)) \
  $(sort $(wildcard rtl/packer/*.sv)) $(sort $(wildcard rtl/top/*.sv)) tb/bpe_model_pkg.sv tb/bpe_tb.sv

.PHONY: probe-split-restart
probe-split-restart:
	@mkdir -p $(CHECKS_DIR)/split_restart
	@$(VERILATOR) --binary --timing -Wno-fatal -j $(CHECKS_THREADS) --top-module bpe_tb \
	  -Mdir $(CHECKS_DIR)/split_restart/obj $(BENCH_FILES) > $(CHECKS_DIR)/split_restart/build.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/split_restart/build.log; exit 1; }
	@$(CHECKS_DIR)/split_restart/obj/Vbpe_tb +test=recovery +split_restart +period_ns=1.1494 \
	  > $(CHECKS_DIR)/split_restart/run.log 2>&1; \
	grep -E "^BENCH (PASS|FAIL)" $(CHECKS_DIR)/split_restart/run.log | tail -1; \
	grep -E "^BENCH (PASS|FAIL)" $(CHECKS_DIR)/split_restart/run.log | tail -1 | grep -q "^BENCH PASS" \
	  && ! grep -q "BENCH FAIL" $(CHECKS_DIR)/split_restart/run.log

# The bench must fail on RTL faults that it claims to catch. Each rule
# applies its patch from tests/cases/bench_faults/ to a copy of the RTL and
# runs the bench run that reaches the fault, which must end in BENCH FAIL.
BENCH_FAULTS_DIR = $(CHECKS_DIR)/bench_faults

# Bench files with the RTL taken from the copy in folder $(1)
bench_fault_files = $(patsubst rtl/%,$(1)/rtl/%,$(BENCH_FILES))

# Fault $(1) (patch name), run with plusargs $(2)
define bench_fault
rm -rf $(BENCH_FAULTS_DIR)/$(1) && mkdir -p $(BENCH_FAULTS_DIR)/$(1) && cp -r rtl $(BENCH_FAULTS_DIR)/$(1)/ && \
patch -s -p1 -d $(BENCH_FAULTS_DIR)/$(1) < tests/cases/bench_faults/$(1).patch && \
$(VERILATOR) --binary --timing -Wno-fatal -j $(CHECKS_THREADS) --top-module bpe_tb -Mdir $(BENCH_FAULTS_DIR)/$(1)/obj \
  $(call bench_fault_files,$(BENCH_FAULTS_DIR)/$(1)) \
  > $(BENCH_FAULTS_DIR)/$(1)/build.log 2>&1 || { tail -20 $(BENCH_FAULTS_DIR)/$(1)/build.log; exit 1; }; \
$(BENCH_FAULTS_DIR)/$(1)/obj/Vbpe_tb $(2) +period_ns=1.1494 > $(BENCH_FAULTS_DIR)/$(1)/run.log 2>&1; \
grep -m1 "BENCH FAIL" $(BENCH_FAULTS_DIR)/$(1)/run.log \
  || { tail -5 $(BENCH_FAULTS_DIR)/$(1)/run.log; echo "bench fault $(1): the run passed"; exit 1; }
endef

.PHONY: bench-faults bench-fault-scrub bench-fault-bucket-scrub bench-fault-split-header
bench-faults: bench-fault-scrub bench-fault-bucket-scrub bench-fault-split-header

# A bank that, once a zone's walk has scrubbed a bucket of the bank in the
# current batch, ages the slots of that zone as new and so replaces a current
# entry while the bucket still holds an entry that the walk drops
bench-fault-scrub:
	@$(call bench_fault,replace_current_in_walk,+test=capacity)

# Bank mutant 98 of sign-off's draw, which drops stash entry 18 at the scrub
# of another bucket. The capacity run must fail where a key of bank 0's full
# bucket is found after the entry 18 key of that bucket has missed.
bench-fault-bucket-scrub:
	@$(call bench_fault,bank_bucket_scrub,+test=capacity)
	@grep -q "^BENCH FAIL lookup of .* shown scrubbed by the walk of zone 15" \
	  $(BENCH_FAULTS_DIR)/bank_bucket_scrub/run.log \
	  || { echo "bench-fault-bucket-scrub: the capacity run did not fail on a key of a scrubbed bucket"; exit 1; }

# Packer mutant 30 of sign-off's draw. The recovery run must fail on it at
# the RESTART whose header a unit boundary splits.
bench-fault-split-header:
	@$(call bench_fault,packer_split_header,+test=recovery)
	@grep -q "^BENCH FAIL STATUS bad-batch bit is 1 after recovery, expected 0" \
	  $(BENCH_FAULTS_DIR)/packer_split_header/run.log \
	  || { echo "bench-fault-split-header: the recovery run did not fail on the bad-batch bit"; exit 1; }
