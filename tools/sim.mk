# Simulator command of the regression cases

SIM_THREADS ?= 4

# Build a two-state testbench binary named bench: $(1) output folder, $(2) top,
# $(3) source files
sim_build = poppy verilate --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps \
	-Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
	--Mdir $(1) --top-module $(2) -o bench $(3)

# Plusargs that seed the binary's own random start values
sim_seed = +verilator+seed+$(1)

# Option that defines a macro in the build: $(1) name=value
sim_define = -D$(1)
