# Census of the top's buffers by repair and net, with a picture
# No prerequisite, so that it never rebuilds the build folder that it reads.
.PHONY: buffer-census-top buffer-census-fails
top_census = openroad -python -exit flow/buffer_census.py --level $(1) --report $(2) \
  $(foreach lef,$(TECH_LEF_FILE) $(CELL_LEFS) $(top_lefs),--lef $(lef)) > $(2).log 2>&1

buffer-census-top:
	@$(call top_census,$(top_DIR),$(top_DIR)/reports/buffer_census) || { tail -3 $(top_DIR)/reports/buffer_census.log; exit 1; }
	@sed -n '/^stage/,$$p' $(top_DIR)/reports/buffer_census.rpt

# The census must stop, and write no table, on a build without its clock tree database
top_CENSUS_BAD = $(top_DIR)/reports/buffer_census_bad
buffer-census-fails:
	@rm -rf $(top_CENSUS_BAD) && mkdir -p $(top_CENSUS_BAD)/results
	@ln -s $(abspath $(top_DIR))/logs $(top_CENSUS_BAD)/logs
	@for file in 1_2_yosys.v 2_floorplan.def 3_place.def 5_1_grt.def 6_final.def; do \
	  ln -s $(abspath $(top_RESULTS))/$$file $(top_CENSUS_BAD)/results/$$file; done
	@if $(call top_census,$(top_CENSUS_BAD),$(top_CENSUS_BAD)/census); then \
	  echo "buffer-census-fails: the census ran without 4_cts.def"; exit 1; fi
	@grep -q "^buffer census: missing .*/4_cts.def" $(top_CENSUS_BAD)/census.log || { tail -3 $(top_CENSUS_BAD)/census.log; exit 1; }
	@test ! -e $(top_CENSUS_BAD)/census.rpt || { echo "buffer-census-fails: a table was written"; exit 1; }
	@echo "buffer-census-fails: the census stopped on the missing clock tree database, as it must"
