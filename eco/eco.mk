# Release 3.1: the reset value of T_REFI made 682 as a metal-only ECO on the released layout of the build (release
# 2.1's by default, the compact derivative's with VARIANT=compact). Release 3.0's RTL, bench and scripts stay as they
# are; the RTL and bench changes are patches that are applied to a copy in the ECO's build folder.

ECO_CONFIG = $(CONFIG)_refresh
ECO_BUILD = build/$(ECO_CONFIG)
ECO_SOURCE = $(ECO_BUILD)/src
ECO_LOGS = $(ECO_BUILD)/logs
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_SIGNOFF = build/signoff/$(ECO_CONFIG)
ECO_CHECKS = build/checks$(SUFFIX)_refresh
# the released database of each layout, as release 3.0's runs made it
ECO_START_SUMS = eco/release_3.0$(SUFFIX).sha256

.PHONY: eco-source eco-synth eco-layout eco-gds eco-views eco-own-checks eco-signoff eco-signoff-ci eco-slack \
  eco-picture eco-trial-top eco-correlation eco-path-classes eco-extra-drc eco-signoff-175 eco-paths eco-trial-top-drc eco-cases

# The ECO's views and own checks run in a make of their own with BUILD set to the ECO's folder, which must not read
# the rules below, nor the layout stages, since the ECO's layout is not made by them.
ifneq ($(BUILD),$(ECO_BUILD))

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

# synthesis of the patched RTL, which names the registers that the ECO renames and is the equivalence reference
$(ECO_BUILD)/synth.sum: eco/rtl.patch $(RTL) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.sum | $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	rm -rf $(ECO_BUILD)/synth_stages
	RTL_FILES="$(ECO_RTL)" READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH) OUTPUT=$@.part STAGES=$(ECO_BUILD)/synth_stages \
	  REPORTS=$(ECO_REPORTS) $(synth_command) > $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	mv $@.part $@

eco-synth: $(ECO_BUILD)/synth.v

# The start is the released layout as release 3.0's runs made it, byte for byte: a patch is worth nothing on a base
# that was never released.
eco_start_check = cd $(BUILD) && sha256sum -c $(CURDIR)/$(1) > $(CURDIR)/$(2) 2>&1 \
  || { cat $(CURDIR)/$(2); echo "the start is not the released layout"; exit 1; }

$(ECO_BUILD)/start.txt: $(BUILD)/final.odb $(BUILD)/final.def $(ECO_START_SUMS)
	@mkdir -p $(@D)
	$(call eco_start_check,$(ECO_START_SUMS),$@.part)
	mv $@.part $@

# registers whose reset value the patch flips, by the released netlist against the patched synthesis
$(ECO_BUILD)/flips.txt: $(BUILD)/final.v $(ECO_BUILD)/synth.v eco/reset_flips.py
	@mkdir -p $(ECO_LOGS)
	python3 eco/reset_flips.py --released $(BUILD)/final.v --patched $(ECO_BUILD)/synth.v --expect 22 --output $@.part \
	  > $(ECO_LOGS)/reset_flips.log 2>&1 || { cat $(ECO_LOGS)/reset_flips.log; exit 1; }
	mv $@.part $@

# bad inputs: a start sum with one hex digit changed, and the released netlist against its own synthesis, in which no
# register changes its reset value
ECO_CASES = $(ECO_BUILD)/cases
eco-cases: $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/synth.v
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	awk '{ digit = substr($$1, 1, 1); print (digit == "0" ? "1" : "0") substr($$1, 2) "  " $$2 }' $(ECO_START_SUMS) \
	  > $(ECO_CASES)/start.sha256
	! ( $(call eco_start_check,$(ECO_CASES)/start.sha256,$(ECO_CASES)/start.txt) ) > $(ECO_CASES)/start.log 2>&1
	grep -q 'the start is not the released layout' $(ECO_CASES)/start.log
	grep -q 'final.def: FAILED' $(ECO_CASES)/start.log
	! python3 eco/reset_flips.py --released $(BUILD)/final.v --patched $(BUILD)/synth.v --expect 22 \
	  --output $(ECO_CASES)/flips.txt > $(ECO_CASES)/flips.log 2>&1
	grep -q '^reset flips: 0 registers change their reset value, 22 expected' $(ECO_CASES)/flips.log
	@echo "the ECO stops on a start that is not the released layout and on a patch that flips no register"

# one layout session on the ECO's build folder: stage, script, input database, extra variables
eco_session = @mkdir -p $(ECO_LOGS) $(ECO_REPORTS); \
  BUILD=$(ECO_BUILD) REPORTS=$(ECO_REPORTS) STAGE=$(1) INPUT_DB=$(3) OUTPUT_DB=$$@.part $(4) $$(pnr_command) $(2) \
  > $(ECO_LOGS)/$(1).log 2>&1 || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }

define eco_stage
$(ECO_BUILD)/$(1).sum: $(2) $(3) $(COMMON) $(5) FORCE
	$$(call stamp,$(1) $(4))

$(ECO_BUILD)/$(1).odb: $(ECO_BUILD)/$(1).sum
	$(call eco_session,$(1),$(2),$(3),$(4))
	mv $$@.part $$@
endef

$(eval $(call eco_stage,eco,eco/refresh_default.tcl,$(BUILD)/final.odb,ECO_FLIPS=$(ECO_BUILD)/flips.txt,\
  $(ECO_BUILD)/start.txt $(ECO_BUILD)/flips.txt))
$(eval $(call eco_stage,final,flow/final.tcl,$(ECO_BUILD)/eco.odb))

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v: $(ECO_BUILD)/final.odb
	test -s $@

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	$(call gds_stream,$<,$@,$(ECO_LOGS)/gds.log)

eco-layout: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# timing and electrical checks of the ECO's layout before its whole sign-off
eco-slack: $(ECO_BUILD)/final.gds eco-source eco-synth
	signoff run signoff/$(ECO_CONFIG).toml --only slack,electrical --out build/signoff/$(ECO_CONFIG)_slack

# the scan chains are the released layout's, since the ECO leaves every chain as it was
$(ECO_REPORTS)/scan_chains.rpt: $(REPORTS)/scan_chains.rpt
	@mkdir -p $(@D)
	cp $< $@

# Views, own checks and reports run in a make of their own on the ECO's folder, with the patched RTL and the ECO's
# sign-off run
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS) RTL="$(ECO_RTL)" \
  SIGNOFF_PARASITICS=$(ECO_SIGNOFF)/parasitics SIGNOFF_REPORT=$(ECO_SIGNOFF)/report.json TRIAL=build/trial_top$(SUFFIX)_refresh \
  TABLE=doc/signoff_table$(SUFFIX)_refresh.rst TABLE_RUN="$(TABLE_RUN)" TABLE_TITLE="$(ECO_TABLE_TITLE)"
ECO_TABLE_TITLE = Sign-off table of release 3.1 on $(if $(VARIANT),the $(VARIANT) derivative,release 2.1's layout)

eco-views: $(ECO_BUILD)/final.gds $(ECO_SOURCE)/design.json
	$(ECO_MAKE) views SPARE_LIST=eco/spare_list.tcl

eco-own-checks: $(ECO_REPORTS)/scan_chains.rpt
	$(ECO_MAKE) -k own-checks

eco-trial-top:
	$(ECO_MAKE) trial-top

eco-trial-top-drc:
	$(ECO_MAKE) trial-top-drc

eco-correlation:
	$(ECO_MAKE) correlation

eco-path-classes:
	$(ECO_MAKE) path-classes CLASS_STAGE=final CLASS_SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef

# the flipped registers' worst paths and the ECO's nets' worst transition, in every mode at both corners on the ECO's
# sign-off parasitics
eco-paths: $(ECO_BUILD)/final.odb $(ECO_BUILD)/flips.txt eco/eco_paths.tcl
	@rm -f $(ECO_REPORTS)/eco_paths.tsv
	@for mode in func shift capture; do for corner in slow fast; do \
	  name=$$(case $$corner in (fast) echo fast_1p32V_m40C;; (*) echo slow_1p08V_125C;; esac); \
	  BUILD=$(ECO_BUILD) CORNER=$$corner INPUT_DB=$(ECO_BUILD)/final.odb SDC_FILES=constraints/$$mode.sdc \
	    SPEF=$(ECO_SIGNOFF)/parasitics/$$name.spef ECO_FLIPS=$(ECO_BUILD)/flips.txt \
	    ECO_NETS=$(ECO_REPORTS)/eco_refresh_nets.rpt OUTPUT=$(ECO_REPORTS)/eco_paths_$${mode}_$$corner.tsv \
	    $(check_pnr_command) eco/eco_paths.tcl > $(ECO_LOGS)/eco_paths_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_LOGS)/eco_paths_$${mode}_$$corner.log; exit 1; }; \
	  awk -v mode=$$mode -v corner=$$corner 'NR > 1 { print mode "\t" corner "\t" $$0 }' \
	    $(ECO_REPORTS)/eco_paths_$${mode}_$$corner.tsv >> $(ECO_REPORTS)/eco_paths.tsv; \
	done; done
	@column -t -s '	' $(ECO_REPORTS)/eco_paths.tsv

# the ECO's sign-off, after the released layout's own
eco-signoff: eco-views $(ECO_BUILD)/synth.v
	signoff run signoff/$(ECO_CONFIG).toml $(SIGNOFF_FLAGS)
	$(if $(strip $(PROJECT_CHECKS)),$(MAKE) eco-own-checks)

# timing of the ECO's layout at the 175 MHz grade, as make signoff-175 times the released one
eco-signoff-175: $(ECO_BUILD)/final.gds $(ECO_SOURCE)/design.json
	signoff run signoff/$(ECO_CONFIG)_175.toml --only parasitics,corners,slack,clocks,electrical,constrained,exceptions \
	  --out build/signoff/$(ECO_CONFIG)_175

# sources, patched bench and mutants of the patched copy, as CI runs them
eco-signoff-ci: $(ECO_SOURCE)/design.json
	signoff run signoff/$(ECO_CONFIG).toml --only lock,design,bench,mutants -j 4 --out build/signoff/$(ECO_CONFIG)_ci

# the kit's extra DRC rules, which a release of this size leaves out, once on the ECO's layout
eco-extra-drc: $(ECO_BUILD)/final.gds
	signoff run signoff/$(ECO_CONFIG)_drc.toml --only drc --out build/signoff/$(ECO_CONFIG)_drc

# layout picture of the ECO, for the README: make eco-picture PICTURE=doc/layout_refresh.png
eco-picture: PICTURE ?= $(ECO_BUILD)/layout.png
eco-picture: $(ECO_BUILD)/final.def $(ECO_BUILD)/flips.txt eco/picture.tcl flow/floorplan_picture.tcl flow/picture_setup.tcl
	@mkdir -p $(ECO_LOGS) $(dir $(PICTURE))
	rm -f $(PICTURE)
	DEF=$< IMAGE=$(PICTURE) WIDTH=$(PICTURE_WIDTH) ECO_FLIPS=$(ECO_BUILD)/flips.txt ECO_NETS=$(ECO_REPORTS)/eco_refresh_nets.rpt \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -threads $(THREADS) -exit eco/picture.tcl \
	  > $(ECO_LOGS)/picture.log 2>&1 || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }
	test -s $(PICTURE)

endif
