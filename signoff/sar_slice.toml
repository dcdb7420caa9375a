include = "signoff/sar_slice.limits.toml"
design = "design.json"

# axi_clk is core_clk divided by two at the source, edge-aligned with it
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/sar_slice/1_synth.v"
odb = "build/sar_slice/6_final.odb"
gds = "build/sar_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sar_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sar_slice.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened partition, with views written one corner a session
[[macro]]
name = "sar_port"
lef = "build/sar_port/views/sar_port.lef"
gds = "build/sar_port/6_final.gds"
lib = { slow = "build/sar_port/views/sar_port_slow.lib", typical = "build/sar_port/views/sar_port_typ.lib", fast = "build/sar_port/views/sar_port_fast.lib" }

[timing]
max_fanout = 8

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 7.8]

# Scan ports carry nothing in functional mode. They are held to a short
# budget against their chain's clock so that no path through them is left
# untimed.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.5]

# The tester drives and samples every port at the 40 ns shift rate.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Receive plane crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_plane_rx_a/u_fifo/write_pointer", "u_plane_rx_b/u_fifo/write_pointer"]
reason = "Johnson-coded write pointers of the elastic FIFOs, one bit changing per entry"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking/u_rx_a_reset/stage2", "u_clocking/u_rx_b_reset/stage2"]
reason = "the synchronized receive reset, a level that flushes the FIFO's read side"

[[crossing]]
scheme = "qualified"
from = ["u_plane_rx_a/u_fifo/entry*", "u_plane_rx_b/u_fifo/entry*"]
reason = "FIFO entries, read only at an index that follows the synchronized write pointer"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_axi_n", "rst_line0_n", "rst_line1_n", "rst_line2_n", "rst_line3_n", "rst_rx_a_n", "rst_rx_b_n"]
reason = "asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_axi_n", "rst_line0_n", "rst_line1_n", "rst_line2_n", "rst_line3_n", "rst_rx_a_n", "rst_rx_b_n"]
reason = "in shift the tester drives every reset directly through the synchronizer bypass, at the shift rate"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid, and the top's four chains are stitched after global placement"

# Power feeds
# The chip grid meets the slice at both ends of every TopMetal2 strap, on the
# west and east die edges. Straps are 8 um wide, 100 um apart for each net.
[power]
sources.VDD = [
    ["TopMetal2", 1.0, 96.32], ["TopMetal2", 2367.32, 96.32],
    ["TopMetal2", 1.0, 196.32], ["TopMetal2", 2367.32, 196.32],
    ["TopMetal2", 1.0, 296.32], ["TopMetal2", 2367.32, 296.32],
    ["TopMetal2", 1.0, 396.32], ["TopMetal2", 2367.32, 396.32],
    ["TopMetal2", 1.0, 496.32], ["TopMetal2", 2367.32, 496.32],
    ["TopMetal2", 1.0, 596.32], ["TopMetal2", 2367.32, 596.32],
    ["TopMetal2", 1.0, 696.32], ["TopMetal2", 2367.32, 696.32],
    ["TopMetal2", 1.0, 796.32], ["TopMetal2", 2367.32, 796.32],
    ["TopMetal2", 1.0, 896.32], ["TopMetal2", 2367.32, 896.32],
    ["TopMetal2", 1.0, 996.32], ["TopMetal2", 2367.32, 996.32],
    ["TopMetal2", 1.0, 1096.32], ["TopMetal2", 2367.32, 1096.32],
    ["TopMetal2", 1.0, 1196.32], ["TopMetal2", 2367.32, 1196.32],
    ["TopMetal2", 1.0, 1296.32], ["TopMetal2", 2367.32, 1296.32],
    ["TopMetal2", 1.0, 1396.32], ["TopMetal2", 2367.32, 1396.32],
    ["TopMetal2", 1.0, 1496.32], ["TopMetal2", 2367.32, 1496.32],
    ["TopMetal2", 1.0, 1596.32], ["TopMetal2", 2367.32, 1596.32],
    ["TopMetal2", 1.0, 1696.32], ["TopMetal2", 2367.32, 1696.32],
    ["TopMetal2", 1.0, 1796.32], ["TopMetal2", 2367.32, 1796.32],
    ["TopMetal2", 1.0, 1896.32], ["TopMetal2", 2367.32, 1896.32],
    ["TopMetal2", 1.0, 1996.32], ["TopMetal2", 2367.32, 1996.32],
    ["TopMetal2", 1.0, 2096.32], ["TopMetal2", 2367.32, 2096.32],
    ["TopMetal2", 1.0, 2196.32], ["TopMetal2", 2367.32, 2196.32],
    ["TopMetal2", 1.0, 2296.32], ["TopMetal2", 2367.32, 2296.32],
    ["TopMetal2", 1.0, 2396.32], ["TopMetal2", 2367.32, 2396.32],
    ["TopMetal2", 1.0, 2496.32], ["TopMetal2", 2367.32, 2496.32],
    ["TopMetal2", 1.0, 2596.32], ["TopMetal2", 2367.32, 2596.32],
    ["TopMetal2", 1.0, 2696.32], ["TopMetal2", 2367.32, 2696.32],
    ["TopMetal2", 1.0, 2796.32], ["TopMetal2", 2367.32, 2796.32],
    ["TopMetal2", 1.0, 2896.32], ["TopMetal2", 2367.32, 2896.32],
]
sources.VSS = [
    ["TopMetal2", 1.0, 84.32], ["TopMetal2", 2367.32, 84.32],
    ["TopMetal2", 1.0, 184.32], ["TopMetal2", 2367.32, 184.32],
    ["TopMetal2", 1.0, 284.32], ["TopMetal2", 2367.32, 284.32],
    ["TopMetal2", 1.0, 384.32], ["TopMetal2", 2367.32, 384.32],
    ["TopMetal2", 1.0, 484.32], ["TopMetal2", 2367.32, 484.32],
    ["TopMetal2", 1.0, 584.32], ["TopMetal2", 2367.32, 584.32],
    ["TopMetal2", 1.0, 684.32], ["TopMetal2", 2367.32, 684.32],
    ["TopMetal2", 1.0, 784.32], ["TopMetal2", 2367.32, 784.32],
    ["TopMetal2", 1.0, 884.32], ["TopMetal2", 2367.32, 884.32],
    ["TopMetal2", 1.0, 984.32], ["TopMetal2", 2367.32, 984.32],
    ["TopMetal2", 1.0, 1084.32], ["TopMetal2", 2367.32, 1084.32],
    ["TopMetal2", 1.0, 1184.32], ["TopMetal2", 2367.32, 1184.32],
    ["TopMetal2", 1.0, 1284.32], ["TopMetal2", 2367.32, 1284.32],
    ["TopMetal2", 1.0, 1384.32], ["TopMetal2", 2367.32, 1384.32],
    ["TopMetal2", 1.0, 1484.32], ["TopMetal2", 2367.32, 1484.32],
    ["TopMetal2", 1.0, 1584.32], ["TopMetal2", 2367.32, 1584.32],
    ["TopMetal2", 1.0, 1684.32], ["TopMetal2", 2367.32, 1684.32],
    ["TopMetal2", 1.0, 1784.32], ["TopMetal2", 2367.32, 1784.32],
    ["TopMetal2", 1.0, 1884.32], ["TopMetal2", 2367.32, 1884.32],
    ["TopMetal2", 1.0, 1984.32], ["TopMetal2", 2367.32, 1984.32],
    ["TopMetal2", 1.0, 2084.32], ["TopMetal2", 2367.32, 2084.32],
    ["TopMetal2", 1.0, 2184.32], ["TopMetal2", 2367.32, 2184.32],
    ["TopMetal2", 1.0, 2284.32], ["TopMetal2", 2367.32, 2284.32],
    ["TopMetal2", 1.0, 2384.32], ["TopMetal2", 2367.32, 2384.32],
    ["TopMetal2", 1.0, 2484.32], ["TopMetal2", 2367.32, 2484.32],
    ["TopMetal2", 1.0, 2584.32], ["TopMetal2", 2367.32, 2584.32],
    ["TopMetal2", 1.0, 2684.32], ["TopMetal2", 2367.32, 2684.32],
    ["TopMetal2", 1.0, 2784.32], ["TopMetal2", 2367.32, 2784.32],
    ["TopMetal2", 1.0, 2884.32], ["TopMetal2", 2367.32, 2884.32],
]
