# bench runs beside sign-off's, which runs the description's bench at read buffer depth 8 and 5.0 ns

.PHONY: bench-depths bench-depths-case bench-200 bench-175 bench-200-case-init bench-200-case-reset bench-200-case-rules \
  bench-200-case-clock bench-case-reset bench-case-refresh bench-case-flight bench-queue-depth-case \
  bench-queue-depth-case-64 bench-case-write-index bench-case-tail-wrap bench-case-worked-example bench-two-state \
  bench-two-state-case gatesim-175 gatesim-175-case bench-case-presetn-commit bench-case-presetn-setup \
  bench-case-drain-phase bench-case-drain-odt bench-case-commit-odt

# a variant with a design description of its own (design_deep.json) runs the bench from it
DESIGN_JSON ?= $(firstword $(wildcard design$(SUFFIX).json) design.json)
BENCH_OUT = build/bench$(SUFFIX)
BENCH_DEPTHS = 4 12
# a run is named after its plusargs: test, then _seedN for +seed=N
BENCH_DEPTH_RUNS = workload random_seed1 ordering limits reset_seed1 spacing
# runs side by side, each on one simulation thread
BENCH_JOBS = 4
BENCH_THREADS = 1

# the bench's top and sources as the sign-off reads them, and the first clock's period, which sign-off adds last
bench_json = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print($(2))')
bench_design = $(call bench_json,$(DESIGN_JSON),$(1))
BENCH_TOP = $(call bench_design,d["bench"]["top"])
BENCH_RTL_FILES = $(call bench_design," ".join(d["files"]))
BENCH_TB_FILES = $(call bench_design," ".join(d["bench"]["files"]))
BENCH_SOURCES = $(BENCH_RTL_FILES) $(BENCH_TB_FILES)
BENCH_PERIOD = $(call bench_design,d["clocks"][0]["period_ns"])

# The description's bench defines and design defines go to every run of the RTL. The depth-32 description has no
# design defines, and a netlist takes the bench defines alone.
bench_defines = " ".join("%s=%s" % item for item in $(1).items())
BENCH_DEFINES = $(call bench_design,$(call bench_defines,d["bench"]["defines"]))
BENCH_RTL_DEFINES = $(call bench_design,$(call bench_defines,(d["defines"] if "defines" in d else {})))
BENCH_MACROS = $(BENCH_DEFINES) $(BENCH_RTL_DEFINES)

# models of the description's SRAMs, so that the deep description brings its larger macro
BENCH_MODELS = $(CELL_MODELS) $(patsubst %,$(KIT_VIEWS)/sg13g2_sram/verilog/%.v,\
  $(call bench_design," ".join(d["macros"])) RM_IHPSG13_2P_core_behavioral_bm_bist_ideal)

bench_plusargs = +test=$(firstword $(subst _seed, ,$(1))) $(addprefix +seed=,$(word 2,$(subst _seed, ,$(1))))

# one run into its log, with the simulator's exit status beside it: log, sources, macros, parameters, plusargs
bench_log_run = mkdir -p $(dir $(1)) && \
  { $(call bench_run,$(BENCH_TOP),$(2),$(BENCH_MODELS),$(3),$(4),$(5)) > $(1) 2>&1; \
    echo $$? > $(1:.log=.exit); }

# the same at sign-off's period: log, macros, parameters, plusargs
bench_depth_run = $(call bench_log_run,$(1),$(BENCH_SOURCES),$(BENCH_MACROS) $(2),$(3),$(4) +period_ns=$(BENCH_PERIOD))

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

# every run of the description at the clk_ck period of each speed grade, four side by side on one thread each. The
# runs are named as above, and a target stops when a name does not give back its entry's plusargs.
BENCH_GRADES = 200 175
BENCH_200_PERIOD = 5.0
BENCH_175_PERIOD = 5.714
BENCH_GRADE_RUNS = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
  print(" ".join(p.replace("+test=", "").replace(" +seed=", "_seed") for p in d["bench"]["plusargs"]))')
bench_grade_out = $(BENCH_OUT)/period_$(BENCH_$(1)_PERIOD)
bench_grade_logs = $(foreach run,$(BENCH_GRADE_RUNS),$(call bench_grade_out,$(1))/$(run).log)

define bench_grade_log
$(call bench_grade_out,$(1))/$(2).log: FORCE
	@echo "bench at $(BENCH_$(1)_PERIOD) ns: $(call bench_plusargs,$(2))"
	@$$(call bench_log_run,$$@,$(BENCH_SOURCES),$$(BENCH_MACROS),,\
	  $(call bench_plusargs,$(2)) +period_ns=$(BENCH_$(1)_PERIOD))
endef
$(foreach grade,$(BENCH_GRADES),$(foreach run,$(BENCH_GRADE_RUNS),$(eval $(call bench_grade_log,$(grade),$(run)))))

define bench_grade
bench-$(1):
	@rm -rf $(call bench_grade_out,$(1)) && mkdir -p $(call bench_grade_out,$(1))
	@{ $(foreach run,$(BENCH_GRADE_RUNS),echo '$(strip $(call bench_plusargs,$(run)))';) } \
	  > $(call bench_grade_out,$(1))/plusargs.txt
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))' \
	  | cmp -s - $(call bench_grade_out,$(1))/plusargs.txt \
	  || { echo "bench-$(1): the run names do not give $(DESIGN_JSON)'s plusargs"; exit 1; }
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
# a copy of the RTL with a patch of tests/cases applied; patch stops when its text is no longer found
bench_rtl_copy_patch = $(call bench_rtl_copy,$(1)) && patch -s -p1 -d $(1) < $(2)

# release 1.2's initialisation waits, counted for 5.714 ns
BENCH_CASE_INIT = $(BENCH_OUT)/case_init
BENCH_INIT_12 = -e "s/POWER_UP_CYCLES = 16'd40001;/POWER_UP_CYCLES = 16'd35002;/" \
  -e "s/CKE_CYCLES = 16'd81;/CKE_CYCLES = 16'd71;/"
bench-200-case-init:
	@$(call bench_rtl_copy,$(BENCH_CASE_INIT))
	@$(call bench_rtl_patch,$(BENCH_CASE_INIT),dmc_init.sv,$(BENCH_INIT_12),2)
	@$(call bench_log_run,$(BENCH_CASE_INIT)/workload.log,$(call bench_case_sources,$(BENCH_CASE_INIT)),\
	  $(BENCH_MACROS),,+test=workload +period_ns=$(BENCH_200_PERIOD))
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
	@$(call bench_log_run,$(BENCH_CASE_RESET)/apb_reset.log,$(call bench_case_sources,$(BENCH_CASE_RESET)),\
	  $(BENCH_MACROS),,+test=apb_reset +keep_going +period_ns=$(BENCH_200_PERIOD))
	@! ( $(call bench_verdicts,$(BENCH_CASE_RESET)/apb_reset.log,bench-200-case-reset) ) \
	  > $(BENCH_CASE_RESET)/verdict.txt
	@grep '^FAIL ' $(BENCH_CASE_RESET)/verdict.txt
	grep -q "^BENCH FAIL .*$(BENCH_RESET_12_ILLEGAL)" $(BENCH_CASE_RESET)/apb_reset.log
	grep -q '^BENCH FAIL .*ACTIVATE 3[5-9] cycles of 5.000 ns after REFRESH, the device needs 40 for tRFC 197.5 ns' \
	  $(BENCH_CASE_RESET)/apb_reset.log
	for figure in 'needs 9 for tRAS 45 ns' 'needs 12 for tRC 57.5 ns' 'needs 10 for tFAW 50 ns'; do \
	  grep -q "^BENCH FAIL .*ddr2 .*the device $$figure" $(BENCH_CASE_RESET)/apb_reset.log \
	    || { echo "no failure that the device $$figure"; exit 1; }; done
	@echo "the bench fails on release 1.2's reset values at 5.0 ns"

# the device's own figures where the configured values pass: release 1.2's reset values programmed at 5.0 ns; the
# 5.0 ns values of the other spacings at 3.0 ns; and T_REFI 1560 at 10 ns, which falls one refresh behind in every
# two intervals of 7.8 us. The reset values are illegal at 3.0 and 10 ns, so those runs keep going.
BENCH_CASE_RULES = $(BENCH_OUT)/case_rules
bench-200-case-rules:
	@rm -rf $(BENCH_CASE_RULES)
	@$(call bench_log_run,$(BENCH_CASE_RULES)/rotation.log,$(BENCH_SOURCES),$(BENCH_MACROS),,\
	  +test=rotation +t_ras=8 +t_rc=11 +t_faw=9 +t_rfc=35 +keep_going +period_ns=$(BENCH_200_PERIOD))
	@$(call bench_log_run,$(BENCH_CASE_RULES)/rotation_3.0.log,$(BENCH_SOURCES),$(BENCH_MACROS),,\
	  +test=rotation +t_rcd=3 +t_rp=3 +t_rrd=2 +t_wr=3 +t_wtr=2 +t_rtp=2 +keep_going +period_ns=3.0)
	@$(call bench_log_run,$(BENCH_CASE_RULES)/workload.log,$(BENCH_SOURCES),$(BENCH_MACROS),,\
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
	  $(BENCH_RTL_FILES) $(addprefix $(BENCH_CASE_CLOCK)/,$(BENCH_TB_FILES)),$(BENCH_MACROS),,\
	  +test=workload +period_ns=$(BENCH_200_PERIOD))
	@! ( $(call bench_verdicts,$(BENCH_CASE_CLOCK)/workload.log,bench-200-case-clock) ) \
	  > $(BENCH_CASE_CLOCK)/verdict.txt
	@grep '^FAIL ' $(BENCH_CASE_CLOCK)/verdict.txt
	grep -q '^BENCH FAIL .*clk_ck runs at [0-9.]* ns, +period_ns gives 5.0000 ns' $(BENCH_CASE_CLOCK)/workload.log
	@echo "the bench fails where the simulator does not run its clocks at their periods"

# a case below judges its one log and stops unless the bench failed on it: log, name of the verdict
bench_case_verdict = ! ( $(call bench_verdicts,$(1),$(2)) ) > $(1:.log=_verdict.txt) && \
  grep '^FAIL ' $(1:.log=_verdict.txt)

# release 3.0's reset value of T_REFI, 1,365: once in the RTL, where the readback at power-up finds it, and once in
# the bench's package, where the worked example and the legality of the expected values find it
BENCH_CASE_REFI_PATCH = tests/cases/refresh_reset_3.0.patch
BENCH_CASE_REFI = $(BENCH_OUT)/case_reset_3.0
bench-case-reset:
	@rm -rf $(BENCH_CASE_REFI)
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_REFI)/rtl_3.0,$(BENCH_CASE_REFI_PATCH))
	@$(call bench_log_run,$(BENCH_CASE_REFI)/rtl_3.0.log,$(call bench_case_sources,$(BENCH_CASE_REFI)/rtl_3.0),\
	  $(BENCH_MACROS),,+test=workload +period_ns=$(BENCH_200_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_REFI)/rtl_3.0.log,bench-case-reset)
	grep -q '^BENCH FAIL .*register 0x018 reads 0x0555....' $(BENCH_CASE_REFI)/rtl_3.0.log
	grep -q "^BENCH FAIL .*register reset values break the device's rules at 5.000 ns: T_REFI 1365 above 780 (tREFI 3.9 us above 85 C)" \
	  $(BENCH_CASE_REFI)/rtl_3.0.log
	@mkdir -p $(BENCH_CASE_REFI)/bench_3.0/tb && cp $(BENCH_TB_FILES) $(BENCH_CASE_REFI)/bench_3.0/tb/
	@sed -i 's/^    c\.t_refi = 682;$$/    c.t_refi = 1365;/' $(BENCH_CASE_REFI)/bench_3.0/tb/dmc_tb_pkg.sv
	@grep -q '^    c\.t_refi = 1365;$$' $(BENCH_CASE_REFI)/bench_3.0/tb/dmc_tb_pkg.sv \
	  || { echo "the bench's package no longer sets the reset value of T_REFI"; exit 1; }
	@$(call bench_log_run,$(BENCH_CASE_REFI)/bench_3.0.log,\
	  $(BENCH_RTL_FILES) $(addprefix $(BENCH_CASE_REFI)/bench_3.0/,$(BENCH_TB_FILES)),$(BENCH_MACROS),,\
	  +test=workload +period_ns=$(BENCH_200_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_REFI)/bench_3.0.log,bench-case-reset)
	grep -q '^BENCH FAIL .*bound formula gives 2022, 1193, 23839 and 4074 at the reset values, the worked example 4074, 2019, 59236 and 4074' \
	  $(BENCH_CASE_REFI)/bench_3.0.log
	grep -q "^BENCH FAIL .*the expected reset values break the device's rules above 85 C: T_REFI 1365 above 682 (tREFI 3.9 us above 85 C) at 5.714 ns, T_REFI 1365 above 780 (tREFI 3.9 us above 85 C) at 5.0 ns" \
	  $(BENCH_CASE_REFI)/bench_3.0.log
	@echo "the bench fails on release 3.0's reset value of T_REFI in the RTL and in its own package"

# the refresh count taken as T_REFI + T_REFI / 32, 3.1% slow, in workload, where the 8 intervals of postponement
# that the device allows hide it for the whole run
BENCH_CASE_REFRESH = $(BENCH_OUT)/case_refresh
bench-case-refresh:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_REFRESH),tests/cases/refresh_slow.patch)
	@$(call bench_log_run,$(BENCH_CASE_REFRESH)/workload.log,$(call bench_case_sources,$(BENCH_CASE_REFRESH)),\
	  $(BENCH_MACROS),,+test=workload +keep_going +period_ns=$(BENCH_200_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_REFRESH)/workload.log,bench-case-refresh)
	grep -q '^BENCH FAIL .*ddr2 .*refresh pace: REFRESH [0-9]* of T_REFI 1560 from cycle [0-9]* not given within 143 cycles of its due time' \
	  $(BENCH_CASE_REFRESH)/workload.log
	! grep -q 'refresh postponed' $(BENCH_CASE_REFRESH)/workload.log
	@echo "the bench fails on a refresh pace 3.1% slower than T_REFI"

# limits with the PHY's latency one cycle short of filling the places of reads in flight
BENCH_CASE_FLIGHT = $(BENCH_OUT)/case_flight
bench-case-flight:
	@rm -rf $(BENCH_CASE_FLIGHT)
	@$(call bench_log_run,$(BENCH_CASE_FLIGHT)/limits.log,$(BENCH_SOURCES),$(BENCH_MACROS),,\
	  +test=limits +flight_latency=12 +period_ns=$(BENCH_200_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_FLIGHT)/limits.log,bench-case-flight)
	grep -q '^BENCH FAIL .*only places 00000000 of the 8 reads in flight were written as they completed' \
	  $(BENCH_CASE_FLIGHT)/limits.log
	@echo "the bench fails where the places of reads in flight never fill"

# bad input: the depth-32 block, built without design defines, under the deep description's bench defines, in
# limits with +keep_going
BENCH_DEEP_JSON = design_deep.json
BENCH_CASE_QUEUE = $(BENCH_OUT)/queue_depth_case
BENCH_CASE_QUEUE_LOG = $(BENCH_CASE_QUEUE)/limits_32_as_64.log
bench-queue-depth-case:
	@rm -rf $(BENCH_CASE_QUEUE)
	@$(call bench_log_run,$(BENCH_CASE_QUEUE_LOG),$(BENCH_SOURCES),\
	  $(call bench_json,$(BENCH_DEEP_JSON),$(call bench_defines,d["bench"]["defines"])),,\
	  +test=limits +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_QUEUE_LOG),bench-queue-depth-case)
	grep -q '^BENCH FAIL .*STATUS gives queue depth 32, the bench expects 64' $(BENCH_CASE_QUEUE_LOG)
	@echo "the bench fails on a block built at queue depth 32 while it expects 64"

# The cases below build the depth-64 block, so they take the deep description's defines and SRAM models whatever
# the variant. The first runs it under the depth-32 description's bench defines, in limits with +keep_going. The
# others must not fail on STATUS, which would show that the block was not built at depth 64.
BENCH_DEPTH_32_JSON = design.json
BENCH_CASE_QUEUE_64_LOG = $(BENCH_CASE_QUEUE)_64/limits_64_as_32.log
bench-queue-depth-case-64 bench-case-write-index bench-case-tail-wrap: DESIGN_JSON = $(BENCH_DEEP_JSON)
bench-queue-depth-case-64:
	@rm -rf $(dir $(BENCH_CASE_QUEUE_64_LOG))
	@$(call bench_log_run,$(BENCH_CASE_QUEUE_64_LOG),$(BENCH_SOURCES),\
	  $(call bench_json,$(BENCH_DEPTH_32_JSON),$(call bench_defines,d["bench"]["defines"])) $(BENCH_RTL_DEFINES),,\
	  +test=limits +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_QUEUE_64_LOG),bench-queue-depth-case-64)
	grep -q '^BENCH FAIL .*STATUS gives queue depth 64, the bench expects 32' $(BENCH_CASE_QUEUE_64_LOG)
	grep -q "^BENCH FAIL .*core [0-9]: bank [0-9] has [0-9]* requests accepted and not issued, more than its 32 slots and the port's 2" \
	  $(BENCH_CASE_QUEUE_64_LOG)
	grep -q '^BENCH FAIL .*core 3: the port took all [0-9]* reads to bank [67], queue depth 32' $(BENCH_CASE_QUEUE_64_LOG)
	@echo "the bench fails on a block built at queue depth 64 while it expects 32"

# index bit 5 dropped from the write and read addresses of every write-data SRAM, so that slots k and k + 32 share
# their words; ordering is the run that writes every slot
BENCH_CASE_WRITE_INDEX = $(BENCH_OUT)/case_write_index
bench-case-write-index:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_WRITE_INDEX),tests/cases/write_data_index_bit_5.patch)
	@$(call bench_log_run,$(BENCH_CASE_WRITE_INDEX)/ordering.log,$(call bench_case_sources,$(BENCH_CASE_WRITE_INDEX)),\
	  $(BENCH_MACROS),,+test=ordering +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_WRITE_INDEX)/ordering.log,bench-case-write-index)
	grep -q '^BENCH FAIL .*core [0-9]: write data byte [0-9]* is 0x[0-9a-f]*, expected 0x[0-9a-f]* (bank [0-9] row [0-9]* column [0-9]*)' \
	  $(BENCH_CASE_WRITE_INDEX)/ordering.log
	! grep -q 'STATUS gives queue depth' $(BENCH_CASE_WRITE_INDEX)/ordering.log
	@echo "the bench fails on write-data SRAM addresses without index bit 5 at queue depth 64"

# Tails that wrap after 32 at depth 64, which overwrite the first half of a bank's slots while they are still queued.
# The order check is matched for either command, because the reference prints only the first 10 failures of each
# core and the first READ out of order comes late among them.
BENCH_CASE_TAIL = $(BENCH_OUT)/case_tail_wrap
bench-case-tail-wrap:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_TAIL),tests/cases/tail_wrap_32.patch)
	@$(call bench_log_run,$(BENCH_CASE_TAIL)/workload.log,$(call bench_case_sources,$(BENCH_CASE_TAIL)),\
	  $(BENCH_MACROS),,+test=workload +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_TAIL)/workload.log,bench-case-tail-wrap)
	grep -q '^BENCH FAIL .*core [0-9]: \(READ\|WRITE\) to row [0-9]* column [0-9]* for a request to row [0-9]* column [0-9]*' \
	  $(BENCH_CASE_TAIL)/workload.log
	! grep -q 'STATUS gives queue depth' $(BENCH_CASE_TAIL)/workload.log
	@echo "the bench fails on tails that wrap after 32 at queue depth 64"

# the bench's package with D_HEAD 25, in workload. The worked examples are checked as the run starts, and every
# failure among them is printed before the early stop ends the run.
BENCH_CASE_EXAMPLE = $(BENCH_OUT)/case_worked_example
bench-case-worked-example:
	@rm -rf $(BENCH_CASE_EXAMPLE) && mkdir -p $(BENCH_CASE_EXAMPLE)/tb && cp $(BENCH_TB_FILES) $(BENCH_CASE_EXAMPLE)/tb/
	patch -s -p1 -d $(BENCH_CASE_EXAMPLE) < tests/cases/bench_d_head_25.patch
	@$(call bench_log_run,$(BENCH_CASE_EXAMPLE)/workload.log,\
	  $(BENCH_RTL_FILES) $(addprefix $(BENCH_CASE_EXAMPLE)/,$(BENCH_TB_FILES)),$(BENCH_MACROS),,\
	  +test=workload +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_EXAMPLE)/workload.log,bench-case-worked-example)
	for example in 'reset values, the worked example 115863' '175 MHz values, the worked example 45658' \
	  '200 MHz values, the worked example 43017'; do \
	  grep -q "^BENCH FAIL .*bound formula gives [0-9]* for a read behind 63 reads at the $$example$$" \
	    $(BENCH_CASE_EXAMPLE)/workload.log || { echo "no failure of the worked example behind 63 reads at the $$example"; exit 1; }; \
	  done
	@echo "the bench fails on a D_HEAD of 25 in its package"

# A write held on the bus through presetn counts as a write access after the release, so a COMMIT write commits the
# reset values under traffic and a DFI write changes its register. +keep_going runs past the first failure, which is
# a device spacing broken by the reset CAS_LATENCY, to the bench's own checks of the traffic and the register.
BENCH_CASE_PRESETN = $(BENCH_OUT)/case_presetn_commit
bench-case-presetn-commit:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_PRESETN),tests/cases/presetn_held_write.patch)
	@$(call bench_log_run,$(BENCH_CASE_PRESETN)/presetn_commit.log,$(call bench_case_sources,$(BENCH_CASE_PRESETN)),\
	  $(BENCH_MACROS),,+test=presetn_commit +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_PRESETN)/presetn_commit.log,bench-case-presetn-commit)
	grep -q '^BENCH FAIL .*no READ at T_RDDATA_EN 15 in 2000 cycles after a COMMIT write cut short by presetn' \
	  $(BENCH_CASE_PRESETN)/presetn_commit.log
	grep -q '^BENCH FAIL .*apb: register 0x020 reads 0x00000009, expected 0x00000002' $(BENCH_CASE_PRESETN)/presetn_commit.log
	@$(call bench_log_run,$(BENCH_CASE_PRESETN)/apb_reset.log,$(call bench_case_sources,$(BENCH_CASE_PRESETN)),\
	  $(BENCH_MACROS),,+test=apb_reset +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_PRESETN)/apb_reset.log,bench-case-presetn-commit)
	grep -q '^BENCH FAIL .*no READ or WRITE after a COMMIT write cut short by presetn' $(BENCH_CASE_PRESETN)/apb_reset.log
	@echo "the bench fails where a write held through presetn takes effect after the release"

# Release 4.1's setup flag, which the synchronised reset still clears on the edge that samples the setup phase, so
# that a write set up on the first pclk edge after presetn rises completes without effect. +keep_going runs on from
# the register writes to the COMMIT writes.
BENCH_CASE_PRESETN_SETUP = $(BENCH_OUT)/case_presetn_setup
bench-case-presetn-setup:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_PRESETN_SETUP),tests/cases/presetn_setup_dropped.patch)
	@$(call bench_log_run,$(BENCH_CASE_PRESETN_SETUP)/presetn_setup.log,$(call bench_case_sources,$(BENCH_CASE_PRESETN_SETUP)),\
	  $(BENCH_MACROS),,+test=presetn_setup +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_PRESETN_SETUP)/presetn_setup.log,bench-case-presetn-setup)
	grep -q '^BENCH FAIL .*register 0x014 reads 0x0302230a after a write of 0xc8374beb set up on the first pclk edge after presetn rises, expected 0x03074b2b' \
	  $(BENCH_CASE_PRESETN_SETUP)/presetn_setup.log
	grep -q '^BENCH FAIL .*COMMIT.REQUEST reads 0 in the access after a COMMIT write set up on the first pclk edge after presetn rises, expected 1' \
	  $(BENCH_CASE_PRESETN_SETUP)/presetn_setup.log
	grep -q '^BENCH FAIL .*[1-9][0-9]* bursts on the DFI in 1000 cycles after a COMMIT write of ENABLE 0 set up on the first pclk edge after presetn rises, expected none' \
	  $(BENCH_CASE_PRESETN_SETUP)/presetn_setup.log
	@echo "the bench fails where a write set up on the first pclk edge after presetn rises completes without effect"

# the phase counter loading on fabric_phase from the edge on which rst_ck_n asserts, inside the drain, where the
# first row of drain_phase moves a clk_h edge under the burst of a WRITE issued just before rst_n
BENCH_CASE_DRAIN_PHASE = $(BENCH_OUT)/case_drain_phase
bench-case-drain-phase:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_DRAIN_PHASE),tests/cases/phase_load_in_drain.patch)
	@$(call bench_log_run,$(BENCH_CASE_DRAIN_PHASE)/drain_phase.log,$(call bench_case_sources,$(BENCH_CASE_DRAIN_PHASE)),\
	  $(BENCH_MACROS),,+test=drain_phase +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_DRAIN_PHASE)/drain_phase.log,bench-case-drain-phase)
	grep -q '^BENCH FAIL .*core [0-9]: word 2 of the WRITE of cycle [0-9]*, issued before rst_n, is 0x[0-9a-f]* with mask [01]*, expected 0x[0-9a-f]* with mask [01]*' \
	  $(BENCH_CASE_DRAIN_PHASE)/drain_phase.log
	@echo "the bench fails where the phase counter realigns inside the drain"

# the termination gated by the configuration copy, which rst_ck_n returns to ODT_ENABLE set at the start of the drain
BENCH_CASE_DRAIN_ODT = $(BENCH_OUT)/case_drain_odt
bench-case-drain-odt:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_DRAIN_ODT),tests/cases/drain_odt_reset_enable.patch)
	@$(call bench_log_run,$(BENCH_CASE_DRAIN_ODT)/drain_odt.log,$(call bench_case_sources,$(BENCH_CASE_DRAIN_ODT)),\
	  $(BENCH_MACROS),,+test=drain_odt +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_DRAIN_ODT)/drain_odt.log,bench-case-drain-odt)
	grep -q '^BENCH FAIL .*ddr2 cycle [0-9]*: dfi_odt high [0-9]* cycles after a WRITE registered without termination' \
	  $(BENCH_CASE_DRAIN_ODT)/drain_odt.log
	@echo "the bench fails where the drain raises dfi_odt for a WRITE issued with ODT_ENABLE clear"

# the WRITE's termination check registered from the previous cycle's ODT_ENABLE, which lets a WRITE through on the
# edge after a commit sets it. The RTL's own assertion fails there too, and the bench must fail on its own check.
BENCH_CASE_COMMIT_ODT = $(BENCH_OUT)/case_commit_odt
bench-case-commit-odt:
	@$(call bench_rtl_copy_patch,$(BENCH_CASE_COMMIT_ODT),tests/cases/commit_odt_late_enable.patch)
	@$(call bench_log_run,$(BENCH_CASE_COMMIT_ODT)/commit_odt.log,$(call bench_case_sources,$(BENCH_CASE_COMMIT_ODT)),\
	  $(BENCH_MACROS),,+test=commit_odt +keep_going +period_ns=$(BENCH_PERIOD))
	@$(call bench_case_verdict,$(BENCH_CASE_COMMIT_ODT)/commit_odt.log,bench-case-commit-odt)
	grep -q '^BENCH FAIL .*ddr2 cycle [0-9]*: WRITE within two cycles of a rise of dfi_odt' \
	  $(BENCH_CASE_COMMIT_ODT)/commit_odt.log
	@echo "the bench fails where a commit that sets ODT_ENABLE lets a WRITE through without termination"

# workload from two-state random starts of the block, each seed on one thread. Every run must end in BENCH PASS,
# and an RTL assertion may fail only before reset has acted in every domain, within BENCH_TWO_STATE_CYCLES of
# clk_ck (the reset takes two edges to leave dmc_clocks and one divided edge more to reach clk_h and clk_q); the
# list of those that did is assertions.txt: source line, time in ps, instance, seed
BENCH_TWO_STATE = $(BENCH_OUT)/two_state
BENCH_TWO_STATE_SEEDS = 1 2 3 4 5 6 7 8
BENCH_TWO_STATE_CYCLES = 8
bench_ps = $(shell python3 -c 'print(round($(1) * $(BENCH_200_PERIOD) * 1000))')
bench_two_state_logs = $(foreach seed,$(BENCH_TWO_STATE_SEEDS),$(BENCH_TWO_STATE)/workload_$(seed).log)

$(BENCH_TWO_STATE)/workload_%.log: FORCE
	$(if $(bench_two_state_run),,$(error the simulator's two-state run, bench_two_state_run, is not in tools/))
	$(if $(sim_assertion_failures),,$(error the simulator's failed assertions, sim_assertion_failures, are not in tools/))
	@mkdir -p $(@D)
	@{ $(call bench_two_state_run,$*,$(DESIGN),$(BENCH_TOP),$(BENCH_SOURCES),$(BENCH_MODELS),$(BENCH_MACROS),,\
	  +test=workload +period_ns=$(BENCH_200_PERIOD)) > $@ 2>&1; echo $$? > $(@:.log=.exit); }

# runs, limit in ps, list
bench_two_state_judge = limit=$(strip $(2)); failed=0; : > $(3); for log in $(1); do \
  seed=$$(basename $$log .log); seed=$${seed\#workload_}; \
  grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
    || { echo "seed $$seed: no BENCH PASS"; failed=1; }; \
  [ "$$($(call sim_error_count,$$log))" = "$$($(call sim_assertion_failures,$$log) | wc -l)" ] \
    || { echo "seed $$seed: errors other than failed assertions"; failed=1; }; \
  $(call sim_assertion_failures,$$log) | sed "s/$$/ $$seed/" >> $(3); done; \
  late=$$(awk -v limit=$$limit '$$2 >= limit' $(3)); \
  [ -z "$$late" ] || { echo "RTL assertions that failed after reset had acted:"; echo "$$late"; failed=1; }; \
  echo "$$(wc -l < $(3)) failures of $$(cut -d' ' -f1 $(3) | sort -u | wc -l) RTL assertions in \
$$(cut -d' ' -f3 $(3) | sort -u | wc -l) instances, the last at $$(sort -k2n $(3) | tail -1 | cut -d' ' -f2) ps"; \
  [ $$failed = 0 ]

bench-two-state:
	@rm -rf $(BENCH_TWO_STATE)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_JOBS) $(bench_two_state_logs)
	@$(call bench_two_state_judge,$(bench_two_state_logs),$(call bench_ps,$(BENCH_TWO_STATE_CYCLES)),\
	  $(BENCH_TWO_STATE)/assertions.txt)
	@cut -d' ' -f1 $(BENCH_TWO_STATE)/assertions.txt | sort | uniq -c

# the same runs judged with a limit of two cycles, before the reset has reached clk_h and clk_q, where the
# assertions of the divided domains still fail
bench-two-state-case: bench-two-state
	@! ( $(call bench_two_state_judge,$(bench_two_state_logs),$(call bench_ps,2),$(BENCH_TWO_STATE)/case.txt) ) \
	  > $(BENCH_TWO_STATE)/case_verdict.txt
	grep -q '^RTL assertions that failed after reset had acted:' $(BENCH_TWO_STATE)/case_verdict.txt
	@echo "the two-state judge fails on assertions past its limit"

# The bench on the routed netlist at 5.714 ns, which sign-off's gate simulation at 5.0 ns leaves out: apb_reset puts
# the reset values in operation after a COMMIT cut short by presetn, and workload runs the grade's values. The
# netlist starts from two-state random values, seeds 1 and 2, since registers without a reset would keep X from a
# four-state start, as sign-off's gate simulation starts too.
BENCH_GATE_RUNS = apb_reset_seed1 apb_reset_seed2 workload_seed1 workload_seed2
BENCH_GATE = $(BENCH_OUT)/gate_175
bench_gate_logs = $(foreach run,$(BENCH_GATE_RUNS),$(BENCH_GATE)/$(run).log)

# one netlist run at 5.714 ns: log, netlist, run
bench_gate_run = mkdir -p $(dir $(1)) && \
  { $(call bench_two_state_run,$(lastword $(subst _seed, ,$(3))),$(DESIGN),$(BENCH_TOP),$(2) $(BENCH_TB_FILES),\
  $(BENCH_MODELS),$(BENCH_DEFINES),,+test=$(firstword $(subst _seed, ,$(3))) +period_ns=$(BENCH_175_PERIOD)) \
  > $(1) 2>&1; echo $$? > $(1:.log=.exit); }

# the netlist is made by gatesim-175 alone, so that the make of the logs cannot start the flow again
$(BENCH_GATE)/%.log: FORCE
	$(if $(bench_two_state_run),,$(error the simulator's two-state run, bench_two_state_run, is not in tools/))
	@echo "bench on $(BUILD)/final.v at $(BENCH_175_PERIOD) ns: $*"
	@$(call bench_gate_run,$@,$(BUILD)/final.v,$*)

gatesim-175: $(BUILD)/final.v
	@rm -rf $(BENCH_GATE) && mkdir -p $(BENCH_GATE)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_JOBS) $(bench_gate_logs)
	@( $(call bench_verdicts,$(bench_gate_logs),gatesim-175) ) > $(BENCH_GATE)/verdicts.txt; status=$$?; \
	  cat $(BENCH_GATE)/verdicts.txt; grep -h '^reset values in operation' $(BENCH_GATE)/apb_reset_*.log; exit $$status

# Bad input: a netlist of release 3.0's reset value of T_REFI, synthesized from a patched copy of the RTL, since the
# released netlist is no longer built. Its reports stay in the case's folder.
BENCH_GATE_CASE = $(BENCH_OUT)/gate_175_case
BENCH_SYNTH_THREADS = 4
gatesim-175-case:
	@$(call bench_rtl_copy_patch,$(BENCH_GATE_CASE),$(BENCH_CASE_REFI_PATCH))
	RTL_FILES="$(addprefix $(BENCH_GATE_CASE)/,$(BENCH_RTL_FILES))" READ_BUFFER_DEPTH=$(READ_BUFFER_DEPTH) \
	  OUTPUT=$(BENCH_GATE_CASE)/synth.v STAGES=$(BENCH_GATE_CASE)/synth_stages REPORTS=$(BENCH_GATE_CASE)/reports \
	  THREADS=$(BENCH_SYNTH_THREADS) $(synth_command) > $(BENCH_GATE_CASE)/synth.log 2>&1 \
	  || { tail -30 $(BENCH_GATE_CASE)/synth.log; exit 1; }
	@$(call bench_gate_run,$(BENCH_GATE_CASE)/apb_reset.log,$(BENCH_GATE_CASE)/synth.v,apb_reset_seed1)
	@$(call bench_case_verdict,$(BENCH_GATE_CASE)/apb_reset.log,gatesim-175-case)
	grep -q '^BENCH FAIL .*register 0x018 reads 0x0555....' $(BENCH_GATE_CASE)/apb_reset.log
	@echo "the bench fails on a netlist whose T_REFI resets to 1,365"
