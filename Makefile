DESIGN = barataria_dmc
THREADS = 8
READ_BUFFER_DEPTH = 8

# A variant is built from the same sources into a folder of its own, with the settings of flow/settings_VARIANT.tcl
# read after the common ones. The default build names none and reads no variant's settings.
VARIANT ?=
ifeq ($(VARIANT),compact)
$(error the compact derivative is not built at this commit: it builds from release 3.1's commit c7d1545 (git checkout c7d1545, then make VARIANT=compact))
endif
SUFFIX = $(if $(VARIANT),_$(VARIANT))
VARIANT_SETTINGS = $(if $(VARIANT),flow/settings_$(VARIANT).tcl)
ifneq ($(VARIANT),)
ifeq ($(wildcard $(VARIANT_SETTINGS)),)
$(error no settings $(VARIANT_SETTINGS) for VARIANT=$(VARIANT))
endif
endif
CONFIG = $(DESIGN)$(SUFFIX)

# descriptors per bank: 32, or 64 in the deep derivative
QUEUE_DEPTH = $(if $(filter deep,$(VARIANT)),64,32)
BUILD = build/$(CONFIG)
REPORTS = $(BUILD)/reports
LOGS = $(BUILD)/logs

.DEFAULT_GOAL := all
include tools/tools.mk
include checks/checks.mk
include model/model.mk
include tb/bench.mk
include flow/views.mk
include flow/pictures.mk
include flow/trial_top.mk
include flow/census.mk
include flow/enable_cones.mk
include flow/regions.mk
include flow/congestion_map.mk

# the flow platform's Liberty, which sign-off also reads, lies under the flow scripts' installation
FLOW_HOME ?= /opt/orfs/flow
export DESIGN THREADS BUILD REPORTS FLOW_HOME VARIANT_SETTINGS QUEUE_DEPTH
export SDC_FILES = constraints/func.sdc

RTL = rtl/dmc_pkg.sv $(filter-out rtl/dmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc)) constraints/clock_period.tcl
COMMON = flow/setup.tcl flow/settings.tcl $(VARIANT_SETTINGS) flow/parasitics.tcl flow/report_timing.tcl \
  flow/report_clocks.tcl tools/hooks.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan scan_insert pdn global_place scan_stitch detail_place place cts scan_balance global_route detail_route \
  hold_func_fast hold_shift_slow hold_shift_fast hold_capture_slow hold_capture_fast route eco_func_slow eco_func_fast \
  eco_shift_slow eco_shift_fast eco_capture_slow eco_capture_fast eco route_eco final gds check-gds-case views signoff equiv \
  check-flow \
  check-floorplan check-cases route-eco-case picture early signoff-ci signoff-175 extra-drc ci path-classes clean FORCE
.DELETE_ON_ERROR:

all: gds

# a stamp holds the hashes of a step's inputs and its settings, and is rewritten only when they change, so a
# step is redone when the content of an input changes and not when only its date does
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# layout stream of a final DEF: DEF, GDS, log
gds_stream = klayout -b -r flow/gds.py -rd def_file=$(1) -rd gds_file=$(2).part > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }; mv $(2).part $(2)

# synthesis
$(BUILD)/synth.sum: $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH) QUEUE_DEPTH=$(QUEUE_DEPTH))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	rm -rf $(BUILD)/synth_stages
	RTL_FILES="$(RTL)" READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH) OUTPUT=$@.part STAGES=$(BUILD)/synth_stages \
	  $(synth_command) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	mv $@.part $@

synth: $(BUILD)/synth.v

# layout stages
# each stage runs one script that sources flow/setup.tcl, which reads the views, the previous stage's database
# (INPUT_DB, or NETLIST for the first stage) and the constraints, and ends with write_db $::env(OUTPUT_DB)
define layout_stage
$(BUILD)/$(1).sum: flow/$(2).tcl $(3) $(COMMON) FORCE
	$$(call stamp,$(1) $(4))

$(BUILD)/$(1).odb: $(BUILD)/$(1).sum
	$(4) STAGE=$(1) INPUT_DB=$(filter %.odb,$(3)) NETLIST=$(filter %.v,$(3)) OUTPUT_DB=$$@.part \
	  $$(pnr_command) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	mv $$@.part $$@

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,scan_insert,scan_insert,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,pdn,pdn,$(BUILD)/scan_insert.odb))
$(eval $(call layout_stage,global_place,place,$(BUILD)/pdn.odb))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,detail_place,place,$(BUILD)/scan_stitch.odb flow/spares.tcl))

# clock tree and timing repair in func at the slow corner, the scan_clk leg of the APB tree balanced in shift, then
# hold of each other mode and corner in a session of its own
FAST = CORNER=fast
SHIFT = SDC_FILES=constraints/shift.sdc
CAPTURE = SDC_FILES=constraints/capture.sdc
HOLD_ONLY = ECO_HOLD_ONLY=1
$(eval $(call layout_stage,cts,cts,$(BUILD)/detail_place.odb))
$(eval $(call layout_stage,scan_balance,scan_balance,$(BUILD)/cts.odb,$(SHIFT)))
$(eval $(call layout_stage,hold_func_fast,hold,$(BUILD)/scan_balance.odb,$(FAST)))
$(eval $(call layout_stage,hold_shift_slow,hold,$(BUILD)/hold_func_fast.odb,$(SHIFT)))
$(eval $(call layout_stage,hold_shift_fast,hold,$(BUILD)/hold_shift_slow.odb,$(SHIFT) $(FAST)))
$(eval $(call layout_stage,hold_capture_slow,hold,$(BUILD)/hold_shift_fast.odb,$(CAPTURE)))
$(eval $(call layout_stage,hold_capture_fast,hold,$(BUILD)/hold_capture_slow.odb,$(CAPTURE) $(FAST)))

# routing
$(eval $(call layout_stage,global_route,global_route,$(BUILD)/hold_capture_fast.odb))
$(eval $(call layout_stage,detail_route,detail_route,$(BUILD)/global_route.odb))

# ECO rounds on the routed layout, one mode and corner each, the listed cells moved and their nets routed again,
# then the final database, DEF and netlist
$(eval $(call layout_stage,eco_func_slow,eco,$(BUILD)/detail_route.odb))
$(eval $(call layout_stage,eco_func_fast,eco,$(BUILD)/eco_func_slow.odb,$(FAST) $(HOLD_ONLY)))
$(eval $(call layout_stage,eco_shift_slow,eco,$(BUILD)/eco_func_fast.odb,$(SHIFT) $(HOLD_ONLY)))
$(eval $(call layout_stage,eco_shift_fast,eco,$(BUILD)/eco_shift_slow.odb,$(SHIFT) $(FAST) $(HOLD_ONLY)))
$(eval $(call layout_stage,eco_capture_slow,eco,$(BUILD)/eco_shift_fast.odb,$(CAPTURE) $(HOLD_ONLY)))
$(eval $(call layout_stage,eco_capture_fast,eco,$(BUILD)/eco_capture_slow.odb,$(CAPTURE) $(FAST) $(HOLD_ONLY)))
$(eval $(call layout_stage,route_eco,route_eco,$(BUILD)/eco_capture_fast.odb))
$(eval $(call layout_stage,final,final,$(BUILD)/route_eco.odb))

eco: eco_capture_fast

route: detail_route

# the final stage writes the DEF and netlist beside its database
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb
	test -s $@

# layout stream: wires from the final DEF, cells and SRAMs from the kit's GDS
$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	$(call gds_stream,$<,$@,$(LOGS)/gds.log)

gds: $(BUILD)/final.gds

# the stream script must refuse a layout whose top cell is not the design's
check-gds-case: $(BUILD)/final.def
	! klayout -b -r flow/gds.py -rd def_file=$< -rd gds_file=$(BUILD)/case.gds -rd top_cell=wrong_top \
	  > $(LOGS)/case_gds.log 2>&1
	grep -q '^error: expected the one top cell' $(LOGS)/case_gds.log
	@echo "the stream script fails on its bad input"

# sign-off: the layout and its views from the sources, the sign-off command, then the project's own checks. A release
# run is make signoff SIGNOFF_FLAGS=--release, against the figures of an earlier --record run.
PROJECT_CHECKS ?= own-checks
SIGNOFF_FLAGS ?=
signoff: gds views
	signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS)
	$(if $(strip $(PROJECT_CHECKS)),$(MAKE) -k $(PROJECT_CHECKS))

# timing of the same layout at the 175 MHz grade, in a configuration and folder of its own
signoff-175:
	signoff run signoff/$(CONFIG)_175.toml --only parasitics,corners,slack,clocks,electrical,constrained,exceptions \
	  --out build/signoff/$(CONFIG)_175

place: detail_place

# the kit's extra DRC rules, which the release run leaves out for a block of this size, once on each new layout
extra-drc: $(BUILD)/final.gds
	signoff run signoff/$(CONFIG)_drc.toml --only drc --out build/signoff/$(CONFIG)_drc

# worst path of each path class of the clk_ck family and its ports, on a stage's database, with placement
# parasitics or the SPEF given. The database is built only when missing, so that new constraints can be timed on a
# layout made under the old ones.
CLASS_STAGE ?= detail_place
CLASS_SPEF ?=
CLASS_DB = $(BUILD)/$(CLASS_STAGE).odb
path-classes: $(if $(wildcard $(CLASS_DB)),,$(CLASS_DB)) flow/report_path_classes.tcl $(COMMON)
	STAGE=classes INPUT_DB=$(CLASS_DB) SPEF=$(CLASS_SPEF) OUTPUT=$(REPORTS)/$(CLASS_STAGE)_classes.tsv \
	  $(pnr_command) flow/report_path_classes.tcl > $(LOGS)/classes_$(CLASS_STAGE).log 2>&1 \
	  || { tail -20 $(LOGS)/classes_$(CLASS_STAGE).log; exit 1; }
	column -t -s '	' $(REPORTS)/$(CLASS_STAGE)_classes.tsv

# equivalence of the placed netlist with the RTL
equiv: $(BUILD)/detail_place.odb
	RTL_FILES="$(RTL)" READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH) QUEUE_DEPTH=$(QUEUE_DEPTH) STAGES=$(BUILD)/synth_stages \
	  INPUT_DB=$(BUILD)/detail_place.odb EQUIV_DIR=$(BUILD)/equiv $(equiv_command) > $(LOGS)/equiv.log 2>&1 \
	  || { tail -20 $(LOGS)/equiv.log; exit 1; }
	tail -3 $(LOGS)/equiv.log

# checks of the placed design against the flow's reports and the floorplan and scan targets
check-flow: $(BUILD)/detail_place.odb
	INPUT_DB=$< $(pnr_command) checks/flow_check.tcl > $(LOGS)/check_flow.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|flow check)' $(LOGS)/check_flow.log; exit $$status

# both builds keep release 2.1's pins, which are release 1.2's
FLOORPLAN_CHECK = RELEASE_ORDER=$(RELEASE_ORDER) $(pnr_command) checks/floorplan_check.tcl

check-floorplan: $(BUILD)/floorplan.odb $(BUILD)/detail_place.odb
	CHECK_STAGE=start INPUT_DB=$(BUILD)/floorplan.odb $(FLOORPLAN_CHECK) \
	  > $(LOGS)/check_floorplan_start.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note|floorplan check)' $(LOGS)/check_floorplan_start.log; [ $$status -eq 0 ] || exit 1
	CHECK_STAGE=placed INPUT_DB=$(BUILD)/detail_place.odb $(FLOORPLAN_CHECK) \
	  > $(LOGS)/check_floorplan_placed.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|note|floorplan check| {5})' $(LOGS)/check_floorplan_placed.log; exit $$status

# each check must fail on its bad input in tests/cases
check-cases: $(BUILD)/floorplan.odb $(BUILD)/detail_place.odb
	! CASE=tests/cases/floorplan_check_bad.tcl CHECK_STAGE=start INPUT_DB=$(BUILD)/floorplan.odb \
	  $(FLOORPLAN_CHECK) > $(LOGS)/case_floorplan_start.log 2>&1
	grep -q '^FAIL utilization' $(LOGS)/case_floorplan_start.log
	grep -q '^FAIL release_pins .*dfi_wrdata\[0\] south Metal4 100.320' $(LOGS)/case_floorplan_start.log
	grep -q '^FAIL sram_orientation' $(LOGS)/case_floorplan_start.log
	grep -q '^FAIL guards' $(LOGS)/case_floorplan_start.log
	grep -q '^FAIL dfi_row' $(LOGS)/case_floorplan_start.log
	! CASE=tests/cases/floorplan_check_bad.tcl CHECK_STAGE=placed INPUT_DB=$(BUILD)/detail_place.odb \
	  $(FLOORPLAN_CHECK) > $(LOGS)/case_floorplan_placed.log 2>&1
	grep -q '^FAIL sram_keep_outs' $(LOGS)/case_floorplan_placed.log
	grep -q '^FAIL scan_chains' $(LOGS)/case_floorplan_placed.log
	! CASE=tests/cases/flow_check_bad.tcl SDC_FILES="$(SDC_FILES) tests/cases/flow_check_bad.sdc" \
	  INPUT_DB=$(BUILD)/detail_place.odb $(pnr_command) checks/flow_check.tcl > $(LOGS)/case_flow.log 2>&1
	for item in sdc_matches constrained placement macros supply_pins; do \
	  grep -q "^FAIL $$item" $(LOGS)/case_flow.log || { echo "flow check passed $$item on its bad input"; exit 1; }; \
	done
	@echo "both checks fail on their bad inputs"

# the routing ECO stage must stop on each entry in tests/cases, every one of which names a cell of release 2.0's
# layout with one field changed, or is release 2.0's own entry, which no later netlist matches
ROUTE_ECO_CASES ?= $(sort $(wildcard tests/cases/route_eco_*.tcl))
route-eco-case: $(BUILD)/eco_capture_fast.odb
	@test -n "$(ROUTE_ECO_CASES)"
	@for case in $(ROUTE_ECO_CASES); do \
	  log=$(LOGS)/case_$$(basename $$case .tcl).log; \
	  if CASE=$$case STAGE=route_eco_case INPUT_DB=$< OUTPUT_DB=$(BUILD)/route_eco_case.odb \
	    $(pnr_command) flow/route_eco.tcl > $$log 2>&1; then \
	    rm -f $(BUILD)/route_eco_case.odb; echo "the routing ECO stage accepted $$case"; exit 1; \
	  fi; \
	  grep -q 'route_eco_moves does not match this layout' $$log || { echo "$$case: the stage failed before judging the entry"; \
	    tail -5 $$log; exit 1; }; \
	  echo "$$case"; grep '^route ECO: ' $$log; \
	done
	@echo "the routing ECO stage stops on every case"

# picture of the placed layout
picture: $(BUILD)/detail_place.odb
	DEF=$(BUILD)/placed.def IMAGE=$(BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || { tail -20 $(LOGS)/picture.log; exit 1; }

# sign-off: constraints on the placed layout, and the sources and bench
early: $(BUILD)/detail_place.odb
	signoff run signoff/$(CONFIG).toml --early $(BUILD)/placed.def --out build/signoff/early$(SUFFIX)

signoff-ci:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci$(SUFFIX)

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)

FORCE:
