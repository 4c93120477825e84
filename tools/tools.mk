# Tool commands

THREADS ?= 8

# Synthesis: gatesyn runs its Tcl script, with the output folder as argument
SYNTH = gatesyn tools/synth.tcl

# Layout: laypnr runs one stage's OpenROAD Tcl script and exits
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_HOOKS = tools/pnr_hooks.tcl

# Simulation and equivalence
SIM = poppy
EQCHECK = eqcheck
