# Global route, repair and antennas

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/place.tcl
source $flow_dir/settings/global_route.tcl
source $flow_dir/netlist.tcl
source $flow_dir/clock.tcl
load_tree_stage 7_cts placement

# Signals and clocks on Metal2 to Metal5; TopMetal1 and TopMetal2 carry
# supplies alone
set layers [join $signal_layers -]
set_routing_layers -signal $layers -clock $layers
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# Keep the nets into memory pins whose gates hang on Metal3 off Metal2. The
# sign-off antenna check counts a Metal2 wire at such a pin against its
# gate, which the router's own check does not.
set block [ord::get_db_block]
set upper_gate_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set model [[$iterm getMTerm] getDefaultAntennaModel]
        if {$model eq "NULL"} continue
        set gate_layers [lmap gate [$model getGateArea] { [lindex $gate 1] getName }]
        if {[llength $gate_layers] && [lindex $signal_layers 0] ni $gate_layers} {
            lappend upper_gate_nets [$net getName]
        }
    }
}
set upper_gate_nets [lsort -unique $upper_gate_nets]
puts "global route: [llength $upper_gate_nets] nets into memory pins gated on upper layers, routed on $upper_gate_layers"
hook net_layers $upper_gate_nets $upper_gate_layers

# Route; an overflow stops the stage
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
wire_values global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Raise the core_clk tree to its planned mean. The routed tree has come
# out from 0.10 ns earlier to 0.05 ns later than on the global routes, and
# a padding buffer adds about 0.10 ns, so the padding stops only once the
# estimate reaches the mean. Stopping within half a buffer below it left
# 169 registers under the window's 2.4 ns.
puts [format "global route: core_clk mean register arrival %.3f ns" [register_mean core_clk]]
pad_clock core_clk $mean_target $padding_buffer $padding_limit global_routing

# Count port budgets from the mean of the routed tree
read_timing
wire_values global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the global routes
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental

# Antennas
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/global_route_antennas.txt

# Reports
wire_values global_routing
report_design_area
report_design_area > $report_dir/global_route_area.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_route_electrical.txt

save_stage 8_1_global_route
