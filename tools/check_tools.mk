# command lines for the project's own checks in checks/, at their own thread count

# simulator: top, sources, library files whose modules are never tops. Timing checks and specify paths are off,
# and so are the RTL's own assertions, which the testbench runs.
sim_run = $(SIM) sim --threads $(CHECK_THREADS) -nospecify --no-assert --top $(1) $(2) $(addprefix -v ,$(3))

check_pnr_command = $(PNR) -no_init -no_splash -threads $(CHECK_THREADS) -exit
