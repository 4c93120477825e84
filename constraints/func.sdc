# Functional mode

# Mode
# Hold scan off in functional mode, so that every scan mux passes its data input and each domain takes its reset from its synchronizer.
set_case_analysis 0 [get_ports scan_en]
# Hold scan mode off, as above.
set_case_analysis 0 [get_ports scan_mode]

# Clocks
# The ECO revision runs core_clk at 11.183 ns by setting CORE_PERIOD.
set core_period 11.690
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set apb_period 20.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Uncertainty, 3% of the period rounded up to the picosecond
foreach {clock period} [list core_clk $core_period apb_clk $apb_period] {
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.050 [get_clocks $clock]
}

source [file join [file dirname [info script]] common.sdc]
