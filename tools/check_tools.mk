# command lines for the project's own checks in checks/, at their own thread count

# simulator: top, sources, library files whose modules are never tops. Timing checks and specify paths are off,
# and so are the RTL's own assertions, which the testbench runs.
sim_run = $(SIM) sim --threads $(CHECK_THREADS) -nospecify --no-assert --top $(1) $(2) $(addprefix -v ,$(3))

check_pnr_command = $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# simulator for the testbench: top, sources, library files whose modules are never tops, macros (NAME=VALUE),
# parameters of the top (NAME=VALUE), plusargs. Specify paths are off; the RTL's own assertions stay on.
bench_run = $(SIM) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) -nospecify --top $(1) \
  $(addprefix -D ,$(4)) $(addprefix -G ,$(5)) $(2) $(addprefix -v ,$(3)) $(6)

# the testbench from a two-state random start of one module: seed, module, then bench_run's arguments
bench_two_state_run = $(call bench_run,$(3),$(4),$(5),$(6),$(7),$(8)) --two-state=random:$(1) --two-state-module $(2)

# failed assertions in a simulator log, one line each: source line, time in ps, instance
sim_assertion_failures = awk '/\[ProcAssertFail\]/ { where = $$2; sub(/:$$/, "", where); getline; print where, $$2, $$4 }' $(1)

# count of error messages in a simulator log
sim_error_count = grep -c '^ERROR:' $(1)
