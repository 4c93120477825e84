# Synthesis

# Build for the ECO revision's clock, so that the frozen netlist already
# holds the 89.42 MHz paths and the rounds need only resizing and buffers.
set synth_core_period 11.183

# Scan flops come from the scan swap, and hold cells from hold repair
set synth_dont_use {
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_*
}
