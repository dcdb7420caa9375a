# Basilica-SAR

Basilica-SAR is a four-port segmentation and reassembly slice for a TDM cell
fabric in a metro OTN/SONET cross-connect. Each line port carries one STS-48 or
ODU1 client, cuts it into 64-byte cells sent in its slots of a 256-slot grid on
two redundant fabric planes, and on the way back aligns both planes by slot
position, keeps one and returns the client words. The slice is built in IHP
SG13G2 at 140 MHz as four hardened `sar_port` partitions under a `sar_slice`
top, with 20 SRAMs in all.

![sar_slice routed](runs/sar_slice_routed.png)

The design is **not signed off**. Commits 33ab82e and 08b45bd change the
top's frame alignment (design review rows 63 and 64: payload markers of
other slots were confirmed before a weak marker of slot 0, and one parity
error could take a plane to a payload marker), with tests that fail before
each change and pass after it. The top laid out on 08b45bd (slice-final-16, `make slice` with the
global-route fix of 45e89ef, to GDS in 6 h 51 min) passes 29 checks of its
sign-off: setup +0.084 ns, hold +0.061 ns, the electrical limits, every DRC
deck, LVS, gate-level simulation, the RTL comparison and levels. It is open
on the mutants (25 of 30 against 26, the same five survivors, argued
unreachable in `signoff/pending`) and therefore its record. Its flat timing
passes setup and hold but misses the project's `scan_clk` limits in shift by
20 ps of insertion (2.720 ns against 2.7) and 25 ps of skew through the
hierarchy, which the clock report shows too; the cause was not traced. The
strict antenna reading passes at both levels. The partition is unchanged
(port-final-19, signed off again at f78f15a on the current bench, SIGNOFF
PASS with port-final-18's figures). Rows of the table below that name
slice-final-14 (IR drop, power) were not restated from slice-final-16
(`runs/slice_final_16.rst`).

The partition `sar_port` (run port-final-18, rebuilt from an empty folder
with the same figures as port-final-17) ends SIGNOFF PASS and meets every
limit of its own clock report in both modes; its figures are in
`runs/signoff.csv`, written by `signoff run --record`.

The earlier top slice-final-14 (13968b3, `runs/slice_final_14.rst`) passed
28 checks with the same open items, and its strict antenna reading failed on
one gate; slice-final-16 replaces it.
Every open sign-off item is listed in `signoff/pending`, and the records are `runs/slice_final_16.rst`, `runs/slice_final_15.rst`, `runs/slice_final_14.rst`, `runs/slice_final_13.rst`, `runs/slice_final_12.rst`, `runs/slice_final_11.rst`, `runs/slice_final_10.rst`,
`runs/slice_final_9.rst`,
`runs/slice_final_8.rst`, `runs/slice_final_6.rst` and
`runs/port_final_10.rst`.

No release has been cut from slice-final-14. **Release 1.2** is the commit tagged `v1.2` (record: `runs/release_1_2.rst`):
the partition port-final-17, which passes `signoff run --release`, and the
top slice-final-13, which is not signed off (mutants and record open).
`make handoff` built their views, netlists, SPEF, constraints and clock
reports into `build/handoff/` at f029679, whose flow is that of the tag.
`doc/integration.rst` gives their figures. Release 1.1 (a0528f0,
`runs/release_1_1.rst`) carried port-final-13 and slice-final-9; release 1.0
(e1e5258, `runs/release_1_0.rst`) the same partition and slice-final-4a,
which missed setup, hold and its electrical limits.

**RTL freeze.** The RTL is frozen at commit 60d654d. From then on `make ci`
runs coverage (90% of lines and branches at both levels) on every landing,
and an RTL change needs a reason from a report, a review finding or a
failing test. Changes since: the partition's assertions only (1304c0f,
design review row 23); the scan clock muxes of both levels and the
partitions' reset stages on the north tree (f675b40, 3ea8f17; rows 24 and
27 to 32); the deskew write rule around READ_OFFSET changes (3ea8f17,
85a2a1a; rows 25, 38 and 39); the AXI ready outputs at a core reset
(6804831, row 50, in the top's layout since slice-final-8); and the
alignment on repeated payload markers, the depth-4 FIFO's read at the
synchronized pointer and both reset crossings of the host interface
(13968b3, rows 59 to 62); and the header proofs of the frame alignment
(33ab82e and 08b45bd, rows 63 and 64, in slice-final-16).

## Targets and results

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Throughput per port (`bench_port_mbps`) | at least 2,499 Mb/s | 2,559.9 Mb/s | bench, 4d75dd8 | met in RTL simulation |
| Testbench, coverage | all runs pass; 90% lines and branches | 12 of 12 runs at the top, every run also checking that no AXI ready changes between `axi_clk` edges; partition 100% lines and branches; top 100% and 99.6% | port-final-19, signed off at f78f15a; function run on c02ba7d | met in RTL |
| AXI ready outputs at a core reset | low from the fourth `axi_clk` edge after `rst_core_n` falls; every transfer answered once | `+test=ready_reset` passes; `make reset-skew` (skewed resets on a `host_if` netlist) passes, and rejects 6804831's `host_if` (29 transfers never answered, 92 responses without a transfer) | 7359bf3; slice-final-14's netlists in its gate-level simulation | met |
| A write across an AXI reset | takes effect as sent or not at all | `make reset-skew` passes; 6804831's `host_if` wrote a register the host never named in 10 trials | 7359bf3 | met in RTL |
| Alignment with a payload that repeats a marker header | each plane aligns on slot 0 | `+test=payload_marker` (a client in slot 255, in slot 0, and in slots 0, 4 and 8, restarts around slot 0) passes at depths 4 and 8; cf0e4b8 aligned 18 or 33 beats late on the three-slot client; `make align` passes five streams at both depths and rejects cf0e4b8's `plane_rx` | 36f3944, 20e5f25 | met in RTL |
| One parity error while a plane searches | the plane aligns on slot 0, at most one frame late | `+test=false_proof` (the three-slot client with a data bit flipped on plane A in an idle beat of slot 255 or in the payload marker of slot 0, 24 restarts) passes at depths 4 and 8, and `+test=payload_marker` ends with the same restarts; 33ab82e aligned 3 beats late in 15 of 24, delivering one wrong cell a frame; `make align` passes streams 5 and 6 and rejects 33ab82e's `plane_rx` | 08b45bd, 713d6e5 | met in RTL |
| A cell cut by a stopped receive clock | never delivered | `+test=cut_beat` passes at depths 4 and 8; on dd16560 depth 4 delivered 12 words of the cut cell | 7359bf3 | met in RTL |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 26 and 17; top 25 of 30 and 17 of 20 | port-final-18, dd16560; function run on c02ba7d (7359bf3 and slice-final-13, 93eb3ca, the same) | open at the top (the five survivors are reached by no legal input found, argued in `signoff/pending`) |
| Placed setup, `sar_port`, slow corner | WNS no worse than -0.357 ns | +0.65 ns | port-place-1, 7fb1d2d | met |
| Placed setup, `sar_slice`, slow corner | WNS no worse than -0.357 ns | -0.14 ns | slice-place-1, efa67ad | met |
| Setup at slow, `sar_port`, routed | no negative slack | +0.048 ns | port-final-18, dd16560 | met, signed off |
| Hold at slow, typical and fast, both modes, `sar_port` | no negative slack | +0.064 ns | port-final-18, dd16560 | met, signed off |
| core_clk insertion delay in a partition | 2.7 ns | 2.618 ns mean at slow | port-final-18, dd16560 | met |
| core_clk skew in a partition domain | 0.6 ns | 0.496 ns with the SRAM clock pins counted (2.286 to 2.782 ns), in both modes | port-final-18, dd16560 | met |
| line_clk and scan_clk insertion in a partition | at most 2.7 ns | line_clk 0.651 ns and scan_clk 1.823 ns at the latest sink (core tree, bypass; 1.659 ns mean) | port-final-18, dd16560 | met |
| Hold buffers, partition | at most 10% of cell area | 8.21% | port-final-18, dd16560 | met |
| Static IR drop, partition | 2% | 0.112% | port-final-18, dd16560 | met |
| DRC and LVS, partition | clean | 0 markers, LVS matched; NWell rules on the SRAM column, which the partition's own check leaves to the top, clean on a clip with one row between the middle SRAMs | port-final-18, dd16560 (the clip on port-final-13) | met |
| core_clk insertion from the top's port | 5.1 ns (4.95 to 5.10) | 5.032 ns mean to the top's own registers (clock report) | slice-final-16, 08b45bd | met |
| axi_clk insertion, top | at most 2.7 ns | 2.560 ns at the latest sink | slice-final-16 clock report | met |
| Skew through the hierarchy, other clocks through the hierarchy | 0.8 ns, 4.6 ns | scan_clk 0.825 ns of skew in shift at slow | flat timing on slice-final-16 (port-final-19) | **missed** by 25 ps (cause not traced) |
| scan_clk insertion and skew at the top (shift) | at most 2.7 ns; 0.8 ns | 2.720 ns at the top's latest sink, skew 0.416 ns at the top | slice-final-16 clock report | **missed** by 20 ps (insertion; cause not traced) |
| Electrical limits at the top | no pin over its slew or capacitance limit | none over | slice-final-16, 08b45bd | met |
| Setup at slow, `sar_slice`, routed | no negative slack | +0.084 ns in sign-off and in flat timing, +0.201 ns across the partition boundary | slice-final-16, 08b45bd; its flat timing | met |
| Hold, `sar_slice`, both modes | no negative slack | +0.061 ns in sign-off; +0.064 ns in flat timing | slice-final-16, 08b45bd | met |
| Hold buffers, top | at most 10% of cell area | 4.68% | slice-final-16, 08b45bd | met |
| Static IR drop, top | 1% | 0.381% | slice-final-14, 13968b3 | met |
| DRC, LVS and antennas at the top | clean | every DRC deck, LVS and the kit's antenna check pass (the partition judged by its own run) | slice-final-16, 08b45bd | met |
| Antennas, strict reading (own check, a ratio up to 220 stands) | limit 200 | partition: 8 markers, none over 220; top: 48 markers, none over 220 | antenna-strict-7 on port-final-18; slice-final-16 | met |
| Scan shift through every chain of the routed netlists | every bit in order | 2 chains (partition) and 12 (top) pass | on port-final-19 and slice-final-16 | met |
| Partition utilization and aspect | 52%, 1.4 : 1 | 52.0% at floorplan, 1.40 | port-place-1, 7fb1d2d | met |
| Top aspect, channel between partitions | 1.25 : 1, under 40 um | 1.250, 30.24 um | slice-place-1, efa67ad | met |
| Cells, partition / top | estimates 15,000 / 12,000 | 8,021 / 11,946 at first synthesis | 7fb1d2d / efa67ad | partition estimate corrected |

Placed figures use ideal clocks and estimated wires. Every timing figure rests
on the kit's Liberty views of the SRAMs. Power on the workload at the typical
corner is 37.5 mW for one partition (port-final-18) and 214.8 mW for the slice
(slice-final-14), with the activity of the bench's workload run and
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
| `make ci` | The test command, run by `.ci/run`: function checks (bench, coverage, mutants) of both levels, the partition placed and held to its floorplan and scan targets, the top synthesized, and `signoff run --early` on each level (`.ci/run` exit 0 in a clean worktree of 9b9fc62 with an empty HOME and no `build/`, 43 minutes at the lowest priority beside the top's closing stage) |
| `make signoff` | every level to GDS, the sign-off command on each, and the project's own checks (outside CI; about 6 h on 15 cores from a fresh checkout with an empty folder, slice-final-13) |
| `make port` | `sar_port` from RTL to GDS through the project's own stages |
| `make abstract-port` | the partition's LEF and Liberty of both modes (slow, typical, fast, one corner and mode per session) |
| `make slice` | `sar_slice` from RTL to GDS, with the partitions as blocks |
| `make clock-report-port`, `make clock-report-slice`, `make flat-timing` | insertion delay, skew and hold-buffer share of each level in both modes; flat timing and clock figures through the hierarchy |
| `make xcheck` | four-state reset simulation of the top RTL in Icarus |
| `make bench-depth8` | `+test=payload_marker`, `+test=cut_beat` and `+test=false_proof` on a bench built at `FIFO_DEPTH` 8 (in `make ci`) |
| `make reset-skew`, `make reset-skew-case` | the host interface flattened to generic cells, each flip-flop given its own seeded delay on reset and next state, and both resets swept across the clock edges with a pin-level AXI checker (about 9 minutes on 4 cores); the case must reject 6804831's `host_if` (both in `make ci`) |
| `make align`, `make align-case` | `plane_rx` alone in Icarus at `FIFO_DEPTH` 4 and 8, seven streams (idle cells from slice 7; one client in slots 0, 4 and 8; in 0, 100 and 200; two clients in slots 0 and 255; one client in slot 0 with all-zero idle headers; the client in slots 0, 4 and 8 with idle cells from slice 2 and one data bit flipped after each restart, in beat 3 of slot 255 or in the payload marker of slot 0), 40 receive restarts each, every beat in ALIGNED checked against its frame position and alignment within two frames, or three with the flipped bit (about 5 minutes); the case must reject cf0e4b8's `plane_rx` on streams 1 to 3 and 33ab82e's on streams 5 and 6 (both in `make ci`) |
| `make scan-shift-port`, `make scan-shift-slice`, `make scan-shift-final` | shift through every scan chain of the placed netlists, and of both routed levels |
| `make antenna-strict-port`, `make antenna-strict-slice` | the kit's antenna deck made stricter at run time (every net held to the no-diode limit unless a diode joins it on the layer counted; a ratio up to 220 against the limit of 200 stands), on each level's GDS; `make antenna-strict-case` (in `make ci`) must fail on a drawn case of three gates on long wires, one of which the kit's own deck passes |
| `make pin-timing` | worst setup and hold at the top's plane and frame pins and the range of their clock-to-output delay, read from the top's Liberty views at each corner (`scripts/pin_timing.py`); `make pin-timing-case` (in `make ci`) checks its figures on a hand-written view and its refusal of a damaged one |
| `make model` | the Murphi model of the plane switch rule (outside CI) |
| `flow/sar_slice/rtl_eco.tcl`, `flow/sar_slice/boundary_eco.tcl` | ECO stages on a routed top, run by hand at c010221 for slice-final-8 (commands in `runs/slice_final_8.rst`); neither `make slice` nor CI runs them, and no later layout needs them |
| `make abstract-slice`, `make handoff` | the top's LEF and Liberty; both routed levels' views, netlists, SPEF, constraints and clock reports copied to `build/handoff/` with a manifest, refused when a view is missing or older than its database |

Everything is built under `build/`, which the repository never holds.

## Documents

- `doc/plan.rst`: the specification, with sizes, margins, floorplan and clocking
- `doc/interface.rst`: ports, registers and the timing visible at the ports
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/model.rst`: what the Murphi model checks and leaves out
- `doc/integration.rst`: pins, clocks, plane timing, resets, scan and power for placing the slice on a chip
- `runs/index.rst`: the runs and their records
