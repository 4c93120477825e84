# Placement, port buffers and repair

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
load_stage 5_scan_stitch
estimate_parasitics -placement

# Buffers at the ports, and a tree on every net over its limits, scan_en
# included although it is held constant in both modes
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin

# Stop on an endpoint that no constraint reaches
if {![check_setup -unconstrained_endpoints -verbose]} {
    error "place: some endpoints are unconstrained"
}

# Setup, with ideal clocks until the tree is built
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_design_area > $report_dir/place_area.txt
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

save_stage 6_place
write_def $build_dir/6_place.def
write_verilog $build_dir/6_place.v
