Alignment by header proofs, port-final-19 and slice-final-15 (stopped)
=====================================================================

Commit 33ab82e changes the frame alignment of ``plane_rx`` (design review
row 63). Any beat whose sideband is a header with a correct check code and
differs from its byte parity proves the header phase, and only that phase's
tracker is then confirmed. Before, a client that made the marker of slot 0
weak let a payload marker in another of its cells confirm first. The change
is inside the top, so the partition is only rebuilt and signed off again.
The top was laid out again on it as slice-final-15, which did not reach the
end of detailed routing in this session.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - cf0e4b8 (before)
     - 33ab82e (after)
   * - ``+test=payload_marker``, depth 4, new section: client in slots 0,
       4 and 8, 26 receive restarts
     - FAIL, 13 restarts aligned 18 or 33 beats late, port 3 got one wrong
       block a frame
     - PASS (the slot 255 and slot 0 sections too)
   * - the same at ``FIFO_DEPTH`` 8 (``make bench-depth8``)
     - FAIL, offsets 50 and 49 for 32 and 31
     - PASS
   * - ``make align`` (``plane_rx`` alone, five streams, 40 restarts each,
       both depths)
     - streams 1 and 2 aligned to data phases, stream 3 never aligned
       (``make align-case``)
     - PASS, every stream at both depths

The fifth stream of ``make align`` has no header proof, so it exercises the
three-beat rule, which the bench's idle cells (from slice 7) never reach.
With that rule removed from the RTL it fails 3 of 40 restarts.

On 36f3944, ``signoff run signoff/sar_slice.toml --only
lock,design,bench,coverage`` passes the bench (12 runs, 50 s) and coverage
(100% of lines, 99.6% of branches). The mutants were not run on 33ab82e.
``.ci/run`` ran in a clean worktree of cacbeb5 with an empty HOME and no
``build/``: exit 0 in 3,096 s (51.6 min, at the lowest priority beside the
top's detailed routing).

Partition, port-final-19
------------------------

``make port abstract-port`` ran every stage again in a build folder whose
files predated the checkout (41 minutes), and its sign-off with four jobs at
36f3944 gave::

    SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.048378 ns, hold +0.063563 ns and 37.52 mW, the figures of
port-final-18. It was signed off after the bench of row 63 was merged, so
that the top's levels check reads a current report.

Top, slice-final-15
-------------------

``make slice`` at 33ab82e started at 17:06. The first global route stopped
on GRT-0116 after 30 rip-up rounds with one track of Metal5 overflow in one
gcell, which the report placed beside ``u_port0``. A region adjustment of
Metal3 along the partitions' spine edges was tried next and stopped by hand:
the router reported Metal3's derated resources as 24.7 million against 0.63
million available (a reduction of -3838%). With the router's default of 50
rounds (cacbeb5) the global route ended with no overflow (Metal2 46.9%,
Metal3 30.8%), but the repairs after it left setup at -0.481 ns (slow,
three endpoints, total -1.163 ns), against +0.060 ns for slice-final-14 at
the same point::

    u_plane_rx_a/north_data[65] -> u_port2/cell_rx_a_data[65]   -0.48
    port_reset_stage[0] -> u_port0/rst_core_n                   -0.43
    u_grid_timer/cycle[0] -> u_plane_tx/tx_a_side[5]            -0.25

Detailed routing's first pass took 27 minutes and ended clean. Its first
antenna round then stopped in ``column_guides`` (a detoured net with a pin
in the top row of routing cells, for which the grid lists no upper edge;
fixed in 312930d). Resumed from ``5_2_0_route.odb``, the
round's route ended after 64 passes with 175 shorts, all on five of the
eight nets that the round had detoured onto TopMetal1, each between a
partition and a repeater at the die's edge. The run was stopped there.

Cause
-----

The detoured nets are the wires of the failing paths above. Their
repeaters stand in the 40 um strips outside the partitions, up to 1 mm from
both ends (``wire9935`` at x 2,398 um drives ``u_port2/cell_rx_a_data[65]``
at x 1,417 um). Counting the placed cells outside the spine after global
routing shows where they came from:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Repeaters and repair cells
     - slice-final-14
     - slice-final-15
   * - above the partitions (no pin there)
     - 0
     - 24 repeaters, 13 hold cells
   * - between the partition rows
     - 0
     - 52 repeaters
   * - in the west and east strips
     - 1 and 1
     - 43 and 49 repeaters

On this netlist the global router relieves the spine by sending nets round
the partitions through those channels, and repair then buffers the detours
where they run. The spine's guide counts are 5 to 8% higher than in
slice-final-14 in the bands from y = 1,800 to 2,200 um, enough to tip it.

Experiments at global route
---------------------------

Each started from slice-final-15's ``4_cts.odb`` in a folder of its own,
with the flow's global-route stage changed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Global route
   * - channels above and between the partitions closed to routing and
       placement
     - overflow 23 on Metal2, 532 on Metal3, 30 on Metal4 (GRT-0116)
   * - the same, and Metal2 derated 0.2 (was 0.25)
     - overflow only on Metal3 (532), every marker on ``line_clk_tree``
       and ``line_reset_n``, whose only way to the partitions' outer pins
       is the channel between the rows
   * - Metal2 derated 0.2, no channel closed
     - first route clean after 8 extra rounds (Metal2 43.8%), setup
       repair from -4.589 to +0.039 ns (slow), then the incremental route
       after that repair stopped on GRT-0116
   * - Metal2 derated 0.2, only the channels above the partitions closed
     - the same as the row above (Metal2 44.5%), the same stop
   * - Metal2 derated 0.2 and Metal3 0.15, no channel closed
     - first route clean (Metal3 25.2%), the same stop after setup repair
   * - Metal2 derated 0.2, and after each repair the incremental route
       allowed to end congested and followed by a full route of 50 rounds
     - every route clean; setup +0.031 ns (slow), hold +0.013 ns (fast),
       hold buffers 4.23%; outside the spine one repeater in each side strip
       (as in slice-final-14) and 9 hold cells above the partitions
   * - Metal2 derated 0.2, incremental routes allowed to end congested
     - GRT-0115 (a warning) after setup repair, 73 hold buffers, then the
       stage stopped on EST-0005 after antenna repair, with no global
       route left to estimate from. No congestion report was written, so
       the size and place of the overflow are still unknown

The spine's Metal2 derating is the lever: at 0.2 the spine holds its
nets, the first route needs 8 rounds instead of 50, and setup repair reaches
the pattern of slice-final-14 (+0.060 ns there). What overflowed in the
incremental route after a repair was not read, since no run wrote a
congestion report for an incremental route; a full route after it clears
it. Commit 45e89ef puts both into the flow (Metal2 at 0.2 in
``routing.tcl``, the full route after each repair of the global-route
stage). ``make slice`` at 0c6deea then ran again from the clock tree
(trunk.tcl had changed; the new ``4_cts.odb`` equals the first byte for
byte). Its global-route stage repeated the result above, and the shift
stage after it ended with setup +22.279 ns and hold +0.038 ns in shift and
hold buffers at 4.70%, with one repeater in each side strip and 11 hold
cells above the partitions. Detailed routing started at 21:49 and was
still running when this record was written, so no stage after it has run
with the change.

Not done
--------

slice-final-15 was stopped in detailed routing, so the top has no layout on
33ab82e. Every top figure in the README is still of slice-final-14
(13968b3), and neither the top's sign-off nor the project's checks ran on
the new RTL. The mutants were not run on 33ab82e. ``make signoff`` did not run as one command.
