# Simulator command line of the project's own checks

# Four-state simulation of the file list $(1) with top module $(2) and plusargs $(3)
define four_state_simulation
$(POPPY) sim -f $(1) --top $(2) --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) $(3)
endef
