# Timing of a stage after the clock tree, at one corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/cts.tcl
set stage $::env(REPORT_STAGE)
set report $report_dir/${stage}_timing_$corner.txt
if {[info exists ::env(CORE_PERIOD)]} {
    set report $report_dir/${stage}_timing_${corner}_$::env(CORE_PERIOD).txt
}

set wires placement
if {[info exists ::env(REPORT_WIRES)]} {
    set wires $::env(REPORT_WIRES)
}
load_tree_stage $stage $wires

set period [lindex [get_property [get_clocks core_clk] period] 0]
puts "timing: $stage, $corner corner, core_clk at $period ns, 5% derates, propagated clocks, $wires wires"
set handle [open $report w]
puts $handle "$stage, $corner corner, core_clk at $period ns, 5% derates, propagated clocks, $wires wires"
close $handle
report_checks -path_delay max -group_path_count $report_paths -format end >> $report
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count $report_paths -format end >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
foreach command {
    {report_worst_slack -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
    {report_tns -min -digits 3}
} {
    {*}$command
    {*}$command >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_endpoint_slacks [file rootname $report]_endpoints.txt $endpoint_bound
write_endpoint_slacks [file rootname $report]_hold_endpoints.txt $hold_endpoint_bound min
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
puts "timing: wrote $report"
