# ECO rounds

# Slack that a repair aims to keep in hand once a report shows a miss. The
# layout tool read the base layout's slack within a few picoseconds of
# sign-off's with sign-off's own parasitics, so the margins are small.
set eco_setup_margin 0.05
set eco_hold_margin 0.05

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
