# VCAT/LCAS deskew engine 93.31 MHz speed grade sign-off limits
kind = "block"
kit = "ihp-sg13g2"

# Ceiling of twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 2.0

# Signals up to Metal5, supplies up to TopMetal1, since TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock at 93.31 MHz (24/5 of the 19.44 MHz reference) with 3% setup uncertainty
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.716
uncertainty_ns = [0.050, 0.322]

# APB clock at 50 MHz
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.050, 0.600]

# Scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.050, 1.200]

# Pointer processor inputs
[[timing.port]]
name = "pp_*"
modes = ["func"]
input_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Demapper credit inputs
[[timing.port]]
name = "dm_credit*"
modes = ["func"]
input_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Demapper outputs
[[timing.port]]
name = "dm_*"
modes = ["func"]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

# LCAS report outputs, routed across the chip
[[timing.port]]
name = "lr_*"
modes = ["func"]
output_pct = [0.0, 55.0]
driver = "sg13g2_buf_4"
load_ff = 10

# APB3
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Clocks, resets, scan and every port in shift
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Full VC-12 load of 252 members with 34 payload bytes a frame each
[[goal]]
figure = "bench_payload_bytes_per_frame"
min = 8568

# Outline at 52% utilization: the frozen netlist's finished cells (1,090,400 um2)
# and memories (4,836,970 um2) over a 1.6:1 core of 4,271.04 x 2,668.68 um,
# with the die's pin margins, give 11,514,146 um2; rounding to rows and sites
# is allowed for
[[goal]]
figure = "die_area_um2"
max = 11560000
