# placement density and global-route usage per floorplan region of a stage's database. The database is read only
# where it exists, so that a report never starts a layout stage.

.PHONY: region-density region-density-case

REGION_STAGE ?= detail_place
REGION_DB = $(BUILD)/$(REGION_STAGE).odb
REGION_TABLE = $(REPORTS)/$(REGION_STAGE)_regions.tsv
REGION_CASE_TABLE = $(REPORTS)/$(REGION_STAGE)_regions_case.tsv
REGION_ROUTED = global_route detail_route eco_func_slow eco_func_fast eco_shift_slow eco_shift_fast eco_capture_slow \
  eco_capture_fast route_eco final
REGION_CONGESTION ?= $(if $(filter $(REGION_ROUTED),$(REGION_STAGE)),1,0)

region-density region-density-case: THREADS = 4

region-density: flow/region_density.tcl
	@test -n "$(wildcard $(REGION_DB))" || { echo "no database $(REGION_DB); run its stage first"; exit 1; }
	@mkdir -p $(REPORTS)
	@rm -f $(REGION_TABLE)
	INPUT_DB=$(REGION_DB) OUTPUT=$(REGION_TABLE) CONGESTION=$(REGION_CONGESTION) $(pnr_command) flow/region_density.tcl

# the report must stop on a database with an SRAM missing
region-density-case: flow/region_density.tcl tests/cases/region_density_no_sram.tcl
	@test -n "$(wildcard $(REGION_DB))" || { echo "no database $(REGION_DB); run its stage first"; exit 1; }
	@mkdir -p $(REPORTS)
	@output=$$(CASE=tests/cases/region_density_no_sram.tcl INPUT_DB=$(REGION_DB) OUTPUT=$(REGION_CASE_TABLE) CONGESTION=0 \
	  $(pnr_command) flow/region_density.tcl 2>&1); status=$$?; \
	  echo "$$output" | tail -3; \
	  if [ $$status -eq 0 ]; then rm -f $(REGION_CASE_TABLE); echo "the region report accepted nine SRAMs"; exit 1; fi; \
	  echo "$$output" | grep -q 'found 9 SRAMs where the floorplan has 10' \
	    || { echo "the region report failed before judging the SRAMs"; exit 1; }
	@echo "the region report stops on a database with an SRAM missing"
