# Sign-off from a clean checkout: every level to GDS and its 900 MHz ECO, the
# sign-off command at each level and each ECO, then the project's own checks.
# Every step runs, and the summary counts them, so one miss does not hide the
# others.

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT ?= build/signoff

signoff_build := final-bank views-bank final-packer views-packer final-top eco-top
signoff_levels := bpe_bank bpe_packer bpe_top bpe_bank_eco bpe_packer_eco bpe_top_eco
signoff_checks := check-floorplan-bank check-floorplan-packer check-scan check-vt check-xprop \
  flat-timing-top clock-report-top \
  $(foreach level,bank packer top,eco-changes-$(level) eco-equivalence-$(level)) \
  eco-check-scan eco-check-vt eco-flat-timing-top eco-clock-report-top

.PHONY: signoff signoff-build handoff $(addprefix signoff-,$(signoff_levels))

signoff-build:
	$(MAKE) --no-print-directory $(signoff_build)

# One whole run at a time: a level needs up to 36 GB.
$(foreach level,$(signoff_levels),$(eval signoff-$(level): ; signoff run signoff/$(level).toml -j $$(SIGNOFF_JOBS) --out $$(SIGNOFF_OUT)/$(level)))

signoff: signoff-build
	@mkdir -p $(SIGNOFF_OUT)
	@passed=0; failed=0; failures=""; \
	for step in $(addprefix signoff-,$(signoff_levels)) $(signoff_checks); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step CHECKS_NEED= ECO_NEED= > $(SIGNOFF_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -2 $(SIGNOFF_OUT)/$$step.log; \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; tail -25 $(SIGNOFF_OUT)/$$step.log; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$failures"; fi; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Hand-off views for chip integration
HANDOFF ?= build/handoff

handoff: signoff-build
	mkdir -p $(HANDOFF)
	cp build/top/results/6_final.gds $(HANDOFF)/bpe_top.gds
	cp build/top/results/6_final.v $(HANDOFF)/bpe_top.v
	cp build/top/results/6_final.spef $(HANDOFF)/bpe_top.spef
	cp build/top/results/6_final.def $(HANDOFF)/bpe_top.def
	cp flow/constraints/bpe_top.sdc $(HANDOFF)/bpe_top.sdc
	$(foreach level,bank packer,cp build/$(level)/views/bpe_$(level).lef build/$(level)/views/bpe_$(level)_*.lib \
	  build/$(level)/views/bpe_$(level).gds build/$(level)/results/6_final.v $(HANDOFF)/ && \
	  mv $(HANDOFF)/6_final.v $(HANDOFF)/bpe_$(level).v && \
	  cp build/$(level)/results/6_final.spef $(HANDOFF)/bpe_$(level).spef && ) true
	$(MAKE) --no-print-directory views-top
	cp $(top_DIR)/views/bpe_top.lef $(top_DIR)/views/bpe_top_*.lib $(HANDOFF)/
	ls -l $(HANDOFF)

# The engine's own abstract and timing views, one corner a session, from the
# SDC without driver lines, with the partitions by their views of that corner
.PHONY: views-top
top_view_corner = TIMING_VIEW=1 $(call layout_script,flow/views.tcl,LAYOUT_IN=$(top_RESULTS)/6_final.odb \
  LAYOUT_CONSTRAINTS=$(top_SDC) LAYOUT_LIBS="$($(2)_CELL_LIBS) $(call top_libs,$(1))" \
  LAYOUT_SPEF=$(top_RESULTS)/6_final.spef LAYOUT_CORNER=$(1) LAYOUT_VIEWS=$(top_DIR)/views \
  LAYOUT_LEF=$(if $(filter SS,$(1)),1,0)) > $(top_DIR)/views/$(1).log 2>&1

views-top: final-top
	mkdir -p $(top_DIR)/views
	$(call top_view_corner,SS,slow)
	$(call top_view_corner,TT,typical)
	$(call top_view_corner,FF,fast)
