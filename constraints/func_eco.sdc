# Functional mode of the ECO revision

# Clocks
# The ECO revision runs core_clk at 11.183 ns (89.42 MHz). The functional
# constraints take the period from CORE_PERIOD, so they are read with it set
# and every other constraint stays the base revision's.
set ::env(CORE_PERIOD) 11.183

source [file join [file dirname [info script]] func.sdc]
