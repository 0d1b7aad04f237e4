# logic that only computes clock gate enables, which capture cannot observe, counted on the final database or,
# before there is one, on the newest of the routed, clock tree and placed ones. The database is never a
# prerequisite, so that the count never starts a layout stage.

.PHONY: enable-cones enable-cones-case

ENABLE_CONES_STAGES = $(wildcard $(addprefix $(BUILD)/,detail_route.odb cts.odb detail_place.odb))
ENABLE_CONES_DB = $(or $(wildcard $(BUILD)/final.odb),$(if $(ENABLE_CONES_STAGES),$(firstword \
  $(shell ls -t $(ENABLE_CONES_STAGES)))))
ENABLE_CONES_OUT = $(CHECKS)/enable_cones
ENABLE_CONES_CASE = tests/cases/enable_cones_unconnected.tcl

enable-cones enable-cones-case: THREADS = 4

enable_cones_db = test -n "$(ENABLE_CONES_DB)" || { echo "error: no final, routed, clock tree or placed database in \
  $(BUILD)"; exit 1; }; mkdir -p $(ENABLE_CONES_OUT)
enable_cones = INPUT_DB=$(ENABLE_CONES_DB) OUTPUT=$(ENABLE_CONES_OUT)/$(1).txt CASE=$(2) $(pnr_command) \
  flow/enable_cones.tcl > $(ENABLE_CONES_OUT)/$(1).log 2>&1

enable-cones: flow/enable_cones.tcl
	@$(enable_cones_db)
	@$(call enable_cones,enable_cones) || { tail -20 $(ENABLE_CONES_OUT)/enable_cones.log; exit 1; }
	@echo "$(ENABLE_CONES_DB)"
	@grep '^enable cones: ' $(ENABLE_CONES_OUT)/enable_cones.log

# the count must stop on a gate whose GATE pin is on no net, and leave no report
enable-cones-case: flow/enable_cones.tcl $(ENABLE_CONES_CASE)
	@$(enable_cones_db)
	@rm -f $(ENABLE_CONES_OUT)/case_unconnected.txt
	! $(call enable_cones,case_unconnected,$(ENABLE_CONES_CASE))
	grep 'GATE pin is unconnected' $(ENABLE_CONES_OUT)/case_unconnected.log
	test ! -e $(ENABLE_CONES_OUT)/case_unconnected.txt
	@echo "the enable cone count fails on its bad input"
