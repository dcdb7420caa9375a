# Basilica-SAR

Basilica-SAR is a four-port segmentation and reassembly slice for a TDM cell
fabric in a metro OTN/SONET cross-connect. Each line port carries one STS-48 or
ODU1 client, cuts it into 64-byte cells sent in its slots of a 256-slot grid on
two redundant fabric planes, and on the way back aligns both planes by slot
position, keeps one and returns the client words. The slice is built in IHP
SG13G2 at 140 MHz as four hardened `sar_port` partitions under a `sar_slice`
top, with 20 SRAMs in all.

![sar_slice after placement](runs/sar_slice_place.png)

The design is **not signed off**. Both levels are placed; clock trees, routing
and the full sign-off runs are in progress, and every open item is listed in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput per port (`bench_port_mbps`) | at least 2,499 Mb/s | 2,559.8 Mb/s | bench-1, 7218be0 | met in RTL simulation |
| Placed setup, `sar_port`, slow corner | WNS no worse than -0.357 ns | +0.65 ns | port-place-1, 7fb1d2d | met (placement only) |
| Placed setup, `sar_slice`, slow corner | WNS no worse than -0.357 ns | -0.14 ns | slice-place-1, efa67ad | met (placement only) |
| Partition utilization | 52% | 52.0% at floorplan, 53.4% placed | port-place-1, 7fb1d2d | met |
| Partition aspect | 1.4 : 1 | 1.40 (core 934.08 x 1,307.88 um) | port-place-1, 7fb1d2d | met |
| Top aspect | 1.25 : 1 | 1.250 (die 2,368.32 x 2,959.74 um) | slice-place-1, efa67ad | met |
| Plain channel between partitions | under 40 um | 30.24 um | slice-place-1, efa67ad | met |
| Cells, partition / top | estimates 15,000 / 12,000 | 8,021 / 11,946 at first synthesis | 7fb1d2d / efa67ad | estimate corrected for the partition |
| Setup at slow, hold at slow and fast, both modes | no negative slack | not run | | open |
| core_clk insertion delay | 5.1 ns from the top, 2.7 ns in a partition | not run | | open |
| Other clocks' insertion delay | 2.7 ns per level, 4.6 ns in all | not run | | open |
| Skew | 0.6 ns in a partition domain, 0.8 ns through the hierarchy | not run | | open |
| Hold buffers | at most 10% of cell area per level | not run | | open |
| Static IR drop | 2% partition, 1% top | not run | | open |
| DRC, LVS | clean | not run | | open |

Figures from placement use ideal clocks and estimated wires. The SRAM timing
comes from the kit's Liberty views. Run records are in `runs/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: a
level is signed off only when `signoff run signoff/NAME.toml` ends in
SIGNOFF PASS. It also needs OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (in
`$PDK_ROOT/ihp-sg13g2`), and rumur for `make model`.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (bench, mutants) of both levels, both levels placed, `signoff run --early` on each, and the floorplan and scan checks |
| `make port` | `sar_port` from RTL through the project's own stages |
| `make abstract-port` | the partition's LEF and Liberty (slow, typical, fast, one corner per session) |
| `make slice` | `sar_slice` from RTL through placement, with the partitions as blocks |
| `make xcheck` | four-state reset simulation of the top RTL in Icarus |
| `make scan-shift-port`, `make scan-shift-slice` | shift through every scan chain of the stitched netlists |
| `make model` | the Murphi model of the plane switch rule (outside CI) |

Everything is built under `build/`, which the repository never holds.

## Documents

- `doc/plan.rst`: the specification, with sizes, margins, floorplan and clocking
- `doc/interface.rst`: ports, registers and the timing visible at the ports
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/model.rst`: what the Murphi model checks and leaves out
- `runs/index.rst`: the runs and their records
