# Basilica-SAR

Basilica-SAR is a four-port segmentation and reassembly slice for a TDM cell
fabric in a metro OTN/SONET cross-connect. Each line port carries one STS-48 or
ODU1 client, cuts it into 64-byte cells sent in its slots of a 256-slot grid on
two redundant fabric planes, and on the way back aligns both planes by slot
position, keeps one and returns the client words. The slice is built in IHP
SG13G2 at 140 MHz as four hardened `sar_port` partitions under a `sar_slice`
top, with 20 SRAMs in all.

![sar_slice after placement](runs/sar_slice_place.png)

The design is **not signed off**. The partition has been taken to GDS on the
current RTL and through a full sign-off run that ends SIGNOFF OPEN: 26
checks pass, and slack, electrical and record stay open. The top
is placed, its clock trees are built and its routing was running at this
landing. Every open item is listed in `signoff/pending`.

**RTL freeze.** The RTL is frozen at commit 60d654d. From then on `make ci`
runs coverage (90% of lines and branches at both levels) on every landing,
and an RTL change needs a reason from a report, a review finding or a
failing test.

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput per port (`bench_port_mbps`) | at least 2,499 Mb/s | 2,559.9 Mb/s | bench, 4d75dd8 | met in RTL simulation |
| Testbench, coverage | all runs pass; 90% lines and branches | 8 of 8 runs; top 99.2% lines, 98.6% branches; partition 100%, 99.4% | bench, 1aa65d9 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27 and 17; top 24 and 16 | CI run, 2bb7e24 | open at the top |
| Placed setup, `sar_port`, slow corner | WNS no worse than -0.357 ns | +0.65 ns | port-place-1, 7fb1d2d | met |
| Placed setup, `sar_slice`, slow corner | WNS no worse than -0.357 ns | -0.14 ns | slice-place-1, efa67ad | met |
| Setup at slow, `sar_port`, routed | no negative slack | -0.554 ns (40 endpoints) | port-final-3 | open |
| Hold at slow and fast, both modes, `sar_port` | no negative slack | -0.200 ns (slow), -0.089 ns (fast), deskew SRAM inputs | port-final-3 | open |
| core_clk insertion delay in a partition | 2.7 ns | 2.632 ns mean at slow | port-final-3 | met |
| core_clk skew in a partition domain | 0.6 ns | 0.517 ns | port-final-3 | met |
| line_clk and scan_clk insertion in a partition | at most 2.7 ns | 0.704 and 2.632 ns | port-final-3 | met |
| Hold buffers, partition | at most 10% of cell area | 6.04% | port-final-3 | met |
| Static IR drop, partition | 2% | 0.08% | port-final-3 | met |
| DRC and LVS, partition | clean | 0 markers, LVS matched | port-final-3 | met |
| core_clk insertion from the top's port | 5.1 ns | estimate after the top's trees: 5.26 to 5.38 ns to the top's registers, about 5.46 ns through the partitions | slice-cts-1, 1471e44 | open |
| axi_clk insertion, top | at most 2.7 ns | estimate 2.729 ns mean, 2.751 ns latest | slice-cts-1, 1471e44 | open |
| Skew through the hierarchy, other clocks through the hierarchy | 0.8 ns, 4.6 ns | not measured on a routed top | | open |
| Hold buffers, IR drop (1%), DRC and LVS at the top | | not run | | open |
| Partition utilization and aspect | 52%, 1.4 : 1 | 52.0% at floorplan, 1.40 | port-place-1, 7fb1d2d | met |
| Top aspect, channel between partitions | 1.25 : 1, under 40 um | 1.250, 30.24 um | slice-place-1, efa67ad | met |
| Cells, partition / top | estimates 15,000 / 12,000 | 8,021 / 11,946 at first synthesis | 7fb1d2d / efa67ad | partition estimate corrected |

Placed figures use ideal clocks and estimated wires. Every timing figure rests
on the kit's Liberty views of the SRAMs. Power on the workload is 37.7 mW for
one partition at the typical corner (port-final-3). Run records are in `runs/`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: a
level is signed off only when `signoff run signoff/NAME.toml` ends in
SIGNOFF PASS. It also needs OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (in
`$PDK_ROOT/ihp-sg13g2`), and rumur for `make model`.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks (bench, coverage, mutants) of both levels, the partition placed and held to its floorplan and scan targets, the top synthesized, and `signoff run --early` on each level (20.5 minutes on a clean clone of 25095a6) |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own checks (hours; outside CI) |
| `make port` | `sar_port` from RTL to GDS through the project's own stages |
| `make abstract-port` | the partition's LEF and Liberty (slow, typical, fast, one corner per session) |
| `make slice` | `sar_slice` from RTL to GDS, with the partitions as blocks |
| `make clock-report-port`, `make flat-timing` | insertion delay, skew and hold-buffer share of the partition; flat timing and clock figures through the hierarchy |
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
