# Detailed route and fill

# Violations left after this many iterations stop the run
set route_iterations 64

# Fill: plain fill cells alone, since the decap cells break Metal1 spacing
# (M1.b) beside some cells
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Cells of the memories' layouts that are empty on purpose
set gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
