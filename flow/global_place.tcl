# Global placement

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl
load_stage 3_scan_swap
global_placement -timing_driven -routability_driven -density $place_density

report_design_area
save_stage 4_global_place
