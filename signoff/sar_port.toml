include = "signoff/sar_port.limits.toml"
design = "designs/sar_port.json"

[files]
synth = "build/sar_port/1_synth.v"
odb = "build/sar_port/6_final.odb"
gds = "build/sar_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sar_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sar_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition is tested where it stands, so its bench also simulates the calendar SRAMs of the top
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets, derived from the top's spine register stage and line port budgets
[timing]
max_fanout = 8

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cal_*"
modes = ["func"]
input_ns = [-0.7, 2.5]

[[timing.port]]
name = "port_id*"
modes = ["func"]
input_ns = [-0.7, 2.5]

[[timing.port]]
name = "cell_rx_*"
modes = ["func"]
input_ns = [-0.7, 2.5]

[[timing.port]]
name = "grid_read_start"
modes = ["func"]
input_ns = [-0.7, 2.5]

[[timing.port]]
name = "sel_plane"
modes = ["func"]
input_ns = [-0.7, 2.5]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [-0.7, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [-0.7, 2.5]

[[timing.port]]
name = "cell_tx_*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "port_event"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "line_in_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "rst_line_n"
modes = ["func"]
input_ns = [-0.7, 6.0]

[[timing.port]]
name = "line_out_*"
modes = ["func"]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [-0.7, 2.5]

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 6.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.7, 10.0]
output_ns = [0.0, 10.0]

# Netlist structure
[[allow]]
what = "unread_input"
names = ["reg_write_data[*]"]
reason = "the register bus is shared by the whole slice, and the partition's only writable register, PORT_CLEAR, uses bits 1 and 0"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_write_pointer.gray", "u_ingress.u_read_pointer.gray", "u_output.u_write_pointer.gray", "u_output.u_read_pointer.gray"]
reason = "Gray-coded word pointers of the ingress and output FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.overflow_toggle"]
reason = "a dropped ingress word toggles this flag, and the core side counts the edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_start.started", "u_line_start.started"]
reason = "each domain's start flag, which falls with its reset and rises after it, tells the other side when the FIFOs may run"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and the chains are stitched after global placement"
