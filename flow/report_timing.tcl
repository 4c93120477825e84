# Timing of the placed design at one core period

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
set report_period $::env(REPORT_PERIOD)
set report $report_dir/place_timing_$report_period.txt
set ::env(CORE_PERIOD) $report_period
load_stage 6_place
estimate_parasitics -placement

puts "timing: core_clk at $report_period ns, slow corner, 5% derates, ideal clocks, placement wires"
report_checks -path_delay max -group_path_count $report_paths -format end > $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count $report_paths -format end >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 1 -format end
