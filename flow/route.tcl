# Detailed route

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl
load_tree_stage 8_global_route global_routing

# Route on the global routes' layers
lassign $signal_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -output_drc $report_dir/route_drc.rpt -verbose 1

# Stop on what the router left
utl::teeStringBegin
detailed_route -check_only -output_drc $report_dir/route_drc_check.rpt
set messages [utl::teeStringEnd]
if {![regexp {Number of violations = (\d+)} $messages -> violations]} {
    error "route: the check printed no count of violations"
}
set antennas [check_antennas -report_file $report_dir/route_antennas.txt]
puts "route: $violations violations, $antennas antenna violations"
if {$violations || $antennas} {
    save_stage 9_route_failed
    error "route: the routed design has $violations violations and $antennas antenna violations"
}
global_connect

# Save before extraction, which drops the router's patches
save_stage 9_route

# Reports
wire_values extracted
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
