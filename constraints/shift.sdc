# Scan shift mode

# Mode
# Hold scan on during shift, so that every scan mux passes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold scan mode on during shift, so that each domain takes its port reset past the synchronizer and every memory stays disabled.
set_case_analysis 1 [get_ports scan_mode]

# Clocks
set core_period 40.0
set apb_period 40.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Uncertainty, 3% of the period
foreach clock {core_clk apb_clk} {
    set_clock_uncertainty -setup 1.200 [get_clocks $clock]
    set_clock_uncertainty -hold 0.050 [get_clocks $clock]
}

source [file join [file dirname [info script]] common.sdc]
