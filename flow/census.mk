# census of a built layout and its sign-off output; census-layout leaves out power and activity, for a build that
# sign-off has not read, and CENSUS_BASE names an earlier census whose hold buffers are compared

.PHONY: census census-layout census-case

CENSUS_BUILD ?= $(BUILD)
CENSUS_SIGNOFF ?= build/signoff/$(CONFIG)
CENSUS_OUT ?= build/census$(SUFFIX)
CENSUS_BASE ?=
CENSUS_RUN ?= unnamed
CENSUS_THREADS = 4
CENSUS_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CENSUS_SPEF = $(CENSUS_SIGNOFF)/parasitics/typ_1p20V_25C.spef

# the layout stages in flow order, as the Makefile runs them; a stage without a database in the build is left out
CENSUS_FLOW = floorplan scan_insert pdn global_place scan_stitch detail_place cts scan_balance hold_func_fast \
  hold_shift_slow hold_shift_fast hold_capture_slow hold_capture_fast global_route detail_route eco_func_slow \
  eco_func_fast eco_shift_slow eco_shift_fast eco_capture_slow eco_capture_fast route_eco final

# CENSUS_LAST ends the census at an earlier stage, such as the first clock tree of a floorplan trial
CENSUS_LAST ?= final
census_upto = $(firstword $(1)) $(if $(filter $(CENSUS_LAST),$(firstword $(1))),,\
  $(call census_upto,$(wordlist 2,$(words $(1)),$(1))))
CENSUS_STAGES := $(strip $(call census_upto,$(CENSUS_FLOW)))

census_dumps = $(patsubst $(CENSUS_BUILD)/%.odb,$(CENSUS_OUT)/stages/%.cells.tsv, \
  $(wildcard $(addprefix $(CENSUS_BUILD)/,$(addsuffix .odb,$(CENSUS_STAGES)))))

census census-layout $(CENSUS_OUT)/%: THREADS = $(CENSUS_THREADS)

# cells and connections of each stage, and the clocks of the final one's clock pins
$(CENSUS_OUT)/stages/%.cells.tsv: $(CENSUS_BUILD)/%.odb flow/census_dump.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< OUTPUT_PREFIX=$(@D)/$* TIMED=$(if $(filter $(CENSUS_LAST),$*),1,0) \
	  $(pnr_command) flow/census_dump.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(CENSUS_OUT)/activity.tsv: $(CENSUS_SIGNOFF)/activity/activity.tcl flow/census.py
	@mkdir -p $(@D)
	python3 flow/census.py activity $< $@

# power of the final layout in the layout tool, and in OpenROAD's timer, which sign-off's power step runs and which
# reads the DEF
census_power = SPEF=$(CENSUS_SPEF) ACTIVITY=$(CENSUS_OUT)/activity.tsv OUTPUT_PREFIX=$(@D)/$(1)

$(CENSUS_OUT)/power/pnr.clock_pins.json: $(CENSUS_BUILD)/final.odb $(CENSUS_OUT)/activity.tsv $(CENSUS_SPEF) \
  flow/census_power.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< $(call census_power,pnr) $(pnr_command) flow/census_power.tcl > $(@D)/pnr.log 2>&1 \
	  || { tail -20 $(@D)/pnr.log; exit 1; }

$(CENSUS_OUT)/power/openroad.clock_pins.json: $(CENSUS_BUILD)/final.def $(CENSUS_OUT)/activity.tsv $(CENSUS_SPEF) \
  flow/census_power.tcl
	@mkdir -p $(@D)
	DEF=$< $(call census_power,openroad) openroad -no_init -no_splash -threads $(CENSUS_THREADS) -exit \
	  flow/census_power.tcl > $(@D)/openroad.log 2>&1 || { tail -20 $(@D)/openroad.log; exit 1; }

census_tables = python3 flow/census.py tables --dumps $(CENSUS_OUT)/stages --stages $(CENSUS_STAGES) \
  --logs $(CENSUS_BUILD)/logs --liberty $(CENSUS_LIBERTY) --clocks $(CENSUS_OUT)/stages/$(CENSUS_LAST).clocks.tsv \
  --build $(CENSUS_BUILD) --run "$(CENSUS_RUN)" --out $(CENSUS_OUT) $(if $(CENSUS_BASE),--base $(CENSUS_BASE))

census: $(census_dumps) $(CENSUS_OUT)/activity.tsv $(CENSUS_OUT)/power/pnr.clock_pins.json \
  $(CENSUS_OUT)/power/openroad.clock_pins.json
	$(census_tables) --signoff $(CENSUS_SIGNOFF) --power $(CENSUS_OUT)/power --activity $(CENSUS_OUT)/activity.tsv \
	  > $(CENSUS_OUT)/census.log 2>&1 || { tail -20 $(CENSUS_OUT)/census.log; exit 1; }
	cat $(CENSUS_OUT)/summary.txt

census-layout: $(census_dumps)
	$(census_tables) > $(CENSUS_OUT)/census.log 2>&1 || { tail -20 $(CENSUS_OUT)/census.log; exit 1; }
	cat $(CENSUS_OUT)/summary.txt

# the activity reader must refuse a rate that is not a number
census-case: $(CENSUS_SIGNOFF)/activity/activity.tcl
	@mkdir -p $(CENSUS_OUT)/case
	{ head -5 $<; echo 'set "::so::activity(u_case.Q)" {fast 0.5}'; sed -n '/^foreach /,$$p' $<; } \
	  > $(CENSUS_OUT)/case/activity.tcl
	! python3 flow/census.py activity $(CENSUS_OUT)/case/activity.tcl $(CENSUS_OUT)/case/activity.tsv \
	  > $(CENSUS_OUT)/case/activity.log 2>&1
	grep -q 'rate or duty is not a number' $(CENSUS_OUT)/case/activity.log
	@echo "the activity reader fails on its bad input"
