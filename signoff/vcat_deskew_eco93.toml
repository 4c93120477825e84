include = ["signoff/vcat_deskew_eco93.limits.toml", "signoff/vcat_deskew.power.toml"]
design = "design.json"

# Layout folders of the frozen base and of the ECO stepping, which the
# 93.31 MHz speed grade takes
[vars]
base = "build/vcat_deskew"
eco = "build/vcat_deskew_stepping"

[files]
synth = "$base/synth.v"
def = "$eco/final.def"
gds = "$eco/final.gds"

# Timing ECO rounds on the routed base database
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = []
reason = "timing rounds may resize clock buffers, and any that a round resizes are listed here"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func_eco93.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chained by location after global placement"

# Scan ports in functional mode, on the clock of their chain
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Byte address bits below the 32-bit word
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "the register map is word aligned, so the two lowest byte address bits are ignored (interface specification, APB port)"

# Clock-domain crossings of functional mode
[[crossing]]
scheme = "synchroniser"
from = ["alarm_toggle", "u_apb_regs.mb_request", "u_controller.core_ready", "u_controller.mb_acknowledge"]
reason = "the alarm toggle, the mailbox request and acknowledge and the core-ready level each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
reason = "asynchronous assertion, release through the APB reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.mb_command_write", "u_apb_regs.mb_addr", "u_apb_regs.mb_wdata"]
to = ["u_controller.command_write", "u_controller.command_index", "u_controller.command_space", "u_controller.command_data"]
reason = "the APB side holds the mailbox command from its request until the acknowledge, and the core copies it once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_controller.mb_rdata", "u_controller.mb_error"]
to = ["u_apb_regs.mb_result", "u_apb_regs.mb_failed", "u_apb_regs.u_result_gate.u_cell.GATE"]
reason = "the core holds the mailbox result and error from its acknowledge until the next request, and the APB side loads them once the synchronized acknowledge is seen"

# Power and IR drop from the workload at the speed grade's clock
[power]
workload = "test=workload +period_ns=10.716"
