# release 1.2: the address error flags as a metal-only change on release 1.1's routed layout

ECO = $(DESIGN)_eco
ECO_BUILD = build/$(ECO)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_SDC = eco/address_error.sdc
ECO_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco-source eco-synth eco-layout eco-gds eco-views eco-own-checks eco-signoff-ci eco-clock-arrival eco-masks eco-picture eco-trial-top \
  eco-own-check-cases

ECO_VIEWS = $(ECO_BUILD)/views

# The own checks and their cases run in a make of their own with BUILD or VIEWS set to the ECO's folders, which needs
# none of the rules below.
ifneq ($(BUILD),$(ECO_BUILD))
ifneq ($(VIEWS),$(ECO_VIEWS))

# patched copy of the RTL, the bench and the design description, whose paths then point into the copy
$(ECO_BUILD)/source.sum: $(ECO_PATCHES) $(RTL) $(wildcard tb/*.sv) design.json FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -s -p1 -d $(ECO_SOURCE) < $(patch) &&) true
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json
	touch $@

eco-source: $(ECO_SOURCE)/design.json

ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))

# synthesis of the patched RTL, which equivalence compares the final netlist with
$(ECO_BUILD)/synth.sum: eco/rtl.patch $(RTL) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum | $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -rf $(ECO_BUILD)/synth_stages
	RTL_FILES="$(ECO_RTL)" READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH) OUTPUT=$@.part STAGES=$(ECO_BUILD)/synth_stages \
	  REPORTS=$(ECO_REPORTS) $(synth_command) > $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	mv $@.part $@

eco-synth: $(ECO_BUILD)/synth.v

# The start is release 1.1's routed database as release run r15 made it, byte for byte, since a patch is worth
# nothing on a base that was never made.
$(ECO_BUILD)/start.txt: $(BUILD)/final.odb $(BUILD)/final.def eco/release_1.1.sha256
	@mkdir -p $(@D)
	sha256sum -c eco/release_1.1.sha256 > $@.part 2>&1 || { cat $@.part; echo "the start is not release 1.1's database"; exit 1; }
	mv $@.part $@

# nets of release 1.1 that the patch taps, found by their logic function
$(ECO_BUILD)/nets.tcl: $(BUILD)/final.v eco/net_search.py
	@mkdir -p $(ECO_LOGS)
	python3 eco/net_search.py --netlist $< --output $@.part \
	  --liberty $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  > $(ECO_LOGS)/net_search.log 2>&1 || { cat $(ECO_LOGS)/net_search.log; exit 1; }
	mv $@.part $@

# one layout session on the ECO's build folder: stage, script, input database, extra variables
ECO_SESSION = BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) SDC_FILES="constraints/func.sdc $(ECO_SDC)"
eco_session = @mkdir -p $(ECO_LOGS) $(ECO_REPORTS); \
  $(ECO_SESSION) STAGE=$(1) INPUT_DB=$(3) OUTPUT_DB=$$@.part $(4) $$(pnr_command) $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
  || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }

define eco_stage
$(ECO_BUILD)/$(1).sum: $(2) $(3) $(COMMON) $(ECO_SDC) $(5) FORCE
	$$(call stamp,$(1) $(4))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sum
	$(call eco_session,$(1),$(2),$(3),$(4))
	mv $$@.part $$@
endef

$(eval $(call eco_stage,eco,eco/address_error.tcl,$(BUILD)/final.odb,ECO_NETS=$(ECO_BUILD)/nets.tcl,\
  $(ECO_BUILD)/start.txt $(ECO_BUILD)/nets.tcl))
$(eval $(call eco_stage,final,flow/final.tcl,$(ECO_BUILD)/eco.odb))

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	test -s $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	klayout -b -r flow/gds.py -rd def_file=$< -rd gds_file=$@.part > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	mv $@.part $@

eco-layout: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# clock arrival of the used spare flip-flops against their neighbours, at each corner on sign-off's parasitics
ECO_SIGNOFF = build/signoff/$(ECO)
eco-clock-arrival:
	@mkdir -p $(ECO_REPORTS)
	@for corner in slow fast; do \
	  name=$$(case $$corner in (fast) echo fast_1p32V_m40C;; (*) echo slow_1p08V_125C;; esac); \
	  $(ECO_SESSION) CORNER=$$corner INPUT_DB=$(ECO_BUILD)/final.odb SPEF=$(ECO_SIGNOFF)/parasitics/$$name.spef \
	    OUTPUT=$(ECO_REPORTS)/spare_clock_arrival_$$corner.tsv $(check_pnr_command) eco/clock_arrival.tcl \
	    > $(ECO_LOGS)/clock_arrival_$$corner.log 2>&1 || { tail -5 $(ECO_LOGS)/clock_arrival_$$corner.log; exit 1; }; \
	  echo "$$corner corner"; column -t $(ECO_REPORTS)/spare_clock_arrival_$$corner.tsv; \
	done

# hand-off views of the ECO's layout, written as release 1.1's are, with the ECO's constraints in every mode
ECO_VIEW_DB = $(ECO_BUILD)/final.odb
ECO_VIEW_INPUTS = $(ECO_VIEW_DB) flow/views.tcl $(VIEW_SETUP) constraints/func.sdc $(ECO_SDC)
eco_view_name = $(ECO_VIEWS)/$(DESIGN)_$(1)_$(call corner_name,$(2))
eco_view_spef = $(ECO_VIEWS)/$(DESIGN)_$(1).spef
eco_mode_sdc = constraints/$(1).sdc $(ECO_SDC)

# one session of flow/views.tcl: view, corner, log name, extra variables
eco_view_session = @mkdir -p $(ECO_VIEWS) $(ECO_LOGS); \
  VIEW=$(1) CORNER=$(2) STAGE=views INPUT_DB=$(ECO_VIEW_DB) BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) \
  SDC_FILES="$(call eco_mode_sdc,func)" $(4) $(pnr_command) flow/views.tcl > $(ECO_LOGS)/views_$(3).log 2>&1 \
  || { tail -20 $(ECO_LOGS)/views_$(3).log; exit 1; }

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_VIEW_INPUTS) flow/abstract_pins.py
	$(call eco_view_session,abstract,slow,lef,OUTPUT=$@.written)
	python3 flow/abstract_pins.py $(TECH_LEF) $@.written $@.part > $(ECO_LOGS)/views_lef_pins.log 2>&1 \
	  || { cat $(ECO_LOGS)/views_lef_pins.log; exit 1; }
	rm $@.written
	awk '/^  PIN (VDD|VSS)$$/ { pin = $$2 } pin && /LAYER TopMetal1/ { found[pin] = 1 } /^  END (VDD|VSS)$$/ { pin = "" } \
	  END { exit !(found["VDD"] && found["VSS"]) }' $@.part || { echo "$@: no supply pins on TopMetal1"; exit 1; }
	mv $@.part $@

$(ECO_VIEWS)/$(DESIGN).v: $(ECO_VIEW_INPUTS)
	$(call eco_view_session,netlist,slow,netlist,OUTPUT=$@.part)
	grep -q 'input \[15:0\] scan_in;' $@.part
	mv $@.part $@

$(ECO_VIEWS)/$(DESIGN).pins: $(ECO_VIEW_DB) flow/pin_order.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	INPUT_DB=$< OUTPUT=$@.part $(pnr_command) flow/pin_order.tcl > $(ECO_LOGS)/views_pins.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/views_pins.log; exit 1; }
	mv $@.part $@

# the spare list marks the cells that the ECO used
$(ECO_VIEWS)/$(DESIGN).spares: $(ECO_VIEW_DB) eco/spare_list.tcl
	@mkdir -p $(@D) $(ECO_LOGS)
	INPUT_DB=$< OUTPUT=$@.part $(pnr_command) eco/spare_list.tcl > $(ECO_LOGS)/views_spares.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/views_spares.log; exit 1; }
	mv $@.part $@

$(foreach corner,$(VIEW_CORNERS),$(call eco_view_spef,$(corner))): $(call eco_view_spef,%): $(ECO_VIEW_INPUTS)
	$(call eco_view_session,spef,$*,spef_$*,OUTPUT=$@.part)
	mv $@.part $@

$(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(mode).sdc): $(ECO_VIEWS)/%.sdc: constraints/%.sdc $(ECO_SDC)
	@mkdir -p $(@D)
	cat $(call eco_mode_sdc,$*) | sed '/^set_driving_cell/d' > $@

define eco_liberty_view
$(call eco_view_name,$(1),$(2)).lib $(call eco_view_name,$(1),$(2)).sdc &: $(call eco_view_spef,$(2)) $(ECO_VIEWS)/$(1).sdc \
  /opt/signoff/sdc.tcl $(ECO_VIEW_INPUTS)
	$$(call eco_view_session,liberty,$(2),$(1)_$(2),VIEW_MODE=$(1) SDC_FILES=$(ECO_VIEWS)/$(1).sdc \
	  SPEF=$(call eco_view_spef,$(2)) OUTPUT=$(call eco_view_name,$(1),$(2)).lib.part \
	  SDC_OUTPUT=$(call eco_view_name,$(1),$(2)).sdc.part)
	mv $(call eco_view_name,$(1),$(2)).sdc.part $(call eco_view_name,$(1),$(2)).sdc
	mv $(call eco_view_name,$(1),$(2)).lib.part $(call eco_view_name,$(1),$(2)).lib
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_liberty_view,$(mode),$(corner)))))

ECO_VIEW_FILES = $(ECO_VIEWS)/$(DESIGN).gds $(ECO_VIEWS)/$(DESIGN).lef $(ECO_VIEWS)/$(DESIGN).v \
  $(ECO_VIEWS)/$(DESIGN).pins $(ECO_VIEWS)/$(DESIGN).spares \
  $(foreach corner,$(VIEW_CORNERS),$(call eco_view_spef,$(corner))) \
  $(foreach mode,$(VIEW_MODES),$(ECO_VIEWS)/$(mode).sdc \
    $(foreach corner,$(VIEW_CORNERS),$(call eco_view_name,$(mode),$(corner)).lib $(call eco_view_name,$(mode),$(corner)).sdc))

eco-views: $(ECO_VIEW_FILES)

# the scan chains are release 1.1's, since the used spare flip-flops stay off them
$(ECO_REPORTS)/scan_chains.rpt: $(REPORTS)/scan_chains.rpt
	@mkdir -p $(@D)
	cp $< $@

# layers of the stream that the ECO changed, against release 1.1's stream
eco-masks: $(BUILD)/final.gds $(ECO_BUILD)/final.gds eco/mask_compare.py
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON_EXE) eco/mask_compare.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds $(ECO_REPORTS)/masks.rpt \
	  > $(ECO_LOGS)/masks.log 2>&1 || { cat $(ECO_LOGS)/masks.log; exit 1; }
	cat $(ECO_REPORTS)/masks.rpt

# the project's own checks on the ECO's database, views and patched RTL
ECO_CHECKS = build/checks_eco
eco-own-checks: $(ECO_REPORTS)/scan_chains.rpt
	$(MAKE) --no-print-directory own-checks BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) VIEW_DB=$(ECO_VIEW_DB) \
	  CHECKS=$(ECO_CHECKS) EXTRA_SDC=$(ECO_SDC) RTL="$(ECO_RTL)" SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics \
	  SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json TABLE_RUN="$(TABLE_RUN)"

# the own checks' bad inputs, with the ECO's views where a case reads views
eco-own-check-cases:
	$(MAKE) --no-print-directory own-check-cases VIEWS=$(ECO_VIEWS) VIEW_DB=$(ECO_VIEW_DB)

# sources, bench and mutants of the patched copy, as CI runs them
eco-signoff-ci: $(ECO_SOURCE)/design.json
	signoff run signoff/$(ECO).toml --only lock,design,bench,mutants -j 4 --out build/signoff/eco_ci

# the ECO's views at the trial top
eco-trial-top:
	$(MAKE) --no-print-directory trial-top VIEWS=$(ECO_VIEWS) VIEW_DB=$(ECO_VIEW_DB) TRIAL=build/trial_top_eco

# layout picture of the ECO, for the README: make eco-picture PICTURE=doc/layout.png
eco-picture: PICTURE ?= $(ECO_BUILD)/layout.png
eco-picture: $(ECO_BUILD)/final.def eco/picture.tcl flow/floorplan_picture.tcl flow/picture_setup.tcl
	@mkdir -p $(ECO_LOGS) $(dir $(PICTURE))
	rm -f $(PICTURE)
	DEF=$< IMAGE=$(PICTURE) WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(THREADS) -exit eco/picture.tcl > $(ECO_LOGS)/picture.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }
	test -s $(PICTURE)

endif
endif
