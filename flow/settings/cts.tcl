# Clock tree

# Leaves drive at most eight pins, the fanout limit of the libraries
set clock_leaf_size 8

# Layer whose values estimate clock wires while the tree is built; the
# platform's own clock values are about four times as resistive as the
# global routes come out
set clock_wire_layer Metal4

# Slew aimed at on the register clock pins at the slow corner. Sign-off
# read the slowest clock pin at 0.12 ns at the typical corner, where it
# allows 0.15 ns.
set clock_max_slew 0.20

# Skew bound given to the tree builder
set clock_max_skew 0.20

# The first buffer of the core_clk tree stands in the band straight above
# the B1/B2 gap, at most this far beside the gap and above the band's
# lower edge
set clock_root_reach 200.0

# Insertion at the slow corner, register clock pins and memory clock pins
set insertion_limit 3.0
set skew_limit 0.6
set register_window {2.4 3.0}
set mean_target 2.7
set mean_tolerance 0.15

# Buffers that raise the insertion of the whole tree when its mean comes
# out early, put between the clock port and the first buffer of the tree
set padding_buffer sg13g2_buf_2
set padding_limit 12

# Bank sub-trees: one buffer for each bank feeds the bank's clock pin
# through two buffers and its 64 capture registers through two mid
# buffers and eight leaves of eight, so that both ends lie three stages
# down and every net stays within the fanout limit
set bank_root_buffer sg13g2_buf_8
set bank_mid_buffer sg13g2_buf_8
set bank_leaf_buffer sg13g2_buf_4
set bank_capture_count 64
set bank_skew_limit 0.15

# Sizes tried for the two buffers ahead of a bank clock pin, feed then pin,
# to bring its arrival nearest that of the capture registers
set bank_pin_sizes {
    {sg13g2_buf_2 sg13g2_buf_2}
    {sg13g2_buf_1 sg13g2_buf_2}
    {sg13g2_buf_2 sg13g2_buf_1}
    {sg13g2_buf_1 sg13g2_buf_1}
    {sg13g2_buf_4 sg13g2_buf_2}
    {sg13g2_buf_4 sg13g2_buf_4}
}

# Repair after the tree. The setup margin covers the most that this
# stage's estimate read above sign-off at any endpoint of the finished
# layout (floorplan note, section Timing margins). The memories ask about
# 1 ns of hold at the slow corner on data and address, and hold into them
# needs 0.1 ns in hand.
set post_tree_setup_margin 0.10
set post_tree_hold_margin 0.1

# Hold margin at the fast corner. It covers the most that the global
# routes' estimate read above sign-off at a memory input (floorplan note,
# section Timing margins); 0.1 left a state memory input 14 ps short.
set fast_hold_margin 0.15
