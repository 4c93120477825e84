# Global route

# Share of each layer's tracks kept back from the global router. Metal2 and
# Metal3 carry the cells' pin access, and crowding them slows the detailed
# router most; the upper layers keep little back.
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

# Layers of the nets into memory pins whose gates hang above Metal2
set upper_gate_layers Metal3-Metal5

# Antenna repair
set antenna_diode sg13g2_antennanp
set antenna_ratio_margin 10

# Repair and power recovery on the global routes. The setup margin covers
# the most that the global routes' estimate read above sign-off at any
# endpoint of the finished layout (floorplan note, section Timing margins).
set route_setup_margin 0.15
set route_hold_margin 0.1
