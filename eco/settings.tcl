# ECO rounds

# Defaults of every round, which a round's own file may change

# Slack that a repair aims to keep in hand once a report shows a miss.
# Both are nil, so that only failing ends are repaired: a hold margin of
# 0.05 ns took 5,334 buffers (3.7% of the cell area) for ends that already
# met hold.
set eco_setup_margin 0.0
set eco_hold_margin 0.0

# Moves of the setup repair, resizing clock buffers where skew causes a
# miss, and repair of slew, capacitance and fanout
set eco_setup_moves {size buffer}
set eco_clock_buffers 1
set eco_limits 1

# Failing paths examined for a clock that comes early at a memory or a
# port register
set eco_skew_paths 200

# Antenna repair and the detailed routes that follow it
set eco_antenna_passes 3

# Parasitics that sign-off extracts, by this flow's corner name
set eco_spef_names {
    slow slow_1p08V_125C
    fast fast_1p32V_m40C
}
