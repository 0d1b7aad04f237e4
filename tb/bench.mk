# bench runs at the other read buffer depths; the sign-off draw runs design.json's bench at depth 8

.PHONY: bench-depths bench-depths-case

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
BENCH_SOURCES = $(call bench_design," ".join(d["files"] + d["bench"]["files"]))
BENCH_PERIOD = $(call bench_design,d["clocks"][0]["period_ns"])

bench_plusargs = +test=$(firstword $(subst _seed, ,$(1))) $(addprefix +seed=,$(word 2,$(subst _seed, ,$(1))))

# one run into its log, with the simulator's exit status beside it: log, macros, parameters, plusargs
bench_depth_run = mkdir -p $(dir $(1)) && \
  { $(call bench_run,$(BENCH_TOP),$(BENCH_SOURCES),$(CELL_MODELS) $(SRAM_MODELS),$(2),$(3),$(4) \
    +period_ns=$(BENCH_PERIOD)) > $(1) 2>&1; echo $$? > $(1:.log=.exit); }

# one line per log; a run passes when the simulator exits 0 and the log has the bench's own BENCH PASS line and no
# BENCH FAIL. Fails when any run failed.
bench_verdicts = passed=0; failed=0; for log in $(1); do \
  run=$$(basename $$log .log); depth=$$(basename $$(dirname $$log)); status=$$(cat $${log%.log}.exit 2>/dev/null); \
  if [ "$$status" = 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
  then verdict=PASS; passed=$$((passed + 1)); else verdict=FAIL; failed=$$((failed + 1)); fi; \
  detail=$$(sed -n 's/^test [a-z_]*: \([0-9]*\) cycles.*/\1 cycles/p' $$log); \
  detail=$$detail$$(sed -n 's/^FIGURE bursts_per_kcycle /, bursts_per_kcycle /p' $$log); \
  [ $$verdict = PASS ] || detail="$$detail (exit $$status) $$(grep -m 1 'BENCH FAIL\|error' $$log || tail -1 $$log)"; \
  echo "$$verdict $$depth $$run: $$detail"; \
  done; echo "bench-depths: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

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
	@( $(call bench_verdicts,$(BENCH_DEPTH_LOGS)) ) > $(BENCH_OUT)/depths.txt; status=$$?; cat $(BENCH_OUT)/depths.txt; \
	  exit $$status

# bad input: the block built at depth 4 while the bench expects 12, in the limits run, which fills a read buffer;
# +keep_going runs it to the end, so that the bench's check of the full buffer is reached after STATUS's
BENCH_CASE_LOG = $(BENCH_OUT)/depth_case/limits_4_as_12.log
bench-depths-case:
	@rm -rf $(BENCH_OUT)/depth_case
	@$(call bench_depth_run,$(BENCH_CASE_LOG),BENCH_READ_BUFFER_DEPTH=4,READ_BUFFER_DEPTH=12,+test=limits +keep_going)
	@! ( $(call bench_verdicts,$(BENCH_CASE_LOG)) ) > $(BENCH_OUT)/depth_case/verdict.txt
	@grep '^FAIL ' $(BENCH_OUT)/depth_case/verdict.txt
	grep -q '^BENCH FAIL .*STATUS gives read buffer depth 4, the bench expects 12' $(BENCH_CASE_LOG)
	grep -q '^BENCH FAIL .*core 1 reserved only 4 read buffer entries with rd_ready low, depth 12' $(BENCH_CASE_LOG)
	@echo "the bench fails on a block built at depth 4 while it expects 12"
