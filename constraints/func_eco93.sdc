# Functional mode of the 93.31 MHz speed grade

# Clocks
# The speed grade runs core_clk at 10.716 ns (93.31 MHz). The functional
# constraints take the period from CORE_PERIOD, so they are read with it set
# and every other constraint stays the base revision's.
set ::env(CORE_PERIOD) 10.716

source [file join [file dirname [info script]] func.sdc]
