# Floorplan

# Core outline, derived in the floorplan note: 9,022 sites by 716 rows
set core_width 4330.56
set core_height 2706.48

# Ring between core and die, for the pins' wires
set die_margin_x 9.60
set die_margin_y 7.56

# Rows between a bank's pin edge and the state memories, for the bank
# ports' capture registers and byte select
set capture_strip 150.0

# Memories by instance name: the pattern's number orders them
set bank_pattern {bank\w*?[_\[](\d+)}
set write_state_pattern {write_state\w*?[_\[](\d+)}
set read_state_pattern {read_state\w*?[_\[](\d+)}

# Keep-out around every memory
set macro_halo 10.0

# Pins: each edge's groups share its open stretch in this order
set pin_groups {
    left   {pp_*}
    right  {dm_*}
    right  {lr_*}
    bottom {apb_*}
    bottom {core_clk core_rst_n}
    top    {scan_*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pin_spacing_tracks 4

# Targets that the floorplan check holds the placed design to: the ratio and
# utilization of the finished block, with the area that the clock tree and
# the later repairs are expected to add to the placed cells
set outline_ratio 1.6
set outline_ratio_tolerance 0.1
set target_utilization 0.52
set utilization_tolerance 0.03
set growth_after_placement 0.10
