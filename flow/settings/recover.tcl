# Power recovery

# Buffers that setup repair put in, by the names that it gives them.
# Those that repair put in for slew, capacitance, fanout or hold stay.
set recover_buffer_names {rebuffer* split*}

# Buffers are taken out where their output has this much setup slack at
# the slow corner on the global routes. A buffer takes 0.05 to 0.3 ns out
# of a path, and the setup repair that follows mends any path that falls
# under the margin.
set recover_buffer_slack 1.0

# Buffers that feed an end this close to its hold limit at the slow corner
# stay, since they mostly serve hold at the fast corner
set recover_hold_keep 0.4

# Share of the paths with slack that recovery may slow, in percent
set recover_share 100
