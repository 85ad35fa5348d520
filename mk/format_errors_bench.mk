# FORMAT_ERRORS of the next stepping's 900 MHz and 1 GHz SKUs, on patched copies

# The design descriptions name this folder, so it does not follow BUILD.
FORMAT_ERRORS_DIR := build/format_errors
FORMAT_ERRORS_SRC := $(FORMAT_ERRORS_DIR)/src
FORMAT_ERRORS_PATCHES = eco/format_errors/rtl.patch eco/format_errors/bench.patch eco/format_errors/model.patch
FORMAT_ERRORS_CONFIG ?= signoff/bpe_top_eco_format_errors.toml
FORMAT_ERRORS_FUNCTION ?= lock,design,bench,coverage,mutants
FORMAT_ERRORS_JOBS ?= 4

.PHONY: format-errors-src format-errors-model format-errors-bench

# The copy is patched in a stage folder of this call's own, since two calls
# of make signoff may run side by side, and src/ is brought level with it
# only once every patch has applied without fuzz. Files whose content has
# not changed are left alone, because synthesis and sign-off may be reading
# src/ meanwhile. The model's test reads its batches from tests/cases.
format-errors-src:
	@stage=$(FORMAT_ERRORS_DIR)/src.stage.$$$$; \
	rm -rf $$stage && mkdir -p $$stage/tests/cases && \
	cp -r rtl tb model $$stage/ && cp tests/cases/model_batches.json $$stage/tests/cases/ && \
	for patch in $(FORMAT_ERRORS_PATCHES); do \
	  patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$stage < $$patch \
	    || { echo "format-errors-src: $$patch does not apply"; rm -rf $$stage; exit 1; }; \
	done && \
	mkdir -p $(FORMAT_ERRORS_SRC) && \
	rsync -r --checksum --delete --exclude __pycache__ $$stage/ $(FORMAT_ERRORS_SRC)/ && \
	rm -rf $$stage
	@echo "format-errors-src: rtl, tb and model patched in $(FORMAT_ERRORS_SRC)"

format-errors-model: format-errors-src
	cd $(FORMAT_ERRORS_SRC)/model && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider test_model.py

# The patched bench on the patched RTL, through sign-off's function checks.
# The ECO writes the configuration's [frozen] table with the layout, so a run
# of the bench alone reads an empty one in its place.
format-errors-bench: format-errors-src
	signoff run $(FORMAT_ERRORS_CONFIG) -j $(FORMAT_ERRORS_JOBS) --only $(FORMAT_ERRORS_FUNCTION) \
	  -D frozen_table=signoff/bench_only.frozen.toml \
	  --out $(FORMAT_ERRORS_DIR)/signoff
