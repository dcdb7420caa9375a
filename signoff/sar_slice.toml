include = "signoff/sar_slice.limits.toml"
design = "design.json"

# The decks take long on a 7 mm2 die.
patience = 4

# axi_clk is core_clk divided by two at the source, edge-aligned with it
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/sar_slice/1_synth.v"
odb = "build/sar_slice/6_final.odb"
gds = "build/sar_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sar_slice.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# In shift the partitions' scan clock passes their root balance delay by, so
# this mode reads the partition's shift views, at corners of their own with
# the kit's libraries and RC.
[[mode]]
name = "shift"
sdc = ["constraints/sar_slice.shift.sdc"]
corners = ["shift_slow", "shift_fast"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[corner]]
name = "shift_slow"
role = "slow"
rc = "max"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "shift_fast"
role = "fast"
rc = "min"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The hardened partition, with views written one corner and mode a session
[[macro]]
name = "sar_port"
lef = "build/sar_port/views/sar_port.lef"
gds = "build/sar_port/6_final.gds"
# The partition's own sign-off run, which the checks levels and lvs read
report = "build/sar_port/signoff_full/report.json"
lib = { slow_1p08V_125C = "build/sar_port/views/sar_port_slow.lib", typ_1p20V_25C = "build/sar_port/views/sar_port_typ.lib", fast_1p32V_m40C = "build/sar_port/views/sar_port_fast.lib", shift_slow = "build/sar_port/views/sar_port_shift_slow.lib", shift_fast = "build/sar_port/views/sar_port_shift_fast.lib" }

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
reason = "FIFO entries, passed on only once the synchronized write pointer has moved past their index (at depth 4 an entry read at the pointer itself is dropped unless the pointer has moved on by the cycle in which it leaves)"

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
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[*]", "s_axi_arprot[*]"]
reason = "registers are 32-bit words at word-aligned addresses, so address bits 1 and 0 are ignored, and the slice has no protection levels, so AxPROT is ignored, both as the interface document states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid, and the top's four chains are stitched after global placement"

# Power feeds
# The chip grid meets the slice at both ends of every TopMetal2 strap, on the
# west and east die edges. The points are read from the grid by
# flow/sar_slice/power_sources.tcl.
[power]
sources.VDD = [
    ["TopMetal2", 1.00, 49.24],
    ["TopMetal2", 2414.36, 49.24],
    ["TopMetal2", 1.00, 149.24],
    ["TopMetal2", 2414.36, 149.24],
    ["TopMetal2", 1.00, 249.24],
    ["TopMetal2", 2414.36, 249.24],
    ["TopMetal2", 1.00, 349.24],
    ["TopMetal2", 2414.36, 349.24],
    ["TopMetal2", 1.00, 449.24],
    ["TopMetal2", 2414.36, 449.24],
    ["TopMetal2", 1.00, 549.24],
    ["TopMetal2", 2414.36, 549.24],
    ["TopMetal2", 1.00, 649.24],
    ["TopMetal2", 2414.36, 649.24],
    ["TopMetal2", 1.00, 749.24],
    ["TopMetal2", 2414.36, 749.24],
    ["TopMetal2", 1.00, 849.24],
    ["TopMetal2", 2414.36, 849.24],
    ["TopMetal2", 1.00, 949.24],
    ["TopMetal2", 2414.36, 949.24],
    ["TopMetal2", 1.00, 1049.24],
    ["TopMetal2", 2414.36, 1049.24],
    ["TopMetal2", 1.00, 1149.24],
    ["TopMetal2", 2414.36, 1149.24],
    ["TopMetal2", 1.00, 1249.24],
    ["TopMetal2", 2414.36, 1249.24],
    ["TopMetal2", 1.00, 1349.24],
    ["TopMetal2", 2414.36, 1349.24],
    ["TopMetal2", 1.00, 1449.24],
    ["TopMetal2", 2414.36, 1449.24],
    ["TopMetal2", 1.00, 1549.24],
    ["TopMetal2", 2414.36, 1549.24],
    ["TopMetal2", 1.00, 1649.24],
    ["TopMetal2", 2414.36, 1649.24],
    ["TopMetal2", 1.00, 1749.24],
    ["TopMetal2", 2414.36, 1749.24],
    ["TopMetal2", 1.00, 1849.24],
    ["TopMetal2", 2414.36, 1849.24],
    ["TopMetal2", 1.00, 1949.24],
    ["TopMetal2", 2414.36, 1949.24],
    ["TopMetal2", 1.00, 2049.24],
    ["TopMetal2", 2414.36, 2049.24],
    ["TopMetal2", 1.00, 2149.24],
    ["TopMetal2", 2414.36, 2149.24],
    ["TopMetal2", 1.00, 2249.24],
    ["TopMetal2", 2414.36, 2249.24],
    ["TopMetal2", 1.00, 2349.24],
    ["TopMetal2", 2414.36, 2349.24],
    ["TopMetal2", 1.00, 2449.24],
    ["TopMetal2", 2414.36, 2449.24],
    ["TopMetal2", 1.00, 2549.24],
    ["TopMetal2", 2414.36, 2549.24],
    ["TopMetal2", 1.00, 2649.24],
    ["TopMetal2", 2414.36, 2649.24],
    ["TopMetal2", 1.00, 2749.24],
    ["TopMetal2", 2414.36, 2749.24],
    ["TopMetal2", 1.00, 2849.24],
    ["TopMetal2", 2414.36, 2849.24],
    ["TopMetal2", 1.00, 2949.24],
    ["TopMetal2", 2414.36, 2949.24],
]
sources.VSS = [
    ["TopMetal2", 1.00, 37.24],
    ["TopMetal2", 2414.36, 37.24],
    ["TopMetal2", 1.00, 137.24],
    ["TopMetal2", 2414.36, 137.24],
    ["TopMetal2", 1.00, 237.24],
    ["TopMetal2", 2414.36, 237.24],
    ["TopMetal2", 1.00, 337.24],
    ["TopMetal2", 2414.36, 337.24],
    ["TopMetal2", 1.00, 437.24],
    ["TopMetal2", 2414.36, 437.24],
    ["TopMetal2", 1.00, 537.24],
    ["TopMetal2", 2414.36, 537.24],
    ["TopMetal2", 1.00, 637.24],
    ["TopMetal2", 2414.36, 637.24],
    ["TopMetal2", 1.00, 737.24],
    ["TopMetal2", 2414.36, 737.24],
    ["TopMetal2", 1.00, 837.24],
    ["TopMetal2", 2414.36, 837.24],
    ["TopMetal2", 1.00, 937.24],
    ["TopMetal2", 2414.36, 937.24],
    ["TopMetal2", 1.00, 1037.24],
    ["TopMetal2", 2414.36, 1037.24],
    ["TopMetal2", 1.00, 1137.24],
    ["TopMetal2", 2414.36, 1137.24],
    ["TopMetal2", 1.00, 1237.24],
    ["TopMetal2", 2414.36, 1237.24],
    ["TopMetal2", 1.00, 1337.24],
    ["TopMetal2", 2414.36, 1337.24],
    ["TopMetal2", 1.00, 1437.24],
    ["TopMetal2", 2414.36, 1437.24],
    ["TopMetal2", 1.00, 1537.24],
    ["TopMetal2", 2414.36, 1537.24],
    ["TopMetal2", 1.00, 1637.24],
    ["TopMetal2", 2414.36, 1637.24],
    ["TopMetal2", 1.00, 1737.24],
    ["TopMetal2", 2414.36, 1737.24],
    ["TopMetal2", 1.00, 1837.24],
    ["TopMetal2", 2414.36, 1837.24],
    ["TopMetal2", 1.00, 1937.24],
    ["TopMetal2", 2414.36, 1937.24],
    ["TopMetal2", 1.00, 2037.24],
    ["TopMetal2", 2414.36, 2037.24],
    ["TopMetal2", 1.00, 2137.24],
    ["TopMetal2", 2414.36, 2137.24],
    ["TopMetal2", 1.00, 2237.24],
    ["TopMetal2", 2414.36, 2237.24],
    ["TopMetal2", 1.00, 2337.24],
    ["TopMetal2", 2414.36, 2337.24],
    ["TopMetal2", 1.00, 2437.24],
    ["TopMetal2", 2414.36, 2437.24],
    ["TopMetal2", 1.00, 2537.24],
    ["TopMetal2", 2414.36, 2537.24],
    ["TopMetal2", 1.00, 2637.24],
    ["TopMetal2", 2414.36, 2637.24],
    ["TopMetal2", 1.00, 2737.24],
    ["TopMetal2", 2414.36, 2737.24],
    ["TopMetal2", 1.00, 2837.24],
    ["TopMetal2", 2414.36, 2837.24],
    ["TopMetal2", 1.00, 2937.24],
    ["TopMetal2", 2414.36, 2937.24],
]
