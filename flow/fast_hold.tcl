# Hold repair at the fast corner

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
if {$corner ne "fast"} {
    error "hold: run this stage with CORNER=fast"
}
set from $::env(HOLD_FROM)
set to $::env(HOLD_TO)
set wires $::env(HOLD_WIRES)

# Wires estimated from the placement or the global routes
load_tree_stage $from $wires
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Repair, with the routes of new cells brought up to date after it
if {$wires eq "global_routing"} {
    global_route -start_incremental
}
repair_timing -hold -hold_margin $fast_hold_margin
detailed_placement
if {$wires eq "global_routing"} {
    global_route -end_incremental
}
check_placement -verbose
global_connect

wire_values $wires
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
save_stage $to
