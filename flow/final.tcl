# Fill and the finished layout's views

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/route.tcl

# Estimate the wires only: extraction would drop the router's patches
# before the views are written
load_tree_stage 9_route placement

# Fill cells in every gap of the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Views
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
report_design_area
report_design_area > $report_dir/final_area.txt
