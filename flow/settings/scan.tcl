# Scan

# Each plain flop becomes the scan flop of the same drive and outputs
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
}
set scan_enable_port scan_en

# Chains: the ports of each domain, in chain order
set scan_chains {
    core_clk {0 1 2 3 4 5 6 7}
    apb_clk  {8}
}
set scan_in_port scan_in
set scan_out_port scan_out
set max_chain_length 1250
set chain_balance 1

# Rows of the zigzag in which a chain's stretch of the die is walked
set stitch_row_height 40.0

# Buffer between a chain's last flop and its output port
set scan_out_buffer sg13g2_buf_2
