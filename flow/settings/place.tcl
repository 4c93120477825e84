# Placement

# Target density of the global placement; the band holds the logic at
# about a fifth of its area, so this keeps units together rather than
# spread over the whole band
set place_density 0.55

# Repair. Sign-off's slow corner carries 1.12 times the nominal wire
# capacitance, which the estimates and the flow's extraction leave out, so
# the slew and capacitance limits keep 15% in hand at every stage, also
# after setup repair, which keeps only the limits themselves. With nothing
# in hand a nand4_1 on a 900 um net read 2.70 ns of slew in sign-off
# against a limit of 2.507, and an inv_1 of setup repair drove 344 fF
# against 300.
set port_buffer sg13g2_buf_4
set slew_margin 15
set cap_margin 15
set setup_margin 0.0

# Paths of each group in the timing reports
set report_paths 10

# Slack under which the timing reports list every endpoint, setup and hold
set endpoint_bound 3.0
set hold_endpoint_bound 0.5
