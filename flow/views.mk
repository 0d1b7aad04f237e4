# hand-off views of the final layout
VIEWS = $(BUILD)/views
VIEW_DB = $(BUILD)/final.odb
VIEW_MODES = func shift capture
VIEW_CORNERS = slow fast
VIEW_SETUP = flow/setup.tcl flow/settings.tcl $(VARIANT_SETTINGS) flow/parasitics.tcl tools/hooks.tcl
VIEW_INPUTS = $(VIEW_DB) flow/views.tcl $(VIEW_SETUP) constraints/func.sdc constraints/clock_period.tcl

corner_name = $(if $(filter fast,$(1)),fast_1p32V_m40C,slow_1p08V_125C)
view_name = $(VIEWS)/$(DESIGN)_$(1)_$(call corner_name,$(2))
view_spef = $(VIEWS)/$(DESIGN)_$(1).spef

# one session of flow/views.tcl: view, corner, log name, extra variables
view_session = VIEW=$(1) CORNER=$(2) STAGE=views INPUT_DB=$(VIEW_DB) SDC_FILES=constraints/func.sdc $(4) \
  $(pnr_command) flow/views.tcl > $(LOGS)/views_$(3).log 2>&1 || { tail -20 $(LOGS)/views_$(3).log; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# The obstructions are cut back to each layer's minimum spacing around every pin shape, since the abstract writer
# draws them over the pins too and a parent's grid and router could then reach neither the supply stripes on
# TopMetal1 nor the signal pins on the edges.
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

$(VIEWS)/$(DESIGN).lef: $(VIEW_INPUTS) flow/abstract_pins.py
	@mkdir -p $(@D) $(LOGS)
	$(call view_session,abstract,slow,lef,OUTPUT=$@.written)
	python3 flow/abstract_pins.py $(TECH_LEF) $@.written $@.part > $(LOGS)/views_lef_pins.log 2>&1 \
	  || { cat $(LOGS)/views_lef_pins.log; exit 1; }
	rm $@.written
	awk '/^  PIN (VDD|VSS)$$/ { pin = $$2 } pin && /LAYER TopMetal1/ { found[pin] = 1 } /^  END (VDD|VSS)$$/ { pin = "" } \
	  END { exit !(found["VDD"] && found["VSS"]) }' $@.part || { echo "$@: no supply pins on TopMetal1"; exit 1; }
	mv $@.part $@

$(VIEWS)/$(DESIGN).v: $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	$(call view_session,netlist,slow,netlist,OUTPUT=$@.part)
	grep -q 'input \[15:0\] scan_in;' $@.part
	grep -q 'output \[15:0\] scan_out;' $@.part
	mv $@.part $@

$(VIEWS)/$(DESIGN).pins: $(VIEW_DB) flow/pin_order.tcl
	@mkdir -p $(@D) $(LOGS)
	INPUT_DB=$< OUTPUT=$@.part $(pnr_command) flow/pin_order.tcl > $(LOGS)/views_pins.log 2>&1 \
	  || { tail -20 $(LOGS)/views_pins.log; exit 1; }
	mv $@.part $@

# an ECO gives a list that marks the spares it used
SPARE_LIST ?= flow/spare_list.tcl
$(VIEWS)/$(DESIGN).spares: $(VIEW_DB) $(SPARE_LIST)
	@mkdir -p $(@D) $(LOGS)
	INPUT_DB=$< OUTPUT=$@.part $(pnr_command) $(SPARE_LIST) > $(LOGS)/views_spares.log 2>&1 \
	  || { tail -20 $(LOGS)/views_spares.log; exit 1; }
	mv $@.part $@

# parasitics at each RC corner, as sign-off scales them
$(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))): $(call view_spef,%): $(VIEW_INPUTS)
	@mkdir -p $(@D) $(LOGS)
	$(call view_session,spef,$*,spef_$*,OUTPUT=$@.part)
	mv $@.part $@

# each mode's constraints without the input drivers, which the parent's own cells replace, and with the clock period
# written in, so that the file stands alone
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc): $(VIEWS)/%.sdc: constraints/%.sdc constraints/clock_period.tcl
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/clock_period.tcl\]$$/{r constraints/clock_period.tcl' -e 'd}' $< > $@.part
	grep -q '^  set clk_ck_period ' $@.part && ! grep -q 'clock_period.tcl\]' $@.part
	mv $@.part $@

# Liberty view of a mode and corner, and the constraints as the timer resolved them, each from a session with one
# corner loaded
define liberty_view
$(call view_name,$(1),$(2)).lib $(call view_name,$(1),$(2)).sdc &: $(call view_spef,$(2)) $(VIEWS)/$(1).sdc \
  /opt/signoff/sdc.tcl $(VIEW_INPUTS)
	@mkdir -p $(LOGS)
	$$(call view_session,liberty,$(2),$(1)_$(2),VIEW_MODE=$(1) SDC_FILES=$(VIEWS)/$(1).sdc SPEF=$(call view_spef,$(2)) \
	  OUTPUT=$(call view_name,$(1),$(2)).lib.part SDC_OUTPUT=$(call view_name,$(1),$(2)).sdc.part)
	mv $(call view_name,$(1),$(2)).sdc.part $(call view_name,$(1),$(2)).sdc
	mv $(call view_name,$(1),$(2)).lib.part $(call view_name,$(1),$(2)).lib
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).pins \
  $(VIEWS)/$(DESIGN).spares \
  $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc \
    $(foreach corner,$(VIEW_CORNERS),$(call view_name,$(mode),$(corner)).lib $(call view_name,$(mode),$(corner)).sdc))

views: $(VIEW_FILES)

# Liberty views against the flat timing of the final database, on the views' own parasitics and constraints
.PHONY: check-liberty check-liberty-case
LIBERTY_CHECK = $(CHECKS)/liberty

# flat timing and comparison of one mode and corner: mode, corner, view, folder
liberty_check = rm -f $(4)/$(1)_$(2).txt; \
  MODE=$(1) CORNER=$(2) INPUT_DB=$(VIEW_DB) SPEF=$(call view_spef,$(2)) SDC_FILES=$(VIEWS)/$(1).sdc \
  OUTPUT=$(4)/$(1)_$(2).tsv $(check_pnr_command) checks/liberty_check.tcl > $(4)/$(1)_$(2).log 2>&1 \
  || { echo "FAIL $(1) $(2): no flat timing"; tail -5 $(4)/$(1)_$(2).log; exit 1; }; \
  python3 checks/liberty_check.py --liberty $(3).lib --flat $(4)/$(1)_$(2).tsv --sdc $(VIEWS)/$(1).sdc \
  --database $(VIEW_DB) --label "$(1) $(call corner_name,$(2)), view $(notdir $(3)).lib" > $(4)/$(1)_$(2).txt; \
  status=$$?; grep -E '^(PASS|FAIL|liberty check)' $(4)/$(1)_$(2).txt; [ $$status -eq 0 ]

check-liberty:
	@mkdir -p $(LIBERTY_CHECK)
	@test -f $(VIEW_DB) || { echo "FAIL database $(VIEW_DB) missing"; exit 1; }
	@echo "Liberty views in $(VIEWS) against the flat timing of $(VIEW_DB)"
	@status=0; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  ( $(call liberty_check,$(mode),$(corner),$(call view_name,$(mode),$(corner)),$(LIBERTY_CHECK)) ) || status=1;)) \
	exit $$status

check-liberty-case:
	@mkdir -p $(LIBERTY_CHECK)/case
	! ( $(call liberty_check,func,slow,$(call view_name,func,fast),$(LIBERTY_CHECK)/case) ) > /dev/null
	grep -q '^FAIL core0_req_valid setup \(rise\|fall\)' $(LIBERTY_CHECK)/case/func_slow.txt
	grep -q '^FAIL core0_req_ready delay_max rise' $(LIBERTY_CHECK)/case/func_slow.txt
	@echo "Liberty check fails on the fast view against the slow flat timing"

# abstract against the layout stream
.PHONY: check-abstract check-abstract-case
ABSTRACT_CHECK = $(CHECKS)/abstract

# the pins, pin order and outline stay those of release 1.2, which the top-level team has placed, in the default
# build and the deep derivative alike. PIN_POSITIONS=own holds a layout with pin places of its own to their names,
# directions, layers, edges and order alone.
RELEASE_PINS = checks/release_1.2/$(DESIGN).pin_shapes
RELEASE_ORDER = checks/release_1.2/$(DESIGN).pins
PIN_POSITIONS ?= release
OWN_POSITIONS = $(filter own,$(PIN_POSITIONS))

# lef, report, pin order view
abstract_check = python3 checks/abstract_check.py --lef $(1) --gds $(VIEWS)/$(DESIGN).gds \
  --release-pins $(RELEASE_PINS) --order $(or $(3),$(VIEWS)/$(DESIGN).pins) --release-order $(RELEASE_ORDER) \
  --positions $(PIN_POSITIONS) > $(2) 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|abstract check)' $(2); [ $$status -eq 0 ] && grep -q '^abstract check: 0 failed' $(2)

check-abstract:
	@mkdir -p $(ABSTRACT_CHECK)
	@$(call abstract_check,$(VIEWS)/$(DESIGN).lef,$(ABSTRACT_CHECK)/check.txt)

# a pin of the pin order moved by 0.84 um, or two pins swapped where positions are the layout's own
ORDER_CASE = $(if $(OWN_POSITIONS),NR == 3 { first = $$0; next } NR == 4 { print; print first; next } { print },\
  NR == 3 { $$5 = $$5 + 0.84 } { print })

check-abstract-case:
	@mkdir -p $(ABSTRACT_CHECK)/case
	test -s $(VIEWS)/$(DESIGN).lef
	awk -f tests/cases/abstract_moved_pin.awk $(VIEWS)/$(DESIGN).lef > $(ABSTRACT_CHECK)/case/moved_pin.lef
	! ( $(call abstract_check,$(ABSTRACT_CHECK)/case/moved_pin.lef,$(ABSTRACT_CHECK)/case/moved_pin.txt) ) > /dev/null
	grep -q '^FAIL pin_shapes' $(ABSTRACT_CHECK)/case/moved_pin.txt
	grep -q '^FAIL layout_shapes' $(ABSTRACT_CHECK)/case/moved_pin.txt
	grep -q '^FAIL labels' $(ABSTRACT_CHECK)/case/moved_pin.txt
	$(if $(OWN_POSITIONS),,grep -q '^FAIL release_pins' $(ABSTRACT_CHECK)/case/moved_pin.txt)
	awk '$(ORDER_CASE)' $(VIEWS)/$(DESIGN).pins > $(ABSTRACT_CHECK)/case/moved_pin.pins
	! ( $(call abstract_check,$(VIEWS)/$(DESIGN).lef,$(ABSTRACT_CHECK)/case/moved_order.txt,$(ABSTRACT_CHECK)/case/moved_pin.pins) ) \
	  > /dev/null
	grep -q '^FAIL release_pin_order' $(ABSTRACT_CHECK)/case/moved_order.txt
	awk '!turned && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); turned = 1 } { print }' $(VIEWS)/$(DESIGN).lef \
	  > $(ABSTRACT_CHECK)/case/turned_pin.lef
	! ( $(call abstract_check,$(ABSTRACT_CHECK)/case/turned_pin.lef,$(ABSTRACT_CHECK)/case/turned_pin.txt) ) > /dev/null
	grep -q '^FAIL release_pins' $(ABSTRACT_CHECK)/case/turned_pin.txt
	sed '/^  OBS$$/i\  SPARE 1 ;' $(VIEWS)/$(DESIGN).lef > $(ABSTRACT_CHECK)/case/unparsed.lef
	! ( $(call abstract_check,$(ABSTRACT_CHECK)/case/unparsed.lef,$(ABSTRACT_CHECK)/case/unparsed.txt) ) > /dev/null
	grep -q '^FAIL parse .*unparsed line' $(ABSTRACT_CHECK)/case/unparsed.txt
	! ( $(call abstract_check,$(ABSTRACT_CHECK)/case/missing.lef,$(ABSTRACT_CHECK)/case/missing.txt) ) > /dev/null
	grep -q '^FAIL input' $(ABSTRACT_CHECK)/case/missing.txt
	@echo "abstract check fails on a moved pin in the abstract, $(if $(OWN_POSITIONS),two pins swapped,a moved pin) in the pin" \
	  "order, an input turned to an output, an unparsed line and a missing LEF"
