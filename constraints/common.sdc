# Ports, resets and crossings of both modes

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at this block's registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Neighbor offset
# The pointer processor and the demapper clock their port registers at
# 3.0 ns at the slow corner, later than this block's mean. The difference
# lengthens input paths and shortens output hold, so it is added there only.
# Before the tree the planned mean of 2.7 ns stands in. At another corner
# it scales with this block's insertion there, assuming the slow-corner
# mean no lower than 2.4 ns, the earliest register that the tree allows.
set neighbor_insertion 3.0
set core_mean [mean_clock_arrival core_clk]
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
if {$core_mean == 0.0} {
    set neighbor_offset [expr {$neighbor_insertion - 2.7}]
} elseif {$corner_role eq "slow"} {
    set neighbor_offset [expr {max(0.0, $neighbor_insertion - $core_mean)}]
} else {
    set neighbor_offset [expr {$core_mean * ($neighbor_insertion / 2.4 - 1.0)}]
}

# core_clk: pointer processor (west)
set pp_inputs [get_ports {pp_valid pp_data[*] pp_member[*] pp_fs pp_ovh pp_k4}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period + $neighbor_offset}] $pp_inputs
set_input_delay {*}$core_edge -min 0.0 $pp_inputs

# core_clk: demapper (east)
set dm_inputs [get_ports {dm_credit dm_credit_group[*]}]
set_input_delay {*}$core_edge -max [expr {0.45 * $core_period + $neighbor_offset}] $dm_inputs
set_input_delay {*}$core_edge -min 0.0 $dm_inputs
set dm_outputs [get_ports {dm_ready dm_valid dm_data[*] dm_group[*]}]
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $dm_outputs
set_output_delay {*}$core_edge -min [expr {-$neighbor_offset}] $dm_outputs

# core_clk: LCAS report (east)
set lr_outputs [get_ports {lr_valid lr_group[*] lr_member[*] lr_sq[*] lr_status lr_in_group lr_rs_ack lr_rx_mst[*] lr_rx_mst_base[*] lr_rx_rs_ack}]
set_output_delay {*}$core_edge -max [expr {0.55 * $core_period}] $lr_outputs
set_output_delay {*}$core_edge -min 0.0 $lr_outputs

# core_clk: scan chains 0 to 7 (north)
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# apb_clk: APB3 (south)
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr apb_irq}]
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# apb_clk: scan chain 8 (north)
set_input_delay {*}$apb_edge -max [expr {0.40 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max [expr {0.40 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[8]}]

# Resets
# core_rst_n asserts asynchronously and has no clock. Bound its paths to the
# registers that it clears (through the synchronizer, or straight in scan
# mode) to one core period, and check no hold on them, since the release
# is taken through the synchronizer in functional mode and by the tester's
# own sequence in scan mode.
set_max_delay $core_period -from [get_ports core_rst_n] -ignore_clock_latency
# No hold on core_rst_n, for the reason above.
set_false_path -hold -from [get_ports core_rst_n]
# apb_rst_n likewise, bounded to one APB period.
set_max_delay $apb_period -from [get_ports apb_rst_n] -ignore_clock_latency
# No hold on apb_rst_n, as for core_rst_n.
set_false_path -hold -from [get_ports apb_rst_n]

# Crossings between core_clk and apb_clk
# The clocks are asynchronous. Each signal that crosses enters a two-stage
# synchronizer, or is a word held stable behind a synchronized handshake.
# Bound every crossing to one core period, the shorter one, so that the bits
# of a word arrive within a cycle of each other, and check no hold, which
# the synchronizer makes meaningless.
set_max_delay $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk] -ignore_clock_latency
# The same bound from apb_clk to core_clk.
set_max_delay $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk] -ignore_clock_latency
# No hold from core_clk to apb_clk, for the reason above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold from apb_clk to core_clk, for the reason above.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
