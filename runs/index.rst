Runs
====

Every run that decided something is in the table, failed ones too.
``signoff.csv`` holds the signed-off figures of each level and is written by
``signoff run --record``, never by hand. Figures are
at the slow corner (1.08 V, 125 C) with 5% derates and 3% setup uncertainty
unless a column says otherwise. Placed figures use ideal clocks and estimated
wires, and the SRAMs' figures come from the kit's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 13 8 8 9 8 6 14 24

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Outcome
   * - port-place-1
     - sar_port
     - 7fb1d2d
     - detailed placement
     - +0.65
     - 0
     - -0.68 (no tree)
     - n/a
     - n/a
     - 266,740
     - Met the placed target of -0.357 ns. 53.4% utilization.
   * - slice-place-0
     - sar_slice
     - before efa67ad
     - detailed placement failed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - DPL-0036, see :doc:`slice_place_fences`.
   * - slice-place-1
     - sar_slice
     - efa67ad
     - detailed placement
     - -0.14
     - -0.14
     - -0.01 (no tree)
     - n/a
     - n/a
     - 416,655
     - Within the placed target. Worst path is the core reset to the
       north partitions, see :doc:`slice_place_fences`.
   * - slice-cts-1
     - sar_slice
     - 1471e44
     - clock trees, hold repair; routing started
     - +0.035
     - 0
     - +0.051 (fast)
     - n/a
     - n/a
     - n/a
     - Placed timing with built trees at the mission clocks, see
       :doc:`slice_cts_1`. Detailed routing was still running at this
       landing (17,758 markers at 60% of its first pass).
   * - slice-final-16
     - sar_slice
     - 08b45bd
     - ``make slice`` on port-final-19's views, from synthesis to GDS (6 h 51 min), full sign-off OPEN (eight jobs, at b75f97b)
     - +0.084
     - 0
     - +0.061
     - 0
     - 0
     - 558,380
     - 29 checks pass; open: mutants (25 of 30) and the record. Scan
       shift, floorplan, xcheck and the strict antenna reading pass; the
       clock report and flat timing miss the own ``scan_clk`` limits in
       shift (2.720 ns against 2.7, 0.825 ns skew through the hierarchy
       against 0.8). See :doc:`slice_final_16`.
   * - port-final-19 (again)
     - sar_port
     - 33ab82e
     - full sign-off again at f78f15a (four jobs), on the bench of 713d6e5
     - +0.048
     - 0
     - +0.064
     - 0
     - 0
     - 350,096
     - SIGNOFF PASS, 30 passed, the figures of port-final-18, so that the
       top's levels check reads a report of the current bench.
   * - slice-grt-15b
     - sar_slice
     - 312930d
     - global-route stage alone on slice-final-15's ``4_cts.odb``, seven variants
     - n/a
     - n/a
     - n/a
     - see outcome
     - n/a
     - n/a
     - Perimeter channels closed: overflow 585, and with Metal2 at 0.2
       still 532 on the line clock and reset nets, whose way to the
       partitions runs between the rows. Metal2 at 0.2 with the channels
       open, or only those above the partitions closed: first route clean
       after 8 rounds, setup repair to +0.039 ns, then GRT-0116 in the
       incremental route after it; Metal3 at 0.15 as well changes
       nothing. Metal2 at 0.2 with a full route after each repair: every
       route clean, setup +0.031 ns, hold +0.013 ns, in the flow since
       45e89ef (later stages not yet run with it). See
       :doc:`slice_final_15`.
   * - slice-final-15
     - sar_slice
     - cacbeb5, 312930d
     - ``make slice`` on port-final-19's views; stopped in the first antenna round of detailed routing
     - -0.481 (global route)
     - -1.163
     - +0.051 (fast)
     - 0
     - 175
     - n/a
     - The global router sent spine nets round the partitions through the
       channels above and between them and the side strips, and repair put
       168 repeaters there. Their nets failed setup at global route and
       left 175 shorts after the first antenna round's 64 passes. Stopped
       by hand. See :doc:`slice_final_15`.
   * - slice-grt-15a
     - sar_slice
     - 33ab82e
     - ``make slice`` to the first global route
     - n/a
     - n/a
     - n/a
     - 1
     - n/a
     - n/a
     - Stopped on GRT-0116 after 30 rip-up rounds: one track of Metal5
       in one gcell beside ``u_port0``'s spine-facing pins. A second try
       with Metal3 derated less in strips along the partitions' spine
       edges was stopped by hand, since the router reported Metal3's
       resources at 24.7 million against 0.63 million. cacbeb5 gives the
       router its default 50 rounds instead (slice-final-15).
   * - port-final-19
     - sar_port
     - 33ab82e
     - ``make port abstract-port`` (stale build folder, every stage run again), full sign-off PASS (four jobs beside the top's flow, at 36f3944)
     - +0.048
     - 0
     - +0.064
     - 0
     - 0
     - 350,096
     - SIGNOFF PASS, 30 passed, the figures of port-final-18. Signed off
       after the bench of row 63 so that the top's levels check reads a
       current report.
   * - slice-final-14
     - sar_slice
     - 13968b3
     - ``make slice`` on port-final-18's views, to GDS (5 h 6 min), full sign-off FAIL (eight jobs, started by hand at 86a698a)
     - +0.066
     - 0
     - +0.058
     - 0
     - 0
     - 556,344
     - The top of the RTL of design review rows 59 to 62. 28 checks pass;
       failed: levels (the partition's report predated the RTL change;
       passed in a levels-only run after the partition's sign-off at
       86a698a); open: mutants (25 of 30) and the record. Clock reports,
       flat timing (flat-timing-14), scan shift, floorplan checks and
       xcheck pass; the strict antenna reading fails on one gate
       (antenna-strict-7). See :doc:`slice_final_14`.
   * - port-final-18
     - sar_port
     - dd16560
     - ``make port abstract-port`` from an empty build folder (41 min), full sign-off PASS (four jobs beside the top's flow)
     - +0.048
     - 0
     - +0.064
     - 0
     - 0
     - 350,096
     - SIGNOFF PASS, 30 passed, the figures of port-final-17. Its inputs
       are the same at 13968b3. See :doc:`slice_final_14`.
   * - slice-final-13
     - sar_slice
     - 93eb3ca
     - ``make signoff`` from a clean checkout with an empty build folder, to GDS (4 h 56 min), full sign-off OPEN (eight jobs, 24 min)
     - +0.066
     - 0
     - +0.044
     - 0
     - 0
     - 555,903
     - 29 checks pass; open: mutants (25 of 30) and the record. The clock
       reports, flat timing (flat-timing-13), scan shift, floorplan checks,
       xcheck and both strict antenna readings pass (design review row 58
       closed). The sign-off and checks were started by hand after
       ``make slice``. See :doc:`slice_final_13`.
   * - port-final-17
     - sar_port
     - 93eb3ca
     - the partition of the same ``make signoff`` (33 min to GDS and views), full sign-off PASS and ``--release`` PASS
     - +0.048
     - 0
     - +0.064
     - 0
     - 0
     - 350,096
     - SIGNOFF PASS, 30 passed, and 30 with ``--release``; the final
       database equals port-final-16's line for line in DEF. See
       :doc:`slice_final_13`.
   * - slice-final-12
     - sar_slice
     - 4449cd1, 80ceafc
     - ``make signoff`` on port-final-16's views from the floorplan; closing stage stalled, resumed with the fixed detour guard, full sign-off OPEN
     - +0.069
     - 0
     - +0.048
     - 0
     - 0
     - 556,248
     - 29 checks pass; open: mutants (25 of 30) and the record. The clock
       report, flat timing (flat-timing-12), scan shift, floorplan checks
       and xcheck pass; the strict antenna reading fails on one top-level
       gate in the spine. The first closing run stalled above 200 shorts
       (design review row 57). See :doc:`slice_final_12`.
   * - port-final-16
     - sar_port
     - 4449cd1
     - port-final-15's repaired database through the finish stage with diodes beside the gates that its inputs drive, full sign-off PASS
     - +0.048
     - 0
     - +0.064
     - 0
     - 0
     - 350,096
     - SIGNOFF PASS, 30 passed, and 29 with ``--release``; 85 diodes at
       input gates; the record rewritten. See :doc:`slice_final_12`.
   * - slice-final-11b
     - sar_slice
     - e63492b
     - slice-final-11 built again from its closing stage with the loaded-driver rules, full sign-off OPEN
     - +0.043
     - 0
     - +0.046 (shift, fast)
     - 0
     - 0
     - 556,569
     - 29 checks pass; open: mutants (25 of 30) and the record. The clock
       report, flat timing (flat-timing-11), scan shift, floorplan checks
       and xcheck pass; the strict antenna reading fails on one gate (row
       55). See :doc:`slice_final_11`.
   * - slice-final-11
     - sar_slice
     - ca124ba
     - ``make signoff`` on port-final-15's views, the top built again from its floorplan, full sign-off FAIL
     - -0.420
     - -2.652
     - +0.046 (shift, fast)
     - 0
     - 0
     - 553,434
     - Setup misses on 17 plane transmit registers behind a
       ``sg13g2_nand2_2`` that drives 1.4 mm at 370 fF, and one flip-flop
       output is at 306.4 fF; every other check passes but mutants and
       record. Flow 3 h 36 min. See :doc:`slice_final_11`.
   * - port-final-15
     - sar_port
     - ca124ba
     - port-final-14's repaired database through a new finish stage with antenna cells at the SRAM inputs, full sign-off PASS
     - +0.048
     - 0
     - +0.070
     - 0
     - 0
     - 349,633
     - SIGNOFF PASS, 30 passed; the strict antenna reading passes (18
       markers, none over 220). See :doc:`slice_final_11`.
   * - slice-final-10
     - sar_slice
     - 2ab4869
     - ``make signoff`` from an empty build folder on a new machine, to GDS, full sign-off OPEN
     - +0.008
     - 0
     - +0.052 (shift, fast)
     - 0
     - 0
     - 551,512
     - Every sign-off figure equals slice-final-9's; 29 checks pass, open:
       mutants (25 of 30) and the record. The clock report, flat timing
       (flat-timing-10), scan shift, floorplan checks and xcheck pass. See
       :doc:`slice_final_10`.
   * - port-final-14
     - sar_port
     - 2ab4869
     - the partition of the same ``make signoff``, full sign-off PASS
     - +0.049
     - 0
     - +0.078
     - 0
     - 0
     - 348,512
     - SIGNOFF PASS with every figure equal to port-final-13's. The strict
       antenna reading fails on four nets into the SRAMs (258.8 at worst,
       design review row 53). See :doc:`slice_final_10`.
   * - slice-final-9
     - sar_slice
     - e5bce28
     - slice-h to GDS by make (fixed RTL, no ECO by hand on the final database), full sign-off OPEN
     - +0.008
     - 0
     - +0.052 (shift, fast)
     - 0
     - 0
     - 551,510
     - 29 checks pass; open: mutants (25 of 30) and the record. The clock
       report, flat timing, scan shift, floorplan checks and xcheck pass.
       See :doc:`slice_final_9`.
   * - slice-final-8
     - sar_slice
     - c010221
     - slice-final-6 with the host interface fix (scan link kept) and the boundary rules as ECO stages, full sign-off OPEN
     - +0.057
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0
     - 559,060
     - 29 checks pass; open: mutants (25 of 30) and the record. The clock
       report, flat timing and scan shift pass every line. See
       :doc:`slice_final_8`.
   * - slice-final-7
     - sar_slice
     - a0077d8
     - as slice-final-8 before the scan-link rule, full sign-off
     - +0.057
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0
     - 559,044
     - 27 checks pass, and gatesim and rtl fail only on their stale pending
       rows (removed; both pass alone in signoff_7_recheck); open: mutants
       and the record. Scan shift fails chain 9, which the ECO had put
       behind core_active. See :doc:`slice_final_8`.
   * - slice-final-6e
     - sar_slice
     - 6d33cbd
     - slice-final-6 with the host interface fix alone, sign-off stopped after slack
     - -3.016
     - see record
     - not recorded
     - 0
     - not run
     - not recorded
     - FAIL: the ready outputs and 29 capture enables, now started by
       core_active, ran through the ready registers' surplus hold cells.
       equiv passed. See :doc:`slice_final_8`.
   * - slice-h
     - sar_slice
     - bea0f9c to e5bce28
     - make from the fixed RTL into an empty folder, carried to GDS as slice-final-9
     - +0.059 (global route)
     - 0
     - see record
     - 0
     - 0 (routed)
     - see record
     - The repair stage first stopped on a clock pin with no leaf within
       100 um (fixed in 0ccd7bb), and the closing stage's second round on
       a name its first round had used (fixed in e5bce28). See
       :doc:`slice_final_8` and :doc:`slice_final_9`.
   * - slice-i
     - sar_slice
     - f478195
     - make of the top into an empty folder, to check that make gives slice-h again
     - as slice-h
     - 0
     - as slice-h
     - 0
     - not reached
     - as slice-h
     - The netlist and every database up to global route equal slice-h's
       byte for byte. The run was lost with its machine in detailed
       routing; slice-final-10 repeats the whole make. See
       :doc:`slice_final_9`.
   * - port-h
     - sar_port
     - ec6e7a3
     - make of the partition into an empty folder, with its views
     - as port-final-13
     - 0
     - as port-final-13
     - 0
     - 0
     - 348,510
     - Every database, the DEF, the GDS (strmcmp) and the views equal
       port-final-13's. See :doc:`slice_final_8`.
   * - port-final-13 at c152736
     - sar_port
     - c152736
     - the partition's typical views, GDS and clock report written again from its unchanged database, and sign-off run again
     - +0.049
     - 0
     - +0.078
     - 0
     - 0
     - 348,510
     - SIGNOFF PASS, 30 checks (build/sar_port/signoff_full). The typical
       views and the clock report came out byte for byte as before, the GDS
       equal by a layout comparison; ``make handoff-port`` then wrote all 17
       files.
   * - port-final-13 at 09c9a89
     - sar_port
     - 09c9a89
     - the partition's unchanged build signed off again, since the top's fix changed one of its listed sources
     - see record
     - 0
     - see record
     - 0
     - 0
     - 348,510
     - SIGNOFF PASS, 30 checks.
   * - slice-final-6 at the fix
     - sar_slice
     - 6804831
     - slice-final-6 signed off on the RTL with the host interface fix, SIGNOFF FAIL
     - +0.055
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0
     - 559,198
     - 26 checks pass; gatesim and rtl fail because the layout predates the
       fix, levels because the partition's sign-off predated it (passes
       once the partition was signed off again at 09c9a89). See
       :doc:`slice_final_6`.
   * - slice-final-6
     - sar_slice
     - 6c6f34c
     - closing round again on slice-final-5 with the register bus rule, last trim, full sign-off OPEN
     - +0.055
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0
     - 559,198
     - 29 checks pass; open: mutants (25 of 30) and the record. The top's
       clock report passes in both modes. See :doc:`slice_final_6`.
   * - slice-final-5
     - sar_slice
     - eebf822
     - second closing round and last scan_clk trim on slice-final-4a, full sign-off FAIL (only on two stale pending rows, removed)
     - +0.043
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0
     - 559,369
     - 27 checks pass, slack, electrical, antennas, DRC and LVS among them;
       open: mutants (25 of 30) and the record. The top's clock report
       passes in both modes (scan_clk 2.682 ns at the latest sink). Earlier
       attempts 5a and 5b stopped, see :doc:`slice_final_5`.
   * - slice-final-4a
     - sar_slice
     - 18df37d
     - closing stage on the six-round finish of slice-final-3, full sign-off FAIL (only on the stale antenna row)
     - -0.407
     - see record
     - -0.029 (shift, slow)
     - 0
     - 0
     - 558,986
     - 26 checks pass, antennas among them; open: setup, hold in shift,
       9 electrical misses, mutants. core_clk through the hierarchy closed
       (5.040 ns, 0.760 ns). See :doc:`slice_final_4`.
   * - slice-final-3a
     - sar_slice
     - e8ef921
     - GDS after three finish rounds, full sign-off FAIL
     - -1.224
     - -5.665
     - see record
     - 0
     - see record
     - 558,006
     - Antenna (2 nets), electrical (61 slew, 22 capacitance) and setup on
       long nets that detailed routing took around the spine. scan_clk at
       the top's sinks 1.853 to 2.530 ns on the trimmed database, see
       :doc:`slice_final_3`.
   * - slice-final-3
     - sar_slice
     - f057d9e to e8ef921
     - routing, repair, trunk, trim and finish
     - +0.056 (repair estimate)
     - 0
     - +0.041 (fast, global route)
     - 0
     - 0 (router)
     - 558,006
     - The new scan clock: bypass in the partitions, a mux beside each
       partition pin, a TopMetal1 trunk (taken back after the antenna rounds
       moved it), trees centred in one shift window on extracted wires. See
       :doc:`slice_final_3`.
   * - port-final-13
     - sar_port
     - 68b665a
     - GDS, full sign-off PASS
     - +0.049
     - 0
     - +0.078
     - 0
     - 0
     - 348,512
     - Clock gates moved to earlier taps: domain skew 0.508 ns against 0.6.
       SIGNOFF PASS, written by ``--record``. Its first build (1c701aa)
       failed on fanout and reset removal, see :doc:`port_final_10`.
   * - port-final-12
     - sar_port
     - bb9251b (finish 0eb20b5)
     - GDS, full sign-off PASS
     - +0.043
     - 0
     - +0.082
     - 0
     - 0
     - 346,407
     - Scan bypass of the root balance delay, shift views, plane B's pins
       below plane A's, one row between the middle SRAMs. SIGNOFF PASS,
       written by ``--record``; see :doc:`port_final_10`.
   * - port-final-11
     - sar_port
     - 8a97b51
     - GDS, full sign-off FAIL
     - +0.187
     - 0
     - +0.001
     - 0
     - 0
     - 346,220
     - Fanout splits held, but their supply pins unconnected (grid, IR) and
       one flip-flop output at 324.7 fF, see :doc:`port_final_10`.
   * - port-final-10
     - sar_port
     - f675b40
     - GDS, full sign-off FAIL
     - +0.123
     - 0
     - +0.074
     - 0
     - 0
     - 345,375
     - Eight clock drivers over the fanout limit of 8, see
       :doc:`port_final_10`.
   * - slice-final-2
     - sar_slice
     - f595372 (sign-off 46f2c23)
     - GDS, full sign-off FAIL (DRC run error; levels and LVS inside the partition)
     - +0.068
     - 0
     - +0.022 (shift, fast)
     - 0
     - error (16 NW.b written)
     - 535,547
     - One scan_clk arrival for the synchronous trees, repair on extracted
       wires, antennas clean; slack, clocks and top LVS pass; DRC run errored, its wells deck wrote 16
       NW.b markers at the partitions' bottom edges; see :doc:`slice_final_2`.
   * - port-final-9
     - sar_port
     - f595372
     - GDS, full sign-off PASS
     - +0.052
     - 0
     - +0.080
     - 0
     - 0
     - 349,749
     - Receive pins four tracks apart for the top; repair stage sizes and
       swaps only, and moves a slow clock pin to a leaf. SIGNOFF PASS,
       written by ``--record``; see :doc:`port_closure`.
   * - port-final-8
     - sar_port
     - 8e38f7d
     - sign-off stopped after clocks, timing, bench
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - Clock slew fixed by a buffer beside the pin, which made that register
       0.2 ns late and the clock report's skew 0.622 ns.
   * - port-final-7
     - sar_port
     - 2b3adbb
     - sign-off stopped after clocks
     - pass
     - 0
     - pass
     - 0
     - n/a
     - n/a
     - Clock slew 173 ps at typical against 150 on one register hung on an
       upper branch of its tree; every other check it reached passed.
   * - port-final-6
     - sar_port
     - RTL of 1304c0f, flow of 491afc4
     - GDS, full sign-off PASS
     - +0.050
     - 0
     - +0.081
     - 0
     - 0
     - 349,167
     - The same layout after the partition's assertions were made to wait
       for reset. SIGNOFF PASS, 29 checks, the figures within 2% of
       ``signoff.csv``.
   * - slice-final-1
     - sar_slice
     - 2b6327b
     - GDS, full sign-off OPEN
     - -2.452
     - -59.48
     - -0.108 (slow)
     - 0
     - 4
     - 531,971
     - First full sign-off of the top, with port-final-5 as its block.
       Routing clean after 19 iterations, no antenna round, setup and hold
       open on paths that shift-mode hold repair lengthened, see
       :doc:`slice_final_1`.
   * - port-final-5
     - sar_port
     - 491afc4
     - GDS, full sign-off PASS
     - +0.050
     - 0
     - +0.081
     - 0
     - 0
     - 349,167
     - SIGNOFF PASS, figures recorded in ``signoff.csv``. Two rounds of
       repair on extracted wires after routing, see :doc:`port_closure`.
   * - port-final-4
     - sar_port
     - 15331f5
     - GDS, full sign-off OPEN
     - -0.056
     - -0.06
     - +0.009
     - 0
     - 0
     - 347,310
     - One round of repair on extracted wires. One receive-bus endpoint and
       three SRAM outputs (79.1 fF) still open, see :doc:`port_closure`.
   * - port-final-3
     - sar_port
     - flow of a89c1c5
     - GDS, full sign-off OPEN
     - -0.554
     - -8.50
     - -0.200 (slow)
     - 0
     - 0
     - 347,000
     - Current RTL. 26 checks pass; slack, electrical and record open.
       The flow repairs on estimated wires, which read these paths up to
       0.7 ns better than extraction; repair after routing is the next step.
   * - port-final-1
     - sar_port
     - RTL of 1aa65d9
     - GDS, full sign-off
     - -0.679
     - -16.07
     - -0.639 (shift, fast)
     - 0
     - 0
     - 346,610
     - DRC, LVS, routing, IR (0.09%) and clocks pass; setup, recovery and
       hold miss, see :doc:`port_final_1`.

Other runs that decided something:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Commit
     - Outcome
   * - bench-1
     - 7218be0
     - Seven of eight testbench runs passed, ``FIGURE port_mbps 2559.8``.
       ``+test=resets`` failed on two partition faults, see
       :doc:`bench_resets`.
   * - align-1
     - af75a99
     - The aligner's marker rule, 1,000 plane resets with random payload,
       see :doc:`aligner_markers`.
   * - drc-probe
     - 554584c
     - ``signoff run --only drc`` on slice-final-2's GDS with the partition's
       report named: every deck passed in 26 minutes at three jobs, the
       partition judged by its own run. The earlier run had died of a
       kernel out-of-memory kill, see :doc:`slice_final_3`.
   * - flat-timing-1
     - ef86bbf
     - Flat timing of both routed levels, see :doc:`flat_timing_1`. Matches
       sign-off's worst paths in ``func``; core_clk 4.952 ns mean through
       the hierarchy with 0.946 ns of skew.
   * - flat-timing-2
     - 46f2c23
     - Flat timing of port-final-9 and slice-final-2 from sign-off's own
       netlists and SPEF, see :doc:`flat_timing_2`. Every path between
       registers meets setup and hold in both modes; core_clk 5.007 ns mean
       through the hierarchy with 0.801 ns of skew.
   * - scan-shift-final-2
     - 46f2c23
     - ``make scan-shift-final`` on port-final-9 and slice-final-2: every bit
       shifted through in order on both chains of the partition and all 12
       chains of the top.
   * - flat-timing-3
     - cafc1d3
     - ``make flat-timing`` on port-final-13 and slice-final-3a: setup -1.224 ns
       in func; core_clk 0.839 ns through the hierarchy (mean 5.121 ns);
       scan_clk 0.768 ns through the hierarchy, 3.145 ns at the top's latest
       sink; partition domains 0.508 ns; hold met. See :doc:`slice_final_3`.
   * - scan-shift-final-2
     - cafc1d3
     - ``make scan-shift-final`` on port-final-13 and slice-final-3a: every
       bit shifted through in order on 2 and 12 chains.
   * - release-1.1
     - see README
     - Release 1.1 from port-final-13 and slice-final-9, see
       :doc:`release_1_1`: the partition passes ``signoff run --release``
       (50d1e13); the top is not signed off, with only its mutants and
       record open.
   * - release-1.0
     - see README
     - Release 1.0 from port-final-13 and slice-final-4a, see
       :doc:`release_1_0`: the partition passes ``signoff run --release``;
       the top is not signed off.
   * - flat-timing-4a
     - 6cce92f
     - ``scripts/flat_timing.sh`` on port-final-13 and slice-final-4a: setup
       -0.407 ns in func; core_clk 5.040 ns mean and 0.760 ns of skew through
       the hierarchy; scan_clk 0.795 ns through the hierarchy, 2.949 ns at the
       top's latest sink; hold met. See :doc:`slice_final_4`.
   * - scan-shift-final-3
     - 6cce92f
     - ``make scan-shift-final`` on port-final-13 and slice-final-4a: every
       bit shifted through in order on 2 and 12 chains.
   * - scan-shift-final-4
     - 6c6f34c
     - ``make scan-shift-final`` on port-final-13 and slice-final-6: every
       bit shifted through in order on 2 and 12 chains (and on
       slice-final-5 at eebf822).
   * - flat-timing-11
     - e63492b
     - ``scripts/flat_timing.sh`` on port-final-15 and slice-final-11b:
       91 lines pass; setup +0.043 ns, +0.120 ns across the boundary;
       core_clk 5.012 ns mean and 0.662 ns through the hierarchy; scan_clk
       0.797 ns through the hierarchy. ``make scan-shift-final``: 2 and 12
       chains pass. ``make antenna-strict-slice``: 10 over 220 on the gate
       of row 55. See :doc:`slice_final_11`.
   * - flat-timing-12
     - 80ceafc
     - ``scripts/flat_timing.sh`` on port-final-16 and slice-final-12: 91
       lines pass; setup +0.069 ns, +0.141 ns across the boundary; core_clk
       5.024 ns mean and 0.669 ns through the hierarchy; scan_clk 0.770 ns
       through the hierarchy. ``make scan-shift-final``: 2 and 12 chains
       pass. See :doc:`slice_final_12`.
   * - flat-timing-14
     - 86a698a
     - ``make flat-timing`` on port-final-18 and slice-final-14: 91 lines
       pass; setup +0.066 ns, +0.170 ns across the boundary; core_clk
       5.005 ns mean and 0.634 ns through the hierarchy; scan_clk 0.776 ns
       through the hierarchy; register paths between ``axi_clk`` and
       ``core_clk`` at setup +2.056 ns and hold +0.673 ns. ``make
       scan-shift-final``: 2 and 12 chains pass. See :doc:`slice_final_14`.
   * - antenna-strict-7
     - 86a698a
     - ``make antenna-strict-port antenna-strict-slice`` on port-final-18
       and slice-final-14: partition 8 markers, PASS; top 84 markers, 10
       over 220 on one gate (``u_plane_tx/hold9509``, 264.4), FAIL. See
       :doc:`slice_final_14`.
   * - rtl-faults-1
     - 7359bf3
     - ``+test=payload_marker`` and ``+test=cut_beat`` at depths 4 and 8,
       ``make reset-skew`` and the function checks of the top on the RTL of
       design review rows 59 to 62: every test passes, and each fails on
       the RTL before the fix (``make reset-skew-case`` on 6804831's
       ``host_if``); mutants 25 of 30, the same five survivors. ``.ci/run``
       at e06457a: exit 0 in 35 min with an empty HOME. See
       :doc:`slice_final_14`.
   * - flat-timing-13
     - f029679
     - ``make flat-timing`` on port-final-17 and slice-final-13: 91 lines
       pass; setup +0.066 ns, +0.274 ns across the boundary; core_clk
       5.032 ns mean and 0.635 ns through the hierarchy; scan_clk 0.772 ns
       through the hierarchy; register paths between ``axi_clk`` and
       ``core_clk`` at setup +0.066 ns and hold +0.600 ns. ``make
       scan-shift-final``: 2 and 12 chains pass. See :doc:`slice_final_13`.
   * - antenna-strict-6
     - f029679
     - ``make antenna-strict-port antenna-strict-slice`` on port-final-17
       and slice-final-13: 8 and 66 markers, none over 220, PASS at both
       levels. See :doc:`slice_final_13`.
   * - release-1.2
     - f029679
     - ``make handoff`` (17 files for ``sar_port``, 14 for ``sar_slice``)
       from port-final-17 and slice-final-13; the partition's
       ``--release`` run PASS. See :doc:`release_1_2`.
   * - antenna-strict-5
     - 80ceafc
     - ``make antenna-strict-slice`` on slice-final-12: 66 markers, 10 over
       220, FAIL, on one top-level gate in the spine at (1100.8, 1230) um;
       the ``u_port0`` gate of row 55 passes. See :doc:`slice_final_12`.
   * - antenna-strict-4
     - 4449cd1
     - ``scripts/antenna_strict.sh`` on port-final-16: 8 markers, none over
       220, PASS. See :doc:`slice_final_12`.
   * - antenna-strict-3
     - ca124ba
     - ``scripts/antenna_strict.sh`` on slice-final-11: 86 markers, 10 over
       220, FAIL, on one gate inside ``u_port0`` whose top diode joins
       through Metal4 (design review row 55); the SRAM nets and the nets of
       row 54 pass. See :doc:`slice_final_11`.
   * - antenna-strict-2
     - ca124ba
     - ``make antenna-strict-port`` on port-final-15: 18 markers, none over
       220, PASS. See :doc:`slice_final_11`.
   * - antenna-strict-1
     - 2ab4869
     - ``make antenna-strict-port`` on port-final-14: 122 markers, 68 over
       220, FAIL, on four nets into the SRAMs (design review row 53).
       ``make antenna-strict-slice`` on slice-final-10: 218 markers, 98 over
       220, FAIL, on the same nets and on three gates just inside
       ``u_port0`` and ``u_port2`` on nets from the top (up to 727.7, not yet
       traced). The drawn case (``make antenna-strict-case``) fails as it
       must. See :doc:`slice_final_10`.
   * - flat-timing-10
     - 2ab4869
     - ``scripts/flat_timing.sh`` on port-final-14 and slice-final-10: the
       same 91 passing lines and figures as flat-timing-9. See
       :doc:`slice_final_10`.
   * - scan-shift-final-10
     - 2ab4869
     - ``make scan-shift-final`` on port-final-14 and slice-final-10: every
       bit shifted through in order on 2 and 12 chains.
   * - flat-timing-9
     - e5bce28
     - ``scripts/flat_timing.sh`` on port-final-13 and slice-final-9: every
       line passes in both modes at slow and fast (91 lines); setup +0.008
       ns in func at slow, +0.424 ns across the boundary; core_clk 5.009 ns
       mean and 0.625 ns of skew through the hierarchy. See
       :doc:`slice_final_9`.
   * - scan-shift-final-9
     - e5bce28
     - ``make scan-shift-final`` on port-final-13 and slice-final-9: every
       bit shifted through in order on 2 and 12 chains.
   * - flat-timing-8
     - c010221
     - ``scripts/flat_timing.sh`` on port-final-13 and slice-final-8: every
       line passes in both modes at slow and fast (91 lines); setup +0.057
       ns in func at slow, +0.073 ns across the boundary. See
       :doc:`slice_final_8`.
   * - scan-shift-final-5
     - c010221
     - ``make scan-shift-final`` on port-final-13 and slice-final-8: every
       bit shifted through in order on 2 and 12 chains. On slice-final-7
       (a0077d8) chain 9 failed, 778 of 3,090 bits wrong.
   * - flat-timing-7
     - a0077d8
     - ``scripts/flat_timing.sh`` on port-final-13 and slice-final-7: every
       line passes (91 lines).
   * - flat-timing-6
     - 6c6f34c
     - ``scripts/flat_timing.sh`` on port-final-13 and slice-final-6: every
       clock line and hold pass in both modes; setup -0.179 ns in func on 6
       paths across the partition boundary. See :doc:`slice_final_6`.
   * - flat-timing-5
     - eebf822
     - ``scripts/flat_timing.sh`` on port-final-13 and slice-final-5: every
       clock line passes in both modes (core_clk 5.028 ns mean and 0.609 ns
       through the hierarchy; scan_clk 0.756 ns through the hierarchy and
       2.682 ns at the top's latest sink); hold met; setup -0.283 ns in func
       on 10 paths into the partitions' register bus. See
       :doc:`slice_final_5`.
   * - bench-ready-reset
     - ac3aefd
     - ``make bench-ready-reset``: both runs fail on the RTL of 85a2a1a,
       since an AXI ready output stays high after the core reset asserts
       (design review row 50).
   * - scan-shift-final
     - 218cc59
     - ``make scan-shift-final``: every bit shifted through in order on both
       chains of the routed partition and all 12 chains of the routed top.
   * - model-1
     - e262f36
     - ``make model``: the level switch rule holds with both skew orders
       (about 6.9 million states each), and both broken variants fail, see
       ``doc/model.rst``.

The partition's clock and hold-buffer report for the hand-off is
``sar_port_clock_report.txt`` (port-final-18, the same as port-final-16's): core_clk 2.618 ns mean
insertion delay at the slow corner against 2.7 ns, skew 0.496 ns against
0.6 ns with the SRAM clock pins counted, scan_clk 1.659 ns mean on the core
tree in shift, and hold buffers at 8.21% of the standard-cell area against
10%. The top's is ``sar_slice_clock_report.txt``
(slice-final-14), with every test mux's tree listed: core_clk 5.022 ns mean to
the top's registers against 4.95 to 5.10 ns and 0.575 ns of skew, axi_clk
2.588 ns at the latest sink, scan_clk 2.609 ns at the latest sink in shift
against its 2.7 ns ceiling with 0.466 ns of skew, and hold buffers at 4.93%.

Layout pictures after placement: ``sar_port_place.png`` and
``sar_slice_place.png``; of the routed layouts of port-final-16
(``sar_port_routed.png``) and slice-final-14 (``sar_slice_routed.png``). All are drawn by
``scripts/layout_picture.py``.
