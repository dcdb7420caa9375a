Top closing stage, runs slice-final-4a and slice-final-4c
========================================================

The runs start from the six-round finish of slice-final-3 (the finish stage
of slice-final-3 resumed for up to six more antenna rounds, which left no
antenna violation in the router's check) and add one stage,
``flow/sar_slice/close.tcl``: repair on the extracted wires of the finished
top, fill and the final database. Sign-off of slice-final-3a had failed on
setup, the electrical limits and antennas; reading its layout against its
reports gave the causes in design review rows 43 to 47, and this stage is
their fix where the routed database allows one.

What the figures showed
-----------------------

- **Detours.** The first detailed route had every long spine net within 1.25
  times its half perimeter (3.28 m of wire against 3.08 m of half
  perimeters). Eleven nets grew by 3 to 4 mm in the antenna rounds after it:
  ``repair_antennas`` reroutes a net that gets a diode with the incremental
  global router, which found the spine's upright layers full and took the
  net north over ``u_port0``, down the west edge strip and back through the
  channel between the partition rows (``u_plane_rx_a/check_data[80]``: 1,253
  um of wire before, 5,102 um after). These nets carried the worst setup
  path and the capacitance misses of slice-final-3a.
- **Unannotated clock nets.** The drive buffer behind each of the eleven test
  muxes, and its net, had the mux's path twice in its name. The SPEF reader
  found neither (STA-1650), so every stage that read extracted wires timed
  22 clock nets without wires. With the names shortened, the north
  partitions' pins read 2.468 and 2.474 ns at slow instead of 2.394 and
  2.405 ns, and the top's own registers 5.111 ns instead of 5.055 ns.
- **Small buffers on long nets.** The repair after detailed routing sized its
  new buffers with no wire on their new nets: twenty ``sg13g2_buf_1`` drove
  1.1 to 2.1 mm at 310 to 512 fF against 300 fF.
- **core_clk at the partitions.** The partitions' branches were balanced to
  the middle of the view's clock tree paths (2.445 ns), while the registers
  sit at 2.617 ns behind the pin on average.

The closing stage
-----------------

In order: the names that repeat their path are shortened as every stage now
does when it reads its database; the ``scan_clk`` trunk and chain nets are
held from repair; the extracted wires of the finished top are read; whole
balance stages come out of the ``core_clk`` branches behind the test muxes;
``repair_design`` and sizing-only ``repair_timing`` run on the extracted
wires, with every new buffer sized by its net's half perimeter; the changed
nets and the trunk's run are routed again, every net that the incremental
global route detours is guided on TopMetal1 first; antenna rounds, fill.

Three earlier closing runs are not figures of the design: the first, with
no hold on the scan nets, put two fanout buffers on the trunk's run, and its
database was set aside; the second and third stopped in the detailed router,
which lost the run's link to a chain stage by the partition edge (DRT-0206),
with and without the hold, while the run kept its old wire. Routed afresh on
its guides, the run came out clean.

slice-final-4a is the first closing round at 18df37d, which took balance
stages out of the partitions' branches only (port3, port2 and port0). Its
repair resized 7 cells and put 42 buffers on 60 nets (10 of them sized up by
their nets' span), sized 15 cells for setup and added one hold buffer; 119
nets were routed again, 13 of them guided on TopMetal1 (the five detours that
the finish had left among them), with no antenna violation after the route
and TopMetal1 over 96% of the trunk's column.

Sign-off of slice-final-4a
--------------------------

``signoff run signoff/sar_slice.toml -j 4`` on slice-final-4a, alone on the
machine but for the closing runs below and the top's clock report, 3,008 s:
SIGNOFF FAIL, 26 checks passed. The only failed check is antenna, whose failing item is its pending
row: nothing fails under it any more (the check leaves the partitions' inputs
out, for want of antenna areas in their LEF). Open, each under its pending
row:

.. list-table::
   :header-rows: 1

   * - Check
     - slice-final-3a
     - slice-final-4a
   * - setup at slow
     - -1.224 ns, 10 endpoints
     - -0.407 ns, 4 endpoints: ``err_limit[0]`` to
       ``u_health_a/event_fail``, through four hold delay cells of the shift
       stages (2.5 ns)
   * - hold
     - met
     - -0.029 ns at slow in ``shift``, 8 endpoints, from ``s_axi_wdata[19]``
       to ``u_host_if/request_data[19]``
   * - electrical
     - 61 slew, 22 capacitance misses (worst 6.45 ns, 927 fF)
     - 6 capacitance misses at 300 fF (worst ``load_slew11079`` 332.5 fF),
       3 SRAM data inputs over 0.595 ns in ``shift`` (worst 0.614 ns)
   * - antenna
     - 2 nets over 200
     - none
   * - mutants
     - 25 of 30
     - 25 of 30 (one more proved equivalent)

DRC (every deck), LVS, levels, equivalence, crossings, grid, IR drop
(0.377% at the 60 feed points), power (214.7 mW on the workload at typical),
bench, coverage and gate-level simulation pass.

Flat timing of slice-final-4a
-----------------------------

``scripts/flat_timing.sh`` on port-final-13 and slice-final-4a, from both
levels' sign-off netlists and SPEF:

- ``core_clk`` through the hierarchy: mean 5.040 ns at slow (window 4.95 to
  5.10 ns), 4.513 to 5.273 ns, skew 0.760 ns against 0.8. Closed, from 5.121
  ns and 0.839 ns on flat-timing-3.
- ``scan_clk`` in ``shift``: skew through the hierarchy 0.795 ns against 0.8,
  latest sink 3.034 ns against 4.6, the top's latest sink 2.949 ns against
  2.7 (open). The trunk's run, routed afresh, brought the north trees about
  0.2 ns earlier (north 2.373 to 2.528 ns, against 2.572 to 2.727 ns); the
  top's latest sinks are now the two synchronizers of ``line0`` and
  ``line2`` behind chains of four stages, and the middle tree (0.567 ns wide)
  ends at 2.805 ns.
- Setup at slow in ``func`` -0.407 ns (11 endpoints); hold met in both modes
  at both corners (+0.074 ns at slow in ``func``).

The top's clock report on slice-final-4a fails the top's own ``core_clk``
mean (5.111 ns against 4.95 to 5.10; skew 0.760 ns passes) and ``scan_clk``
at the latest sink in ``shift`` (2.949 ns), with hold buffers at 5.67%.

Region branches and the second round
------------------------------------

The top's own ``core_clk`` mean (5.111 ns on slice-final-4a) made the stage
weigh the top's registers as well as the slice's (bd284b7): on the
six-round finish it then takes one stage each from port3, north and port2,
expecting 5.030 ns over the slice and 5.004 ns over the top's registers with
a spread of 0.750 ns. A run of that version (slice-final-4b) was stopped in
its detailed route in favour of the second round below, which takes the
same stage out of the north branch.

The six buffers and two flip-flops over 300 fF on slice-final-4a had read
within 1% in the stage's own extraction, so ``repair_design`` had seen them
and left them: on a routed database it judges the nets that it would buffer
by wire-load models. The stage now sizes every buffer whose extracted load
passes its limit less 10%, puts a strong buffer beside every flip-flop so
loaded, and sizes up the buffer behind an SRAM input near its slew limit, and
it runs twice, each round on fresh extraction (b5198a1). slice-final-4c is
that second round on slice-final-4a: it took the north branch's stage out
(expected 5.013 ns over the slice, 5.010 ns over the top's registers, 4.508
to 5.236 ns), changed 102 drivers by their extracted loads, and guided 43
rerouted nets on TopMetal1. Its detailed route reached 78 markers after its
ninth pass and then sat in one single-threaded guides-tiles pass for over 40
minutes; it was stopped there, and it has not been signed off. The stall
points at the number of TopMetal1 detour guides in one region (43 nets, two
a routing-cell column, each with a via stack at every pin), which the next
round has to bound.

