# Floorplan

# Core outline, derived in the floorplan note: 8,898 sites by 706 rows
set core_width 4271.04
set core_height 2668.68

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

# Targets that the floorplan check holds the layout to: the ratio and the
# utilization of the finished block. On a placed design the check projects
# the finished area with the growth from placement to the routed cells that
# run signoff_first measured (1,022,228 to 1,090,400 um2).
set outline_ratio 1.6
set outline_ratio_tolerance 0.1
set target_utilization 0.52
set utilization_tolerance 0.01
set growth_after_placement 0.067
