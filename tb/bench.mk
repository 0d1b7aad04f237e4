# bench runs at the other read buffer depths; the sign-off draw runs design.json's bench at depth 8

.PHONY: bench-depths bench-depths-case bench-200 bench-175 bench-200-case-init bench-200-case-reset bench-200-case-rules \
  bench-200-case-clock

BENCH_OUT = build/bench
BENCH_DEPTHS = 4 12
# a run is named after its plusargs: test, then _seedN for +seed=N
BENCH_DEPTH_RUNS = workload random_seed1 ordering limits reset_seed1 spacing
# runs side by side, each on one simulation thread
BENCH_JOBS = 4
BENCH_THREADS = 1

# the bench's top and sources as the sign-off reads them, and the first clock's period, which sign-off adds last
bench_design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
BENCH_TOP = $(call bench_design,d["bench"]["top"])
BENCH_RTL_FILES = $(call bench_design," ".join(d["files"]))
BENCH_TB_FILES = $(call bench_design," ".join(d["bench"]["files"]))
BENCH_SOURCES = $(BENCH_RTL_FILES) $(BENCH_TB_FILES)
BENCH_PERIOD = $(call bench_design,d["clocks"][0]["period_ns"])

bench_plusargs = +test=$(firstword $(subst _seed, ,$(1))) $(addprefix +seed=,$(word 2,$(subst _seed, ,$(1))))

# one run into its log, with the simulator's exit status beside it: log, sources, macros, parameters, plusargs
bench_log_run = mkdir -p $(dir $(1)) && \
  { $(call bench_run,$(BENCH_TOP),$(2),$(CELL_MODELS) $(SRAM_MODELS),$(3),$(4),$(5)) > $(1) 2>&1; \
    echo $$? > $(1:.log=.exit); }

# the same at sign-off's period: log, macros, parameters, plusargs
bench_depth_run = $(call bench_log_run,$(1),$(BENCH_SOURCES),$(2),$(3),$(4) +period_ns=$(BENCH_PERIOD))

# one line per log; a run passes when the simulator exits 0 and the log has the bench's own BENCH PASS line and no
# BENCH FAIL. Fails when any run failed: logs, name of the summary
bench_verdicts = passed=0; failed=0; for log in $(1); do \
  run=$$(basename $$log .log); depth=$$(basename $$(dirname $$log)); status=$$(cat $${log%.log}.exit 2>/dev/null); \
  if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
  then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
  detail=$$(sed -n 's/^test [a-z_]*: \([0-9]*\) cycles,.* \([0-9]*\) bursts$$/\1 cycles, \2 bursts/p' $$log); \
  detail=$$detail$$(sed -n 's/^FIGURE bursts_per_kcycle /, bursts_per_kcycle /p' $$log); \
  [ $$verdict = PASS ] || detail="$$detail (exit $$status) $$(grep -m 1 'BENCH FAIL\|error' $$log || tail -1 $$log)"; \
  echo "$$verdict $$depth $$run: $$detail"; \
  done; echo "$(2): $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

BENCH_DEPTH_LOGS = $(foreach depth,$(BENCH_DEPTHS),\
  $(foreach run,$(BENCH_DEPTH_RUNS),$(BENCH_OUT)/depth_$(depth)/$(run).log))

define bench_depth_log
$(BENCH_OUT)/depth_$(1)/$(2).log: FORCE
	@echo "bench depth $(1): $(call bench_plusargs,$(2))"
	@$$(call bench_depth_run,$$@,BENCH_READ_BUFFER_DEPTH=$(1),,$(call bench_plusargs,$(2)))
endef
$(foreach depth,$(BENCH_DEPTHS),$(foreach run,$(BENCH_DEPTH_RUNS),$(eval $(call bench_depth_log,$(depth),$(run)))))

bench-depths:
	@rm -rf $(foreach depth,$(BENCH_DEPTHS),$(BENCH_OUT)/depth_$(depth))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_JOBS) $(BENCH_DEPTH_LOGS)
	@( $(call bench_verdicts,$(BENCH_DEPTH_LOGS),bench-depths) ) > $(BENCH_OUT)/depths.txt; status=$$?; \
	  cat $(BENCH_OUT)/depths.txt; \
	  exit $$status

# bad input: the block built at depth 4 while the bench expects 12, in the limits run, which fills a read buffer;
# +keep_going runs it to the end, so that the bench's check of the full buffer is reached after STATUS's
BENCH_CASE_LOG = $(BENCH_OUT)/depth_case/limits_4_as_12.log
bench-depths-case:
	@rm -rf $(BENCH_OUT)/depth_case
	@$(call bench_depth_run,$(BENCH_CASE_LOG),BENCH_READ_BUFFER_DEPTH=4,READ_BUFFER_DEPTH=12,+test=limits +keep_going)
	@! ( $(call bench_verdicts,$(BENCH_CASE_LOG),bench-depths-case) ) > $(BENCH_OUT)/depth_case/verdict.txt
	@grep '^FAIL ' $(BENCH_OUT)/depth_case/verdict.txt
	grep -q '^BENCH FAIL .*STATUS gives read buffer depth 4, the bench expects 12' $(BENCH_CASE_LOG)
	grep -q '^BENCH FAIL .*core 1 reserved only 4 read buffer entries with rd_ready low, depth 12' $(BENCH_CASE_LOG)
	@echo "the bench fails on a block built at depth 4 while it expects 12"

# every run of design.json at the clk_ck period of each speed grade, four side by side on one thread each. The runs
# are named as above, and a target stops when a name does not give back its entry's plusargs.
BENCH_GRADES = 200 175
BENCH_200_PERIOD = 5.0
BENCH_175_PERIOD = 5.714
BENCH_GRADE_RUNS = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(p.replace("+test=", "").replace(" +seed=", "_seed") for p in d["bench"]["plusargs"]))')
bench_grade_out = $(BENCH_OUT)/period_$(BENCH_$(1)_PERIOD)
bench_grade_logs = $(foreach run,$(BENCH_GRADE_RUNS),$(call bench_grade_out,$(1))/$(run).log)

define bench_grade_log
$(call bench_grade_out,$(1))/$(2).log: FORCE
	@echo "bench at $(BENCH_$(1)_PERIOD) ns: $(call bench_plusargs,$(2))"
	@$$(call bench_log_run,$$@,$(BENCH_SOURCES),,,$(call bench_plusargs,$(2)) +period_ns=$(BENCH_$(1)_PERIOD))
endef
$(foreach grade,$(BENCH_GRADES),$(foreach run,$(BENCH_GRADE_RUNS),$(eval $(call bench_grade_log,$(grade),$(run)))))

define bench_grade
bench-$(1):
	@rm -rf $(call bench_grade_out,$(1)) && mkdir -p $(call bench_grade_out,$(1))
	@{ $(foreach run,$(BENCH_GRADE_RUNS),echo '$(strip $(call bench_plusargs,$(run)))';) } \
	  > $(call bench_grade_out,$(1))/plusargs.txt
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  | cmp -s - $(call bench_grade_out,$(1))/plusargs.txt \
	  || { echo "bench-$(1): the run names do not give design.json's plusargs"; exit 1; }
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) -j $$(BENCH_JOBS) $(call bench_grade_logs,$(1))
	@( $$(call bench_verdicts,$(call bench_grade_logs,$(1)),bench-$(1)) ) > $(call bench_grade_out,$(1))/verdicts.txt; \
	  status=$$$$?; cat $(call bench_grade_out,$(1))/verdicts.txt; exit $$$$status
endef
$(foreach grade,$(BENCH_GRADES),$(eval $(call bench_grade,$(grade))))

# bad inputs at 5.0 ns. A case copies the RTL into its folder and replaces text in one file, and stops unless
# exactly the given number of lines changed: folder, file, sed expressions, lines
bench_rtl_copy = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(BENCH_RTL_FILES) $(1)/rtl/
bench_rtl_patch = sed $(3) rtl/$(2) > $(1)/rtl/$(2) && test "$$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^>')" = $(4) \
  || { echo "$(1): rtl/$(2) no longer has the text to replace"; exit 1; }
bench_case_sources = $(addprefix $(1)/,$(BENCH_RTL_FILES)) $(BENCH_TB_FILES)

# release 1.2's initialisation waits, counted for 5.714 ns
BENCH_CASE_INIT = $(BENCH_OUT)/case_init
BENCH_INIT_12 = -e "s/POWER_UP_CYCLES = 16'd40001;/POWER_UP_CYCLES = 16'd35002;/" \
  -e "s/CKE_CYCLES = 16'd81;/CKE_CYCLES = 16'd71;/"
bench-200-case-init:
	@$(call bench_rtl_copy,$(BENCH_CASE_INIT))
	@$(call bench_rtl_patch,$(BENCH_CASE_INIT),dmc_init.sv,$(BENCH_INIT_12),2)
	@$(call bench_log_run,$(BENCH_CASE_INIT)/workload.log,$(call bench_case_sources,$(BENCH_CASE_INIT)),,,\
	  +test=workload +period_ns=$(BENCH_200_PERIOD))
	@! ( $(call bench_verdicts,$(BENCH_CASE_INIT)/workload.log,bench-200-case-init) ) \
	  > $(BENCH_CASE_INIT)/verdict.txt
	@grep '^FAIL ' $(BENCH_CASE_INIT)/verdict.txt
	grep -q '^BENCH FAIL .*CKE rises after 35[0-9]* cycles of running clock with CKE low (175\.[0-9] us), needs 200 us' \
	  $(BENCH_CASE_INIT)/workload.log
	grep -q '^BENCH FAIL .*PRECHARGE ALL 72 cycles after CKE rises, needs 400 ns' $(BENCH_CASE_INIT)/workload.log
	@echo "the bench fails on release 1.2's initialisation waits at 5.0 ns"

# release 1.2's reset values, which the register file and the clk_ck copy share, committed by presetn alone in
# apb_reset with traffic queued, then run with ENABLE committed alone; +keep_going runs on past the readback of the
# reset values
BENCH_CASE_RESET = $(BENCH_OUT)/case_reset
BENCH_RESET_12 = -e "s/t_ras: *5'd9,/t_ras:       5'd8,/" -e "s/t_rc: *6'd12,/t_rc:        6'd11,/" \
  -e "s/t_faw: *6'd10,/t_faw:       6'd9,/" -e "s/t_rfc: *8'd40,/t_rfc:       8'd35,/"
BENCH_RESET_12_ILLEGAL = register reset values break the device's rules at 5.000 ns: T_RAS 8 below 9 (tRAS 45 ns), \
  T_RC 11 below 12 (tRC 57.5 ns), T_FAW 9 below 10 (tFAW 50 ns), T_RFC 35 below 40 (tRFC 197.5 ns)
bench-200-case-reset:
	@$(call bench_rtl_copy,$(BENCH_CASE_RESET))
	@$(call bench_rtl_patch,$(BENCH_CASE_RESET),dmc_pkg.sv,$(BENCH_RESET_12),4)
	@$(call bench_log_run,$(BENCH_CASE_RESET)/apb_reset.log,$(call bench_case_sources,$(BENCH_CASE_RESET)),,,\
	  +test=apb_reset +keep_going +period_ns=$(BENCH_200_PERIOD))
	@! ( $(call bench_verdicts,$(BENCH_CASE_RESET)/apb_reset.log,bench-200-case-reset) ) \
	  > $(BENCH_CASE_RESET)/verdict.txt
	@grep '^FAIL ' $(BENCH_CASE_RESET)/verdict.txt
	grep -q "^BENCH FAIL .*$(BENCH_RESET_12_ILLEGAL)" $(BENCH_CASE_RESET)/apb_reset.log
	grep -q '^BENCH FAIL .*ACTIVATE 3[5-9] cycles of 5.000 ns after REFRESH, the device needs 40 for tRFC 197.5 ns' \
	  $(BENCH_CASE_RESET)/apb_reset.log
	for figure in 'needs 9 for tRAS 45 ns' 'needs 12 for tRC 57.5 ns' 'needs 10 for tFAW 50 ns'; do \
	  grep -q "^BENCH FAIL .*ddr2 .*the device $$figure" $(BENCH_CASE_RESET)/apb_reset.log \
	    || { echo "no failure that the device $$figure"; exit 1; }; done
	@echo "the bench fails on release 1.2's reset values committed by presetn at 5.0 ns"

# the device's own figures where the configured values pass: release 1.2's reset values programmed at 5.0 ns; the
# 5.0 ns values of the other spacings at 3.0 ns; and T_REFI 1560 at 10 ns, which falls one refresh behind in every
# two intervals of 7.8 us. The reset values are illegal at 3.0 and 10 ns, so those runs keep going.
BENCH_CASE_RULES = $(BENCH_OUT)/case_rules
bench-200-case-rules:
	@rm -rf $(BENCH_CASE_RULES)
	@$(call bench_log_run,$(BENCH_CASE_RULES)/rotation.log,$(BENCH_SOURCES),,,\
	  +test=rotation +t_ras=8 +t_rc=11 +t_faw=9 +t_rfc=35 +keep_going +period_ns=$(BENCH_200_PERIOD))
	@$(call bench_log_run,$(BENCH_CASE_RULES)/rotation_3.0.log,$(BENCH_SOURCES),,,\
	  +test=rotation +t_rcd=3 +t_rp=3 +t_rrd=2 +t_wr=3 +t_wtr=2 +t_rtp=2 +keep_going +period_ns=3.0)
	@$(call bench_log_run,$(BENCH_CASE_RULES)/workload.log,$(BENCH_SOURCES),,,\
	  +test=workload +t_refi=1560 +keep_going +period_ns=10.0)
	@for log in rotation rotation_3.0 workload; do \
	  ! ( $(call bench_verdicts,$(BENCH_CASE_RULES)/$$log.log,bench-200-case-rules) ) || exit 1; \
	  done > $(BENCH_CASE_RULES)/verdict.txt
	@grep '^FAIL ' $(BENCH_CASE_RULES)/verdict.txt
	for figure in 'needs 9 for tRAS 45 ns' 'needs 12 for tRC 57.5 ns' 'needs 10 for tFAW 50 ns' \
	  'needs 40 for tRFC 197.5 ns'; do \
	  grep -q "^BENCH FAIL .*ddr2 .*the device $$figure" $(BENCH_CASE_RULES)/rotation.log \
	    || { echo "no failure that the device $$figure"; exit 1; }; done
	! grep -E '^BENCH FAIL .*ddr2 cycle [0-9]+: .*cycles, needs [0-9]+$$' $(BENCH_CASE_RULES)/rotation.log
	for figure in 'needs 5 for tRCD 12.5 ns' 'needs 5 for tRP 12.5 ns' 'needs 6 for tRPA, tRP 12.5 ns and one cycle' \
	  'needs 4 for tRRD 10 ns' 'needs 11 for WL + BL/2 and tWR 15 ns' 'needs 9 for WL + BL/2 and tWTR 7.5 ns' \
	  'needs 5 for BL/2 and tRTP 7.5 ns'; do \
	  grep -q "^BENCH FAIL .*ddr2 .*the device $$figure" $(BENCH_CASE_RULES)/rotation_3.0.log \
	    || { echo "no failure that the device $$figure at 3.0 ns"; exit 1; }; done
	! grep -E '^BENCH FAIL .*ddr2 cycle [0-9]+: .*cycles, needs [0-9]+$$' $(BENCH_CASE_RULES)/rotation_3.0.log
	grep -q '^BENCH FAIL .*ddr2 .*refresh postponed past 8 intervals of 7.8 us at 10.000 ns' \
	  $(BENCH_CASE_RULES)/workload.log
	! grep -q 'refresh postponed past 8 intervals of [0-9]* cycles' $(BENCH_CASE_RULES)/workload.log
	@echo "the device's rules fail where the configured values pass"

# the bench without its timescale, so that the simulator's own time precision rounds the half periods of the clocks
BENCH_CASE_CLOCK = $(BENCH_OUT)/case_clock
bench-200-case-clock:
	@rm -rf $(BENCH_CASE_CLOCK) && mkdir -p $(BENCH_CASE_CLOCK)/tb
	@for file in $(BENCH_TB_FILES); do sed '/^`timescale/d' $$file > $(BENCH_CASE_CLOCK)/$$file; \
	  if cmp -s $$file $(BENCH_CASE_CLOCK)/$$file; then echo "$$file has no timescale to remove"; exit 1; fi; done
	@$(call bench_log_run,$(BENCH_CASE_CLOCK)/workload.log,\
	  $(BENCH_RTL_FILES) $(addprefix $(BENCH_CASE_CLOCK)/,$(BENCH_TB_FILES)),,,\
	  +test=workload +period_ns=$(BENCH_200_PERIOD))
	@! ( $(call bench_verdicts,$(BENCH_CASE_CLOCK)/workload.log,bench-200-case-clock) ) \
	  > $(BENCH_CASE_CLOCK)/verdict.txt
	@grep '^FAIL ' $(BENCH_CASE_CLOCK)/verdict.txt
	grep -q '^BENCH FAIL .*clk_ck runs at [0-9.]* ns, +period_ns gives 5.0000 ns' $(BENCH_CASE_CLOCK)/workload.log
	@echo "the bench fails where the simulator does not run its clocks at their periods"
