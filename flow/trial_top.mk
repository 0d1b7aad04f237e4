# trial top from the hand-off views, outside the release's sign-off
.PHONY: trial-top
TRIAL = build/trial_top$(SUFFIX)
TRIAL_CLOCKS_func = clk_ck clk_h clk_q pclk
TRIAL_CLOCKS_shift = scan_clk
TRIAL_CLOCKS_capture = scan_clk
TRIAL_INPUTS = $(VIEW_DB) $(VIEWS)/$(DESIGN).lef \
  $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner))) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(call view_name,$(mode),$(corner)).lib))

# each command goes into the summary's list before it runs: command, log
trial_step = printf '%s\n' '$(strip $(1))' >> $(TRIAL)/commands.txt; \
  $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

trial_netlist = DESIGN=$(DESIGN) BLOCK_LEF=$(VIEWS)/$(DESIGN).lef OUTPUT=$(TRIAL)/trial_top.v \
  $(pnr_command) flow/trial_top/netlist.tcl
trial_layout = DESIGN=$(DESIGN) TRIAL=$(TRIAL) BLOCK_LEF=$(VIEWS)/$(DESIGN).lef NETLIST=$(TRIAL)/trial_top.v \
  OUTPUT_DB=$(TRIAL)/trial_top.odb $(pnr_command) flow/trial_top/layout.tcl

# the clock of each scan port's chain end in func, from the block's database and its func constraints
trial_scan_clocks = INPUT_DB=$(VIEW_DB) SDC=$(VIEWS)/func.sdc OUTPUT=$(TRIAL)/scan_clocks.tsv \
  $(pnr_command) flow/trial_top/scan_clocks.tcl

# the block's mean clock arrival in a mode and corner, at which the top's registers are clocked: mode, corner
trial_arrival = MODE=$(1) CORNER=$(2) INPUT_DB=$(VIEW_DB) SPEF=$(call view_spef,$(2)) SDC_FILES=$(VIEWS)/$(1).sdc \
  CLOCKS="$(TRIAL_CLOCKS_$(1))" SCRATCH=$(TRIAL)/arrival OUTPUT=$(TRIAL)/arrival/$(1)_$(2).tsv \
  $(pnr_command) checks/clock_arrival.tcl

trial_timing = DESIGN=$(DESIGN) MODE=$(1) CORNER=$(2) VIEWS=$(VIEWS) INPUT_DB=$(TRIAL)/trial_top.odb TRIAL=$(TRIAL) \
  ARRIVAL=$(TRIAL)/arrival/$(1)_$(2).tsv $(pnr_command) flow/trial_top/timing.tcl

trial_summary = python3 flow/trial_top/summary.py --trial $(TRIAL) --lef $(VIEWS)/$(DESIGN).lef --database $(VIEW_DB) \
  --modes "$(VIEW_MODES)" --corners "$(VIEW_CORNERS)" > $(TRIAL)/summary.txt.part

# The trial reads the views as they stand and never starts a view or layout rule, so a missing input fails.
trial-top:
	@for file in $(TRIAL_INPUTS); do test -f $$file || { echo "trial top: $$file missing"; exit 1; }; done
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)/arrival $(TRIAL)/timing
	@$(call trial_step,$(trial_netlist),$(TRIAL)/netlist.log)
	@$(call trial_step,$(trial_layout),$(TRIAL)/layout.log)
	@$(call trial_step,$(trial_scan_clocks),$(TRIAL)/scan_clocks.log)
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call trial_step,$(call trial_arrival,$(mode),$(corner)),$(TRIAL)/arrival/$(mode)_$(corner).log); \
	  $(call trial_step,$(call trial_timing,$(mode),$(corner)),$(TRIAL)/timing/$(mode)_$(corner).log);))
	$(trial_summary)
	mv $(TRIAL)/summary.txt.part $(TRIAL)/summary.txt
	cat $(TRIAL)/summary.txt

# layout stream of the trial top, and the kit's DRC deck on it, both outside the release's sign-off
.PHONY: trial-top-gds trial-top-drc trial-top-gds-case trial-top-drc-case
TRIAL_DRC = $(TRIAL)/drc
TRIAL_GDS = $(TRIAL_DRC)/trial_top.gds
TRIAL_CASE = $(TRIAL)/case
DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc

# top wires and grid from the DEF, the block's cell from its own stream: def, gds
# (TRIAL_BLOCK_VIEW = abstract puts an empty cell of the block's outline and pin shapes in its place)
TRIAL_BLOCK_VIEW = layout
trial_gds = klayout -b -r flow/trial_top/gds.py -rd def_file=$(1) -rd block_gds=$(VIEWS)/$(DESIGN).gds \
  -rd block_lef=$(VIEWS)/$(DESIGN).lef -rd block_cell=$(DESIGN) -rd block_view=$(TRIAL_BLOCK_VIEW) -rd gds_file=$(2)

trial-top-gds:
	@for file in $(TRIAL)/trial_top.def $(TRIAL)/trial_top.odb $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef; do \
	  test -f $$file || { echo "trial top gds: $$file missing"; exit 1; }; done
	rm -rf $(TRIAL_DRC)
	mkdir -p $(TRIAL_DRC)
	@printf '%s\n' '$(strip $(call trial_gds,$(TRIAL)/trial_top.def,$(TRIAL_GDS)))' > $(TRIAL_DRC)/commands.txt
	$(call trial_gds,$(TRIAL)/trial_top.def,$(TRIAL_GDS)) > $(TRIAL_DRC)/gds.log 2>&1 \
	  || { tail -20 $(TRIAL_DRC)/gds.log; exit 1; }
	@grep '^trial top gds:' $(TRIAL_DRC)/gds.log
	$(trial_summary)
	mv $(TRIAL)/summary.txt.part $(TRIAL)/summary.txt

# The deck runs in the three sessions that sign-off gives a block (back end, front end, wells), side by side on
# four threads in all. A session that runs past the limit is stopped and fails the target.
TRIAL_DRC_LIMIT = 45m
TRIAL_DRC_FRONT = activ activfiller cont contbar gatpoly gatpolyfiller latchup npnsubstratetie psd pwellblock \
  schottkydiode thickgateox
TRIAL_DRC_FRONT_ONLY = -rd no_beol=true -rd no_offgrid=true -rd no_angle=true -rd no_pin=true -rd no_forbidden=true
TRIAL_DRC_SESSIONS = back front wells

# session, threads, run mode, options
# The report path is given in full, since the deck takes a relative one from the input's folder.
trial_drc = klayout -b -r $(DRC_DECK) -rd input=$(TRIAL_GDS) -rd topcell=trial_top \
  -rd report=$(abspath $(TRIAL_DRC))/$(1).lyrdb -rd threads=$(2) -rd run_mode=$(3) -rd log=/dev/null \
  -rd no_recommended=false -rd no_feol=true $(4)
trial_drc_back = $(call trial_drc,back,2,flat)
trial_drc_front = $(call trial_drc,front,1,flat,$(TRIAL_DRC_FRONT_ONLY) -rd tables="$(strip $(TRIAL_DRC_FRONT))")
trial_drc_wells = $(call trial_drc,wells,1,deep,$(TRIAL_DRC_FRONT_ONLY) -rd tables="nwell nbulay")

trial_drc_markers = python3 flow/trial_top/drc_markers.py --def $(TRIAL)/trial_top.def --lef $(VIEWS)/$(DESIGN).lef \
  --block $(DESIGN) --seconds $(TRIAL_DRC)/seconds \
  $(foreach session,$(TRIAL_DRC_SESSIONS),\
    --session $(session):$(TRIAL_DRC)/$(session).lyrdb:$(TRIAL_DRC)/$(session).log)

# The summary is taken away while the deck runs, so that a failed run leaves none that says the deck was not run.
trial-top-drc: trial-top-gds
	rm -f $(TRIAL)/summary.txt
	@start=$$(date +%s); pids=; \
	$(foreach session,$(TRIAL_DRC_SESSIONS),\
	  printf '%s\n' '$(strip $(trial_drc_$(session)))' >> $(TRIAL_DRC)/commands.txt; \
	  timeout $(TRIAL_DRC_LIMIT) $(trial_drc_$(session)) > $(TRIAL_DRC)/$(session).log 2>&1 & pids="$$pids $$!";) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	echo $$(( $$(date +%s) - start )) > $(TRIAL_DRC)/seconds; \
	[ $$status -eq 0 ] || { tail -n 5 $(foreach session,$(TRIAL_DRC_SESSIONS),$(TRIAL_DRC)/$(session).log); exit 1; }
	@printf '%s\n' '$(strip $(trial_drc_markers))' >> $(TRIAL_DRC)/commands.txt
	$(trial_drc_markers) > $(TRIAL_DRC)/markers.txt.part || { cat $(TRIAL_DRC)/markers.txt.part; exit 1; }
	mv $(TRIAL_DRC)/markers.txt.part $(TRIAL_DRC)/markers.txt
	$(trial_summary)
	mv $(TRIAL)/summary.txt.part $(TRIAL)/summary.txt
	cat $(TRIAL)/summary.txt

# a stream that lost the top's vias, and a marker database cut short, must each fail
trial-top-gds-case:
	test -f $(TRIAL)/trial_top.def
	mkdir -p $(TRIAL_CASE)
	awk -f tests/cases/trial_top_no_vias.awk $(TRIAL)/trial_top.def > $(TRIAL_CASE)/no_vias.def
	! $(call trial_gds,$(TRIAL_CASE)/no_vias.def,$(TRIAL_CASE)/no_vias.gds) -rd check_def=$(TRIAL)/trial_top.def \
	  > $(TRIAL_CASE)/no_vias.log 2>&1
	grep '^error: top vias missing' $(TRIAL_CASE)/no_vias.log
	@echo "the trial top stream fails when the top's vias are lost"

trial-top-drc-case:
	test -f $(TRIAL_DRC)/markers.txt
	mkdir -p $(TRIAL_CASE)
	head -n -2 $(TRIAL_DRC)/back.lyrdb > $(TRIAL_CASE)/back.lyrdb
	! python3 flow/trial_top/drc_markers.py --def $(TRIAL)/trial_top.def --lef $(VIEWS)/$(DESIGN).lef --block $(DESIGN) \
	  --seconds $(TRIAL_DRC)/seconds --session back:$(TRIAL_CASE)/back.lyrdb:$(TRIAL_DRC)/back.log > $(TRIAL_CASE)/drc.txt
	grep '^error: .*back.lyrdb' $(TRIAL_CASE)/drc.txt
	@echo "the trial top marker count fails on a cut report"
