# Basilica-SAR

Basilica-SAR is a four-port segmentation and reassembly slice for a TDM cell
fabric in a metro OTN/SONET cross-connect. Each line port carries one STS-48 or
ODU1 client, cuts it into 64-byte cells sent in its slots of a 256-slot grid on
two redundant fabric planes, and on the way back aligns both planes by slot
position, keeps one and returns the client words. The slice is built in IHP
SG13G2 at 140 MHz as four hardened `sar_port` partitions under a `sar_slice`
top, with 20 SRAMs in all.

![sar_slice routed](runs/sar_slice_routed.png)

The design is **not signed off**. The partition `sar_port` ends SIGNOFF PASS
(run port-final-5, 491afc4), after two rounds of repair on extracted wires
took its setup from -0.554 ns to +0.050 ns. The top `sar_slice` has been
routed to GDS and through its first full sign-off run (slice-final-1,
2b6327b), which is open: setup misses by up to 2.45 ns on paths that the
shift-mode hold repair lengthened, 219 nets break an antenna rule because the
layout was finished without an antenna round, four NWell spacing markers sit
at the calendar SRAMs, and the top has no repair on extracted wires yet.
After a later change to the partition's assertions the partition passed a
whole run again (port-final-6, SIGNOFF PASS with its recorded figures). Every
open item is listed in `signoff/pending`, and the causes are in
`runs/slice_final_1.rst`.

**RTL freeze.** The RTL is frozen at commit 60d654d. From then on `make ci`
runs coverage (90% of lines and branches at both levels) on every landing,
and an RTL change needs a reason from a report, a review finding or a
failing test. One change has been made since, to the partition's assertions
only (1304c0f), for the top's failing gate-level simulation (design review
row 23).

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput per port (`bench_port_mbps`) | at least 2,499 Mb/s | 2,559.9 Mb/s | bench, 4d75dd8 | met in RTL simulation |
| Testbench, coverage | all runs pass; 90% lines and branches | 8 of 8 runs; partition 100% lines and branches; top 99.4% and 99.3% | port-final-5, 491afc4; slice-final-1, 2b6327b | met |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 27 and 17; top 24 and 17 | port-final-5; slice-final-1 | open at the top (survivors analysed in `signoff/pending`) |
| Placed setup, `sar_port`, slow corner | WNS no worse than -0.357 ns | +0.65 ns | port-place-1, 7fb1d2d | met |
| Placed setup, `sar_slice`, slow corner | WNS no worse than -0.357 ns | -0.14 ns | slice-place-1, efa67ad | met |
| Setup at slow, `sar_port`, routed | no negative slack | +0.050 ns | port-final-5, 491afc4 | met, signed off |
| Hold at slow, typical and fast, both modes, `sar_port` | no negative slack | +0.081 ns | port-final-5, 491afc4 | met, signed off |
| core_clk insertion delay in a partition | 2.7 ns | 2.660 ns mean at slow | port-final-5, 491afc4 | met |
| core_clk skew in a partition domain | 0.6 ns | 0.529 ns | port-final-5, 491afc4 | met |
| line_clk and scan_clk insertion in a partition | at most 2.7 ns | 0.719 and 2.660 ns | port-final-5, 491afc4 | met |
| Hold buffers, partition | at most 10% of cell area | 6.55% | port-final-5, 491afc4 | met |
| Static IR drop, partition | 2% | 0.084% | port-final-5, 491afc4 | met |
| DRC and LVS, partition | clean | 0 markers, LVS matched | port-final-5, 491afc4 | met |
| core_clk insertion from the top's port | 5.1 ns (4.95 to 5.10) | 4.835 ns mean to the top's registers (clock report); through the hierarchy see flat timing | slice-final-1, 2b6327b | open at the top's registers |
| axi_clk insertion, top | at most 2.7 ns | 2.653 ns mean, 2.667 ns latest | slice-final-1, 2b6327b | met |
| Skew through the hierarchy, other clocks through the hierarchy | 0.8 ns, 4.6 ns | core_clk 0.946 ns with 4.952 ns mean; other clocks 2.67 ns at most in func; scan_clk 4.621 ns latest and 3.636 ns of skew in shift | flat-timing-1, ef86bbf | open |
| scan_clk insertion and skew at the top (shift) | at most 2.7 ns; 0.8 ns | 2.822 ns mean, 0.97 to 3.41 ns | slice-final-1, 2b6327b | open |
| Setup at slow, `sar_slice`, routed | no negative slack | -2.452 ns (117 endpoints) | slice-final-1, 2b6327b | open |
| Hold, `sar_slice`, both modes | no negative slack | func -0.108 ns (slow), -0.087 ns (fast); shift +0.024 ns | slice-final-1, 2b6327b | open in func |
| Hold buffers, top | at most 10% of cell area | 4.93% | slice-final-1, 2b6327b | met |
| Static IR drop, top | 1% | 0.37% | slice-final-1, 2b6327b | met |
| DRC, LVS and antennas at the top | clean | 4 NW.b1 markers, LVS matched, 219 antenna nets | slice-final-1, 2b6327b | open (DRC, antennas) |
| Scan shift through every chain of the routed netlists | every bit in order | 2 chains (partition) and 12 (top) pass | scan-shift-final, 218cc59 | met |
| Partition utilization and aspect | 52%, 1.4 : 1 | 52.0% at floorplan, 1.40 | port-place-1, 7fb1d2d | met |
| Top aspect, channel between partitions | 1.25 : 1, under 40 um | 1.250, 30.24 um | slice-place-1, efa67ad | met |
| Cells, partition / top | estimates 15,000 / 12,000 | 8,021 / 11,946 at first synthesis | 7fb1d2d / efa67ad | partition estimate corrected |

Placed figures use ideal clocks and estimated wires. Every timing figure rests
on the kit's Liberty views of the SRAMs. Power on the workload at the typical
corner is 37.8 mW for one partition (port-final-5) and 216.1 mW for the slice
(slice-final-1), with the activity of the bench's workload run and
glitches left out. Run records are in `runs/`, and `runs/signoff.csv` holds the
partition's signed-off figures as written by `signoff run --record`.

## Tools

The project needs the installed `signoff` command, which is its sign-off: a
level is signed off only when `signoff run signoff/NAME.toml` ends in
SIGNOFF PASS. It also needs OpenROAD, OpenROAD-flow-scripts (in `$FLOW_HOME`),
Yosys, OpenSTA, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit (in
`$PDK_ROOT/ihp-sg13g2`), and rumur for `make model`.

## Building

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: function checks (bench, coverage, mutants) of both levels, the partition placed and held to its floorplan and scan targets, the top synthesized, and `signoff run --early` on each level (15.2 minutes, exit 0, on a clean clone of ccb1755 with an empty HOME) |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own checks (hours; outside CI) |
| `make port` | `sar_port` from RTL to GDS through the project's own stages |
| `make abstract-port` | the partition's LEF and Liberty (slow, typical, fast, one corner per session) |
| `make slice` | `sar_slice` from RTL to GDS, with the partitions as blocks |
| `make clock-report-port`, `make clock-report-slice`, `make flat-timing` | insertion delay, skew and hold-buffer share of each level in both modes; flat timing and clock figures through the hierarchy |
| `make xcheck` | four-state reset simulation of the top RTL in Icarus |
| `make scan-shift-port`, `make scan-shift-slice`, `make scan-shift-final` | shift through every scan chain of the placed netlists, and of both routed levels |
| `make model` | the Murphi model of the plane switch rule (outside CI) |

Everything is built under `build/`, which the repository never holds.

## Documents

- `doc/plan.rst`: the specification, with sizes, margins, floorplan and clocking
- `doc/interface.rst`: ports, registers and the timing visible at the ports
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/model.rst`: what the Murphi model checks and leaves out
- `runs/index.rst`: the runs and their records
