# Simulator command of the four-state reset check

SIM ?= poppy
XCHECK_THREADS ?= 4

# Compile and run in four states from X: $(1) file list, $(2) library model
# files, $(3) testbench files, $(4) top, $(5) seed
xcheck_sim = $(SIM) sim --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) --timescale 1ns/1ps +define+FUNCTIONAL \
	$(addprefix -v ,$(2)) -f $(1) $(3) --top $(4) --seed $(5)
