# Synthesis of the deskew engine

set out_dir [lindex $argv 0]
set rtl_files $::env(RTL_FILES)
set include_dirs {}
if {[info exists ::env(RTL_INCLUDES)]} {
    set include_dirs $::env(RTL_INCLUDES)
}
source flow/settings/common.tcl
source flow/settings/synthesis.tcl
file mkdir $out_dir
set_thread_count $threads

# Libraries, the memories last
read_liberty -dont_use [concat $dont_use_cells $synth_dont_use] {*}$slow_libs
read_lef $tech_lef $cell_lef {*}$macro_lefs

# Rules that keep the registers of the RTL for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design
set read_options {}
foreach dir $include_dirs {
    lappend read_options -include $dir
}
read_rtl -top $design {*}$read_options {*}$rtl_files
set ::env(CORE_PERIOD) $synth_core_period
read_sdc -read_dir /opt/signoff $func_sdc

# Keep every instantiated clock gate, an always-enabled one too
set clock_gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Results
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 5 > $out_dir/synth_timing.txt
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.tsv
