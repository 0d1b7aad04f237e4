CHECKS = build/checks$(SUFFIX)
CHECK_THREADS = 4

include tools/check_tools.mk

.PHONY: check-clock-tree check-clock-tree-case check-reset check-reset-case check-scan check-scan-case \
  check-grid check-grid-case signoff-table check-signoff-table-case own-checks own-check-cases scan-lengths \
  correlation check-correlation-case clock-arrival clock-arrival-case data-transition \
  data-transition-case spare-list-case check-clock-tree-spare-case check-signoff-table-spare-case \
  check-flow-spare-case

KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS = $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(if $(filter 64,$(QUEUE_DEPTH)),$(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v) \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
CELL_MODELS = $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIGNOFF_PARASITICS ?= build/signoff/$(CONFIG)/parasitics

# constraints that every mode reads after its own, such as those of a metal-only ECO
EXTRA_SDC ?=
mode_sdc = $(strip constraints/$(1).sdc $(EXTRA_SDC))
comma = ,
space = $(subst ,, )

# The checks read whatever the flow has left and never start a layout stage. The newest database after the clock
# tree is used, and the placed one when there is none, on which the clock tree check fails.
TREE_DB ?= $(firstword $(wildcard $(addprefix $(BUILD)/,final.odb detail_route.odb global_route.odb cts.odb)) \
  $(BUILD)/detail_place.odb)
FINAL_DB ?= $(TREE_DB)
SCAN_DB ?= $(TREE_DB)
SCAN_CHAINS = $(REPORTS)/scan_chains.rpt
CHECK_CORNERS = slow fast

# a corner's parasitics are sign-off's extraction when the database is the final one, which sign-off reads, and the
# extraction is newer than it, else the checks' own
spef_for = $$(spef=$(SIGNOFF_PARASITICS)/$$(case $(1) in (fast) echo fast_1p32V_m40C;; (*) echo slow_1p08V_125C;; esac).spef; \
  [ "$(2)" = "$(BUILD)/final.odb" ] && test $$spef -nt $(2) 2>/dev/null && echo $$spef)

# one corner in its own session: corner, database, script, log, extra variables
corner_check = test -f $(2) || { echo "FAIL database $(2) missing"; exit 1; }; \
  CORNER=$(1) INPUT_DB=$(2) SPEF=$(call spef_for,$(1),$(2)) SCRATCH=$(CHECKS)/parasitics $(5) \
  $(check_pnr_command) $(3) > $(4) 2>&1

# clock tree: insertion delay and skew, at each corner; database, case, log prefix
clock_tree_check = status=0; for corner in $(CHECK_CORNERS); do \
  $(call corner_check,$$corner,$(1),checks/clock_tree_check.tcl,$(2)_$$corner.log,CASE=$(3) \
    SDC_FILES="$(strip $(SDC_FILES) $(EXTRA_SDC))"); \
  result=$$?; grep -E '^(PASS|FAIL|note|clock tree)' $(2)_$$corner.log; \
  grep -q "^clock tree check ($$corner): 0 failed" $(2)_$$corner.log && [ $$result -eq 0 ] || status=1; \
  done; [ $$status -eq 0 ]

check-clock-tree:
	@mkdir -p $(CHECKS)/clock_tree
	@echo "clock tree check on $(TREE_DB)"
	@$(call clock_tree_check,$(TREE_DB),$(CHECKS)/clock_tree/check)

check-clock-tree-case:
	@mkdir -p $(CHECKS)/clock_tree
	! ( $(call clock_tree_check,$(BUILD)/detail_place.odb,$(CHECKS)/clock_tree/case_placed) ) > /dev/null
	grep -q '^FAIL tree' $(CHECKS)/clock_tree/case_placed_slow.log
	! ( $(call clock_tree_check,$(TREE_DB),$(CHECKS)/clock_tree/case_late_branch,tests/cases/clock_tree_late_branch.tcl) ) \
	  > /dev/null
	grep -q '^FAIL insertion_clk_q' $(CHECKS)/clock_tree/case_late_branch_slow.log
	grep -q '^FAIL skew_clk_q' $(CHECKS)/clock_tree/case_late_branch_slow.log
	@echo "clock tree check fails on the placed database and on a late branch"

check-clock-tree-spare-case:
	@mkdir -p $(CHECKS)/clock_tree
	! ( $(call clock_tree_check,$(FINAL_DB),$(CHECKS)/clock_tree/case_spare,tests/cases/clock_tree_spare_root.tcl) ) \
	  > /dev/null
	grep -q '^FAIL skew_clk_q .* earliest spare_g07_sdfrbpq_1_0/CLK' $(CHECKS)/clock_tree/case_spare_slow.log
	grep -q '^clock tree check (slow): .* 1 counted' $(CHECKS)/clock_tree/case_spare_slow.log
	@echo "clock tree check fails on a spare flip-flop clocked from the clk_q root"

# clock arrival at the registers on port paths and at all registers of each clock, a session per mode and corner
ARRIVAL = $(CHECKS)/clock_arrival
ARRIVAL_CLOCKS_func = clk_ck clk_h clk_q pclk
ARRIVAL_CLOCKS_shift = scan_clk
ARRIVAL_CLOCKS_capture = scan_clk
ARRIVAL_MODES = func shift capture

# mode, corner, clocks, database, log and table prefix
arrival_session = rm -f $(5)_$(1)_$(2).tsv; \
  $(call corner_check,$(2),$(4),checks/clock_arrival.tcl,$(5)_$(1)_$(2).log,MODE=$(1) \
  SDC_FILES="$(call mode_sdc,$(1))" CLOCKS="$(3)" OUTPUT=$(5)_$(1)_$(2).tsv); \
  result=$$?; grep -E '^(PASS|FAIL|clock arrival)' $(5)_$(1)_$(2).log; \
  grep -q "^clock arrival ($(1) $(2)): 0 failed" $(5)_$(1)_$(2).log && [ $$result -eq 0 ]

clock-arrival:
	@mkdir -p $(ARRIVAL)
	@echo "clock arrival on $(FINAL_DB)"
	@status=0; for corner in $(CHECK_CORNERS); do \
	  rm -f $(ARRIVAL)/arrival_$$corner.tsv; \
	  $(foreach mode,$(ARRIVAL_MODES),\
	    ( $(call arrival_session,$(mode),$$corner,$(ARRIVAL_CLOCKS_$(mode)),$(FINAL_DB),$(ARRIVAL)/session) ) || status=1;) \
	  [ $$status -eq 0 ] && awk 'FNR > 1 || NR == 1' \
	    $(foreach mode,$(ARRIVAL_MODES),$(ARRIVAL)/session_$(mode)_$$corner.tsv) > $(ARRIVAL)/arrival_$$corner.tsv; \
	done; [ $$status -eq 0 ] || exit 1; \
	echo "arrival in ns, mean, minimum and maximum over the registers on port paths and over all registers"; \
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(CHECK_CORNERS),$(ARRIVAL)/arrival_$(corner).tsv) | column -t -s "$$(printf '\t')"

clock-arrival-case:
	@mkdir -p $(ARRIVAL)/case
	! ( $(call arrival_session,func,slow,clk_ck clk_x,$(FINAL_DB),$(ARRIVAL)/case/unknown) ) > /dev/null
	grep -q '^FAIL clk_x .*no such clock' $(ARRIVAL)/case/unknown_func_slow.log
	! ( $(call arrival_session,func,slow,clk_ck,$(BUILD)/detail_place.odb,$(ARRIVAL)/case/placed) ) > /dev/null
	grep -q '^FAIL parasitics' $(ARRIVAL)/case/placed_func_slow.log
	@echo "clock arrival fails on an unknown clock and on the placed database"

# worst data transition of each mode and corner on the final layout, a figure for the records
TRANSITION = $(CHECKS)/data_transition

data-transition:
	@mkdir -p $(TRANSITION)
	@echo "data transition on $(FINAL_DB)"
	@status=0; for corner in $(CHECK_CORNERS); do for mode in $(ARRIVAL_MODES); do \
	  rm -f $(TRANSITION)/$${mode}_$$corner.tsv; \
	  ( $(call corner_check,$$corner,$(FINAL_DB),checks/data_transition.tcl,$(TRANSITION)/$${mode}_$$corner.log, \
	    MODE=$$mode SDC_FILES="$(call mode_sdc,$$mode)" OUTPUT=$(TRANSITION)/$${mode}_$$corner.tsv) ) || status=1; \
	  grep -E '^(FAIL|data transition \()' $(TRANSITION)/$${mode}_$$corner.log; \
	  test -s $(TRANSITION)/$${mode}_$$corner.tsv || status=1; \
	done; done; [ $$status -eq 0 ] || exit 1; \
	awk 'FNR > 1 || NR == 1' $(TRANSITION)/*.tsv | column -t -s "$$(printf '\t')"

data-transition-case:
	@mkdir -p $(TRANSITION)/case
	! ( $(call corner_check,slow,$(BUILD)/detail_place.odb,checks/data_transition.tcl,$(TRANSITION)/case/placed.log, \
	  MODE=func SDC_FILES=constraints/func.sdc OUTPUT=$(TRANSITION)/case/placed.tsv) ) > /dev/null
	grep -q '^FAIL parasitics' $(TRANSITION)/case/placed.log
	@echo "data transition fails on the placed database"

# the spare-cell list of the views must fail on a database without spares
spare-list-case:
	@mkdir -p $(CHECKS)/spares
	! INPUT_DB=$(BUILD)/scan_stitch.odb OUTPUT=$(CHECKS)/spares/none.txt $(check_pnr_command) flow/spare_list.tcl \
	  > $(CHECKS)/spares/none.log 2>&1
	grep -q 'no spare cells' $(CHECKS)/spares/none.log
	@echo "the spare list fails on a database without spares"

# four-state reset check of the RTL
reset_check = $(call sim_run,reset_check_tb,$(1) checks/reset_check_tb.sv,$(CELL_MODELS) $(SRAM_MODELS))

check-reset:
	@mkdir -p $(CHECKS)/reset
	@$(call reset_check,$(RTL)) > $(CHECKS)/reset/reset_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|reset check)' $(CHECKS)/reset/reset_check.log; \
	  grep -q '^reset check: 0 of 28 ' $(CHECKS)/reset/reset_check.log && [ $$status -eq 0 ]

check-reset-case:
	@rm -rf $(CHECKS)/reset/case
	@mkdir -p $(CHECKS)/reset/case/rtl
	cp rtl/dmc_scheduler.sv $(CHECKS)/reset/case/rtl/
	patch -s -p1 -d $(CHECKS)/reset/case < tests/cases/reset_check_no_cke_reset.patch
	! $(call reset_check,$(subst rtl/dmc_scheduler.sv,$(CHECKS)/reset/case/rtl/dmc_scheduler.sv,$(RTL))) \
	  > $(CHECKS)/reset/case_no_cke_reset.log 2>&1
	grep -q '^FAIL dfi_cke ' $(CHECKS)/reset/case_no_cke_reset.log
	@echo "reset check fails on dfi_cke without its reset"

# scan shift through every chain of the layout's netlist, with cells from the slow Liberty and the kit's SRAM model
$(CHECKS)/scan/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	  write_verilog -noattr $@.part" > $(CHECKS)/scan/cells.log 2>&1 || { tail $(CHECKS)/scan/cells.log; exit 1; }
	mv $@.part $@

scan_check = $(call sim_run,scan_check_tb,checks/scan_check_tb.sv $(1) $$(cat $(CHECKS)/scan/lengths.args), \
  $(CHECKS)/scan/cells.v checks/scan_check_cells.v $(SRAM_MODELS))

scan-lengths:
	@mkdir -p $(CHECKS)/scan
	@test -f $(SCAN_CHAINS) || { echo "FAIL scan chain report $(SCAN_CHAINS) missing"; exit 1; }
	@awk 'NR > 1 && NF >= 3 { printf "+length_%d=%d\n", $$1, $$3 }' $(SCAN_CHAINS) > $(CHECKS)/scan/lengths.args
	@test $$(wc -l < $(CHECKS)/scan/lengths.args) -eq 16 || { echo "FAIL $(SCAN_CHAINS) lists no 16 chains"; exit 1; }

# the final netlist once the flow has written it, else one written from the newest database
SCAN_NETLIST ?= $(wildcard $(BUILD)/final.v)

check-scan: $(CHECKS)/scan/cells.v scan-lengths
ifeq ($(SCAN_NETLIST),)
	@test -f $(SCAN_DB) || { echo "FAIL database $(SCAN_DB) missing"; exit 1; }
	INPUT_DB=$(SCAN_DB) OUTPUT=$(CHECKS)/scan/netlist.v $(check_pnr_command) checks/scan_netlist.tcl \
	  > $(CHECKS)/scan/netlist.log 2>&1 || { tail $(CHECKS)/scan/netlist.log; exit 1; }
	@echo "scan check on the netlist of $(SCAN_DB)"
	@$(call scan_check,$(CHECKS)/scan/netlist.v) > $(CHECKS)/scan/scan_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|scan check)' $(CHECKS)/scan/scan_check.log; \
	  grep -q '^scan check: 0 of 16 ' $(CHECKS)/scan/scan_check.log && [ $$status -eq 0 ]
else
	@echo "scan check on $(SCAN_NETLIST)"
	@$(call scan_check,$(SCAN_NETLIST)) > $(CHECKS)/scan/scan_check.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|scan check)' $(CHECKS)/scan/scan_check.log; \
	  grep -q '^scan check: 0 of 16 ' $(CHECKS)/scan/scan_check.log && [ $$status -eq 0 ]
endif

check-scan-case: $(CHECKS)/scan/cells.v scan-lengths
	CASE=tests/cases/scan_check_swap.tcl INPUT_DB=$(SCAN_DB) OUTPUT=$(CHECKS)/scan/case_swap.v \
	  $(check_pnr_command) checks/scan_netlist.tcl > $(CHECKS)/scan/case_swap_netlist.log 2>&1 \
	  || { tail $(CHECKS)/scan/case_swap_netlist.log; exit 1; }
	! $(call scan_check,$(CHECKS)/scan/case_swap.v) > $(CHECKS)/scan/case_swap.log 2>&1
	grep -q '^FAIL chain 5 ' $(CHECKS)/scan/case_swap.log
	@echo "scan check fails on chain 5 with two scan connections swapped"

# sign-off table: slack between the related clocks at both corners, and every exception with its reason
TABLE = doc/signoff_table$(SUFFIX).rst
TABLE_RUN ?= the working tree
TABLE_TITLE = Sign-off table$(if $(VARIANT),$(space)of the $(VARIANT) derivative)
TABLE_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- . \
  2>/dev/null || echo ' with uncommitted changes')
MODE_SDC = $(foreach sdc,$(sort $(wildcard constraints/*.sdc)),\
  $(basename $(notdir $(sdc)))=$(subst $(space),$(comma),$(strip $(sdc) $(EXTRA_SDC))))

# database, table, scratch folder, extra constraints, extra mode arguments, case script
signoff_table = mkdir -p $(CHECKS)/$(3) && \
  { $(call corner_check,slow,$(1),checks/signoff_table.tcl,$(CHECKS)/$(3)/slow.log,OUTPUT=$(CHECKS)/$(3)/slow.tsv \
    SDC_FILES="$(strip $(SDC_FILES) $(EXTRA_SDC) $(4))" CASE=$(strip $(6))) \
    || { tail $(CHECKS)/$(3)/slow.log; exit 1; }; } && \
  { $(call corner_check,fast,$(1),checks/signoff_table.tcl,$(CHECKS)/$(3)/fast.log,OUTPUT=$(CHECKS)/$(3)/fast.tsv \
    SDC_FILES="$(strip $(SDC_FILES) $(EXTRA_SDC) $(4))" CASE=$(strip $(6))) \
    || { tail $(CHECKS)/$(3)/fast.log; exit 1; }; } && \
  python3 checks/signoff_table.py --database $(1) --slow $(CHECKS)/$(3)/slow.tsv --fast $(CHECKS)/$(3)/fast.tsv \
    $(addprefix --mode ,$(MODE_SDC) $(5)) --output $(2) --commit "$(TABLE_COMMIT)" --run "$(TABLE_RUN)" \
    --title "$(TABLE_TITLE)"

signoff-table:
	@echo "sign-off table from $(FINAL_DB)"
	@$(call signoff_table,$(FINAL_DB),$(TABLE),table)

check-signoff-table-case:
	@mkdir -p $(CHECKS)/table_case
	! ( $(call signoff_table,$(FINAL_DB),$(CHECKS)/table_case/signoff_table.rst,table_case, \
	  tests/cases/signoff_table_bad.sdc,case=tests/cases/signoff_table_bad.sdc) ) > $(CHECKS)/table_case/run.log 2>&1
	grep -q '^FAIL negative setup slack .* from clk_h to clk_ck at slow' $(CHECKS)/table_case/run.log
	grep -q '^FAIL negative setup slack .* on the port path from clk_q to clk_ck at slow' $(CHECKS)/table_case/run.log
	grep -q "^FAIL case: no written reason for 'set_max_delay" $(CHECKS)/table_case/run.log
	@echo "sign-off table fails on a negative slack of a register path and of a port path, and on an exception" \
	  "without a reason"

check-signoff-table-spare-case:
	@mkdir -p $(CHECKS)/table_spare_case
	! ( $(call signoff_table,$(FINAL_DB),$(CHECKS)/table_spare_case/signoff_table.rst,table_spare_case,,, \
	  tests/cases/signoff_table_spare_path.tcl) ) > $(CHECKS)/table_spare_case/run.log 2>&1
	grep -q '^FAIL negative setup slack .* register path from clk_q to clk_h at slow: .* to spare_g07_sdfrbpq_1_0/D$$' \
	  $(CHECKS)/table_spare_case/run.log
	@echo "sign-off table fails on a negative slack into a spare flip-flop in use"

# the flow check on the final database, with one spare flip-flop clocked from a data net
check-flow-spare-case:
	@mkdir -p $(CHECKS)/flow
	@test -f $(FINAL_DB) || { echo "FAIL database $(FINAL_DB) missing"; exit 1; }
	! CASE=tests/cases/flow_check_spare_clock.tcl SDC_FILES="$(strip $(SDC_FILES) $(EXTRA_SDC))" INPUT_DB=$(FINAL_DB) \
	  $(check_pnr_command) checks/flow_check.tcl > $(CHECKS)/flow/case_spare_clock.log 2>&1
	grep -q '^FAIL constrained .*spare_g07_sdfrbpq_1_0/CLK' $(CHECKS)/flow/case_spare_clock.log
	@echo "flow check fails on a spare flip-flop clocked from a data net"

# the flow's own extraction and timing of the final database, one mode and corner a session, against sign-off's
# report of the same database
SIGNOFF_REPORT ?= build/signoff/$(CONFIG)/report.json
CORRELATION = $(CHECKS)/correlation
correlation_run = $(call corner_check,$$corner,$(FINAL_DB),checks/correlation.tcl,$(CORRELATION)/$(1)_$${mode}_$${corner}.log,\
  SPEF= SDC_FILES="$(call mode_sdc,$$mode)" OUTPUT=$(CORRELATION)/$(1)/$${mode}_$${corner}.tsv $(2))

correlation:
	@test -f $(SIGNOFF_REPORT) || { echo "FAIL sign-off report $(SIGNOFF_REPORT) missing"; exit 1; }
	@mkdir -p $(CORRELATION)/flow
	@echo "flow against sign-off on $(FINAL_DB)"
	@for mode in func shift; do for corner in slow fast; do \
	  $(call correlation_run,flow) || { echo "FAIL $$mode $$corner timing"; exit 1; }; \
	done; done
	@python3 checks/correlation.py --report $(SIGNOFF_REPORT) --flow $(CORRELATION)/flow \
	  --output $(CORRELATION)/correlation.txt

check-correlation-case:
	@test -f $(CORRELATION)/flow/func_fast.tsv || { echo "FAIL run make correlation first"; exit 1; }
	@mkdir -p $(CORRELATION)/case
	cp $(CORRELATION)/flow/*.tsv $(CORRELATION)/case/
	mode=func; corner=slow; $(call correlation_run,case,SETTINGS_CASE=tests/cases/correlation_nominal.tcl)
	! python3 checks/correlation.py --report $(SIGNOFF_REPORT) --flow $(CORRELATION)/case \
	  --output $(CORRELATION)/case.txt > $(CORRELATION)/case.log
	grep -q '^FAIL func slow setup' $(CORRELATION)/case.txt
	@echo "correlation fails on nominal parasitics at the slow corner"

# supply stripes on the layers of the grid plan
check-grid:
	@mkdir -p $(CHECKS)/grid
	@test -f $(FINAL_DB) || { echo "FAIL database $(FINAL_DB) missing"; exit 1; }
	@INPUT_DB=$(FINAL_DB) $(check_pnr_command) checks/grid_check.tcl > $(CHECKS)/grid/grid_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|grid check)' $(CHECKS)/grid/grid_check.log; \
	  grep -q '^grid check: 0 failed' $(CHECKS)/grid/grid_check.log && [ $$status -eq 0 ]

check-grid-case:
	@mkdir -p $(CHECKS)/grid
	! CASE=tests/cases/grid_check_bad.tcl INPUT_DB=$(FINAL_DB) $(check_pnr_command) checks/grid_check.tcl \
	  > $(CHECKS)/grid/case_metal3.log 2>&1
	grep -q '^FAIL grid_VDD .* Metal3 vertical' $(CHECKS)/grid/case_metal3.log
	@echo "grid check fails on a VDD stripe on Metal3"

# every check runs, and the target fails when any of them failed
own-checks:
	@status=0; for target in check-clock-tree check-reset check-scan check-grid check-liberty check-abstract clock-arrival \
	  data-transition signoff-table; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || { echo "FAIL $$target"; status=1; }; \
	done; exit $$status

own-check-cases: check-clock-tree-case check-reset-case check-scan-case check-grid-case check-signoff-table-case \
  check-liberty-case check-abstract-case clock-arrival-case data-transition-case spare-list-case \
  check-clock-tree-spare-case check-signoff-table-spare-case check-flow-spare-case
	@echo "every check of the project's own fails on its bad input"
