SYNTH = gatesyn
PNR = laypnr
EQUIV = eqcheck
SIM = poppy

SYNTH_SCRIPT = tools/synth.tcl
EQUIV_SETUP = tools/equiv.sh

synth_command = $(SYNTH) $(SYNTH_SCRIPT)
pnr_command = $(PNR) -no_init -no_splash -threads $(THREADS) -exit
equiv_command = bash $(EQUIV_SETUP)
