# release 3.1's bench, tb/ with eco/tb.patch, on the ECO's patched copy of the sources (eco-source in eco/eco.mk)

.PHONY: eco-bench-200 eco-bench-175 eco-bench-depths eco-bench-case-reset eco-bench-case-refresh eco-bench-case-flight \
  eco-bench-two-state eco-bench-two-state-case eco-gatesim-175 eco-gatesim-175-case

ECO_BENCH_OUT = $(ECO_BUILD)/bench
ECO_BENCH_DESIGN = $(ECO_SOURCE)/design.json

# the copy's sources as its design.json names them, read once the copy is made
eco_bench_design = $(shell python3 -c 'import json; d = json.load(open("$(ECO_BENCH_DESIGN)")); print($(1))')
eco_bench_rtl = $(call eco_bench_design," ".join(d["files"]))
eco_bench_tb = $(call eco_bench_design," ".join(d["bench"]["files"]))

# every run of design.json at the clk_ck period of each speed grade, as bench-200 and bench-175 do
eco_bench_grade_out = $(ECO_BENCH_OUT)/period_$(BENCH_$(1)_PERIOD)
eco_bench_grade_logs = $(foreach run,$(BENCH_GRADE_RUNS),$(call eco_bench_grade_out,$(1))/$(run).log)

define eco_bench_grade_log
$(call eco_bench_grade_out,$(1))/$(2).log: $(ECO_BENCH_DESIGN) FORCE
	@echo "release 3.1 bench at $(BENCH_$(1)_PERIOD) ns: $(call bench_plusargs,$(2))"
	@$$(call bench_log_run,$$@,$$(eco_bench_rtl) $$(eco_bench_tb),,,$(call bench_plusargs,$(2)) \
	  +period_ns=$(BENCH_$(1)_PERIOD))
endef
$(foreach grade,$(BENCH_GRADES),$(foreach run,$(BENCH_GRADE_RUNS),$(eval $(call eco_bench_grade_log,$(grade),$(run)))))

define eco_bench_grade
eco-bench-$(1): $(ECO_BENCH_DESIGN)
	@rm -rf $(call eco_bench_grade_out,$(1)) && mkdir -p $(call eco_bench_grade_out,$(1))
	@$$(MAKE) --no-print-directory -f $$(firstword $$(MAKEFILE_LIST)) -j $$(BENCH_JOBS) \
	  $(call eco_bench_grade_logs,$(1))
	@( $$(call bench_verdicts,$(call eco_bench_grade_logs,$(1)),eco-bench-$(1)) ) \
	  > $(call eco_bench_grade_out,$(1))/verdicts.txt; \
	  status=$$$$?; cat $(call eco_bench_grade_out,$(1))/verdicts.txt; exit $$$$status
endef
$(foreach grade,$(BENCH_GRADES),$(eval $(call eco_bench_grade,$(grade))))

# six runs at each of the other read buffer depths at 5.0 ns, as bench-depths does
eco_bench_depth_logs = $(foreach depth,$(BENCH_DEPTHS),\
  $(foreach run,$(BENCH_DEPTH_RUNS),$(ECO_BENCH_OUT)/depth_$(depth)/$(run).log))

define eco_bench_depth_log
$(ECO_BENCH_OUT)/depth_$(1)/$(2).log: $(ECO_BENCH_DESIGN) FORCE
	@echo "release 3.1 bench at depth $(1): $(call bench_plusargs,$(2))"
	@$$(call bench_log_run,$$@,$$(eco_bench_rtl) $$(eco_bench_tb),BENCH_READ_BUFFER_DEPTH=$(1),,\
	  $(call bench_plusargs,$(2)) +period_ns=$(BENCH_200_PERIOD))
endef
$(foreach depth,$(BENCH_DEPTHS),$(foreach run,$(BENCH_DEPTH_RUNS),$(eval $(call eco_bench_depth_log,$(depth),$(run)))))

eco-bench-depths: $(ECO_BENCH_DESIGN)
	@rm -rf $(foreach depth,$(BENCH_DEPTHS),$(ECO_BENCH_OUT)/depth_$(depth))
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_JOBS) $(eco_bench_depth_logs)
	@( $(call bench_verdicts,$(eco_bench_depth_logs),eco-bench-depths) ) > $(ECO_BENCH_OUT)/depths.txt; status=$$?; \
	  cat $(ECO_BENCH_OUT)/depths.txt; exit $$status

# bad inputs at 5.0 ns. A case copies the copy's RTL or bench into its folder and patches it there; patch stops the
# target when its text is no longer found.
eco_bench_case_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_SOURCE)/$(2) $(1)/
eco_bench_case_files = $(patsubst $(ECO_SOURCE)/%,$(1)/%,$(2))
eco_bench_case_verdict = ! ( $(call bench_verdicts,$(1),$(2)) ) > $(dir $(1))verdict_$(notdir $(1:.log=.txt)) && \
  grep '^FAIL ' $(dir $(1))verdict_$(notdir $(1:.log=.txt))

# release 3.0's reset value of T_REFI, 1,365: once in the RTL, where the readback at power-up finds it, and once in
# the bench's package, where the worked example and the legality of the expected values find it
ECO_BENCH_CASE_RESET = $(ECO_BENCH_OUT)/case_reset
eco-bench-case-reset: $(ECO_BENCH_DESIGN)
	@rm -rf $(ECO_BENCH_CASE_RESET) && mkdir -p $(ECO_BENCH_CASE_RESET)
	@$(call bench_log_run,$(ECO_BENCH_CASE_RESET)/rtl_3.0.log,$(RTL) $(eco_bench_tb),,,\
	  +test=workload +period_ns=$(BENCH_200_PERIOD))
	@$(call eco_bench_case_verdict,$(ECO_BENCH_CASE_RESET)/rtl_3.0.log,eco-bench-case-reset)
	grep -q '^BENCH FAIL .*register 0x018 reads 0x0555....' $(ECO_BENCH_CASE_RESET)/rtl_3.0.log
	grep -q "^BENCH FAIL .*register reset values break the device's rules at 5.000 ns: T_REFI 1365 above 780 (tREFI 3.9 us above 85 C)" \
	  $(ECO_BENCH_CASE_RESET)/rtl_3.0.log
	@$(call eco_bench_case_copy,$(ECO_BENCH_CASE_RESET)/bench_3.0,tb)
	@sed -i 's/^    c\.t_refi = 682;$$/    c.t_refi = 1365;/' $(ECO_BENCH_CASE_RESET)/bench_3.0/tb/dmc_tb_pkg.sv
	@grep -q '^    c\.t_refi = 1365;$$' $(ECO_BENCH_CASE_RESET)/bench_3.0/tb/dmc_tb_pkg.sv \
	  || { echo "the bench's package no longer sets the reset value of T_REFI"; exit 1; }
	@$(call bench_log_run,$(ECO_BENCH_CASE_RESET)/bench_3.0.log,\
	  $(eco_bench_rtl) $(call eco_bench_case_files,$(ECO_BENCH_CASE_RESET)/bench_3.0,$(eco_bench_tb)),,,\
	  +test=workload +period_ns=$(BENCH_200_PERIOD))
	@$(call eco_bench_case_verdict,$(ECO_BENCH_CASE_RESET)/bench_3.0.log,eco-bench-case-reset)
	grep -q '^BENCH FAIL .*bound formula gives 2022, 1193, 23839 and 4074 at the reset values, the worked example 4074, 2019, 59236 and 4074' \
	  $(ECO_BENCH_CASE_RESET)/bench_3.0.log
	grep -q "^BENCH FAIL .*the expected reset values break the device's rules above 85 C: T_REFI 1365 above 682 (tREFI 3.9 us above 85 C) at 5.714 ns, T_REFI 1365 above 780 (tREFI 3.9 us above 85 C) at 5.0 ns" \
	  $(ECO_BENCH_CASE_RESET)/bench_3.0.log
	@echo "the bench fails on release 3.0's reset value of T_REFI in the RTL and in its own package"

# the refresh count taken as T_REFI + T_REFI / 32, 3.1% slow, in workload, where the 8 intervals of postponement
# that the device allows hide it for the whole run
ECO_BENCH_CASE_REFRESH = $(ECO_BENCH_OUT)/case_refresh
eco-bench-case-refresh: $(ECO_BENCH_DESIGN)
	@$(call eco_bench_case_copy,$(ECO_BENCH_CASE_REFRESH),rtl)
	patch -s -p1 -d $(ECO_BENCH_CASE_REFRESH) < eco/cases/refresh_slow.patch
	@$(call bench_log_run,$(ECO_BENCH_CASE_REFRESH)/workload.log,\
	  $(call eco_bench_case_files,$(ECO_BENCH_CASE_REFRESH),$(eco_bench_rtl)) $(eco_bench_tb),,,\
	  +test=workload +keep_going +period_ns=$(BENCH_200_PERIOD))
	@$(call eco_bench_case_verdict,$(ECO_BENCH_CASE_REFRESH)/workload.log,eco-bench-case-refresh)
	grep -q '^BENCH FAIL .*ddr2 .*refresh pace: REFRESH [0-9]* of T_REFI 1560 from cycle [0-9]* not given within 143 cycles of its due time' \
	  $(ECO_BENCH_CASE_REFRESH)/workload.log
	! grep -q 'refresh postponed' $(ECO_BENCH_CASE_REFRESH)/workload.log
	@echo "the bench fails on a refresh pace 3.1% slower than T_REFI"

# limits with the PHY's latency one cycle short of filling the places of reads in flight
ECO_BENCH_CASE_FLIGHT = $(ECO_BENCH_OUT)/case_flight
eco-bench-case-flight: $(ECO_BENCH_DESIGN)
	@rm -rf $(ECO_BENCH_CASE_FLIGHT)
	@$(call bench_log_run,$(ECO_BENCH_CASE_FLIGHT)/limits.log,$(eco_bench_rtl) $(eco_bench_tb),,,\
	  +test=limits +flight_latency=12 +period_ns=$(BENCH_200_PERIOD))
	@$(call eco_bench_case_verdict,$(ECO_BENCH_CASE_FLIGHT)/limits.log,eco-bench-case-flight)
	grep -q '^BENCH FAIL .*only places 00000000 of the 8 reads in flight were written as they completed' \
	  $(ECO_BENCH_CASE_FLIGHT)/limits.log
	@echo "the bench fails where the places of reads in flight never fill"

# workload from two-state random starts of the block, each seed on one thread. Every run must end in BENCH PASS,
# and an RTL assertion may fail only before reset has acted in every domain, within ECO_BENCH_TWO_STATE_CYCLES of
# clk_ck (the reset takes two edges to leave dmc_clocks and one divided edge more to reach clk_h and clk_q); the
# list of those that did is assertions.txt: source line, time in ps, instance, seed
ECO_BENCH_TWO_STATE = $(ECO_BENCH_OUT)/two_state
ECO_BENCH_TWO_STATE_SEEDS = 1 2 3 4 5 6 7 8
ECO_BENCH_TWO_STATE_CYCLES = 8
eco_bench_ps = $(shell python3 -c 'print(round($(1) * $(BENCH_200_PERIOD) * 1000))')
eco_bench_two_state_logs = $(foreach seed,$(ECO_BENCH_TWO_STATE_SEEDS),$(ECO_BENCH_TWO_STATE)/workload_$(seed).log)

$(ECO_BENCH_TWO_STATE)/workload_%.log: $(ECO_BENCH_DESIGN) FORCE
	$(if $(bench_two_state_run),,$(error the simulator's two-state run, bench_two_state_run, is not in tools/))
	$(if $(sim_assertion_failures),,$(error the simulator's failed assertions, sim_assertion_failures, are not in tools/))
	@mkdir -p $(@D)
	@{ $(call bench_two_state_run,$*,$(DESIGN),$(BENCH_TOP),$(eco_bench_rtl) $(eco_bench_tb),\
	  $(CELL_MODELS) $(SRAM_MODELS),,,+test=workload +period_ns=$(BENCH_200_PERIOD)) > $@ 2>&1; echo $$? > $(@:.log=.exit); }

# runs, limit in ps, list
eco_bench_two_state_judge = limit=$(strip $(2)); failed=0; : > $(3); for log in $(1); do \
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

eco-bench-two-state:
	@rm -rf $(ECO_BENCH_TWO_STATE)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_JOBS) $(eco_bench_two_state_logs)
	@$(call eco_bench_two_state_judge,$(eco_bench_two_state_logs),$(call eco_bench_ps,$(ECO_BENCH_TWO_STATE_CYCLES)),\
	  $(ECO_BENCH_TWO_STATE)/assertions.txt)
	@cut -d' ' -f1 $(ECO_BENCH_TWO_STATE)/assertions.txt | sort | uniq -c

# the same runs judged with a limit of two cycles, before the reset has reached clk_h and clk_q, where the
# assertions of the divided domains still fail
eco-bench-two-state-case: eco-bench-two-state
	@! ( $(call eco_bench_two_state_judge,$(eco_bench_two_state_logs),$(call eco_bench_ps,2),\
	  $(ECO_BENCH_TWO_STATE)/case.txt) ) \
	  > $(ECO_BENCH_TWO_STATE)/case_verdict.txt
	grep -q '^RTL assertions that failed after reset had acted:' $(ECO_BENCH_TWO_STATE)/case_verdict.txt
	@echo "the two-state judge fails on assertions past its limit"

# The patched bench on the ECO's routed netlist at 5.714 ns, which sign-off's gate simulation at 5.0 ns leaves out:
# apb_reset puts the reset values in operation after a COMMIT cut short by presetn, and workload runs the grade's
# values. The netlist starts from two-state random values, seeds 1 and 2, since registers without a reset would keep
# X from a four-state start, as sign-off's gate simulation starts too.
ECO_GATE_RUNS = apb_reset_seed1 apb_reset_seed2 workload_seed1 workload_seed2
ECO_GATE_OUT = $(ECO_BENCH_OUT)/gate_175
eco_gate_logs = $(foreach run,$(ECO_GATE_RUNS),$(ECO_GATE_OUT)/$(run).log)

$(ECO_GATE_OUT)/%.log: $(ECO_BUILD)/final.v $(ECO_BENCH_DESIGN) FORCE
	$(if $(bench_two_state_run),,$(error the simulator's two-state run, bench_two_state_run, is not in tools/))
	@echo "release 3.1 bench on $(ECO_BUILD)/final.v at $(BENCH_175_PERIOD) ns: $*"
	@mkdir -p $(@D)
	@{ $(call bench_two_state_run,$(lastword $(subst _seed, ,$*)),$(DESIGN),$(BENCH_TOP),$(ECO_BUILD)/final.v \
	  $(eco_bench_tb),$(CELL_MODELS) $(SRAM_MODELS),,,+test=$(firstword $(subst _seed, ,$*)) \
	  +period_ns=$(BENCH_175_PERIOD)) > $@ 2>&1; echo $$? > $(@:.log=.exit); }

eco-gatesim-175: $(ECO_BUILD)/final.v $(ECO_BENCH_DESIGN)
	@rm -rf $(ECO_GATE_OUT) && mkdir -p $(ECO_GATE_OUT)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(BENCH_JOBS) $(eco_gate_logs)
	@( $(call bench_verdicts,$(eco_gate_logs),eco-gatesim-175) ) > $(ECO_GATE_OUT)/verdicts.txt; status=$$?; \
	  cat $(ECO_GATE_OUT)/verdicts.txt; grep -h '^reset values in operation' $(ECO_GATE_OUT)/apb_reset_*.log; exit $$status

# bad input: the released netlist, which still resets T_REFI to 1,365
eco-gatesim-175-case: $(BUILD)/final.v $(ECO_BENCH_DESIGN)
	@rm -rf $(ECO_GATE_OUT)_case && mkdir -p $(ECO_GATE_OUT)_case
	@{ $(call bench_two_state_run,1,$(DESIGN),$(BENCH_TOP),$(BUILD)/final.v $(eco_bench_tb),$(CELL_MODELS) \
	  $(SRAM_MODELS),,,+test=apb_reset +period_ns=$(BENCH_175_PERIOD)) > $(ECO_GATE_OUT)_case/apb_reset.log 2>&1; \
	  echo $$? > $(ECO_GATE_OUT)_case/apb_reset.exit; }
	@$(call eco_bench_case_verdict,$(ECO_GATE_OUT)_case/apb_reset.log,eco-gatesim-175-case)
	grep -q '^BENCH FAIL .*register 0x018 reads 0x0555....' $(ECO_GATE_OUT)_case/apb_reset.log
	@echo "the bench fails on the released netlist, whose T_REFI resets to 1,365"
