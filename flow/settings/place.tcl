# Placement

# Target density of the global placement; the band holds the logic at
# about a fifth of its area, so this keeps units together rather than
# spread over the whole band
set place_density 0.55

# Repair
set port_buffer sg13g2_buf_4
set slew_margin 10
set cap_margin 10
set setup_margin 0.0

# Paths of each group in the timing reports
set report_paths 10

# Slack under which the timing reports list every endpoint, setup and hold
set endpoint_bound 3.0
set hold_endpoint_bound 0.5
