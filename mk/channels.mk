# Channels between the top's partitions, measured on the routed top

.PHONY: check-channels-top check-channels-fails
check-channels-top: final-top
	$(PYTHON) flow/top/check_channels.py --def $(top_RESULTS)/6_final.def $(foreach lef,$(top_lefs),--lef $(lef))

# The packer placed 12.042 um from the east banks, as in the layouts before
# its origin snapped down, must fail
check-channels-fails:
	@if $(PYTHON) flow/top/check_channels.py --def tests/cases/floorplan_bad/channels.def \
	  --lef tests/cases/floorplan_bad/partitions.lef > $(BUILD)/check_channels_bad.log 2>&1; then \
	  cat $(BUILD)/check_channels_bad.log; echo "check-channels-fails: the check passed a 12.042 um channel"; exit 1; fi
	@grep -q "^FAIL channel u_bank1 to u_packer: 12.042 um" $(BUILD)/check_channels_bad.log \
	  || { cat $(BUILD)/check_channels_bad.log; echo "check-channels-fails: the wide channel was not named"; exit 1; }
	@echo "check-channels-fails: the check failed on the 12.042 um channel, as it must"
