False header proofs, port-final-19 signed off again and slice-final-16
======================================================================

Commit 08b45bd changes how ``plane_rx`` uses header proofs (design review
row 64). Under 33ab82e the plane kept the phase of the last proof, so one
parity error on a data beat whose sideband was a valid header (every error
in an idle cell's zero data, whose sideband is 0x0000) named a data phase,
and a payload marker in that phase was confirmed. Each tracker now collects
the phases of the proofs from its candidate to its confirming marker and is
confirmed only when all of them name its own phase, or under the three-beat
rule when there is none. The change is inside the top, so the partition was
only signed off again, and the top was laid out again from synthesis as
slice-final-16, which also carries 33ab82e and the global-route fix of
45e89ef for the first time through every stage.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test (713d6e5)
     - 33ab82e's ``plane_rx`` (before)
     - 08b45bd (after)
   * - ``+test=false_proof``, the three-slot client with idle cells from
       slice 2, a data bit flipped once on plane A in beat 3 of slot 255 (12
       restarts) or in the payload marker at its confirmation (12 restarts),
       depths 4 and 8
     - FAIL, 15 of 24 restarts (all 12 in slot 255, 3 in the marker beat):
       aligned on beat 3 of slot 0 (offset 33 for 30 at depth 4, 35 for 32
       at depth 8), one wrong cell a frame, MON_STATUS 0x18
     - PASS, 24 of 24, each error before the aligning marker costing one frame
   * - ``+test=payload_marker`` (ends with the same restarts), depth 4
     - FAIL, 15 of 24 new restarts
     - PASS (2,074 us simulated, 13.7 s alone)
   * - ``make align`` streams 5 and 6 (40 restarts each, both depths)
     - FAIL, 40 of 40 and 3 of 40 (``make align-case``)
     - PASS, streams 0 to 6

The sign-off bench allows twelve runs, so ``+test=false_proof`` is not one
of them; the bench reaches the same restarts at the end of
``+test=payload_marker``, whose watchdog is now 3,000 us, and
``make bench-depth8`` runs ``false_proof`` itself. On c02ba7d, ``signoff
run signoff/sar_slice.toml --only lock,design,bench,coverage,mutants`` (six
jobs) passed the bench (12 runs, 53 s against the 40 s guideline) and
coverage, and caught 25 of 30 mutants and 17 of 20 in control, the same
five survivors as before (``signoff/pending``). Weaknesses of the new test:
delivery is checked only in the frame in which the plane aligns, one error
per restart, only data bit 0 of word 12, and no false proof in phase 1 or 2.

Partition, port-final-19
------------------------

The partition's inputs are unchanged since port-final-19, so its build was
kept (its files were dated forward, since a new checkout is newer than
them). Its sign-off ran again at f78f15a with four jobs, beside the top's
detailed routing, so that the top's levels check reads a report of the
current bench::

    SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.048378 ns, hold +0.063563 ns and 37.52 mW, the figures of
port-final-18.

Top, slice-final-16
-------------------

``make slice`` at 08b45bd on port-final-19's views started at 00:11 from
synthesis. The global route ended with no overflow and the repairs after it
at setup +0.034 ns (slow) and hold +0.009 ns (fast) on estimated wires.
Detailed routing's first pass took 73 minutes (00:38 to 01:51) and ended
clean, and its three antenna rounds found 298, 52 and 9 violations, with
none left (03:19).

The repair stage on the first extraction (5_3, 42 minutes) read setup at
-6.793 ns at slow before its electrical repair (60 buffers on 80 nets with
fanout and capacitance misses, among them a rebuffer driving 14 loads) and
ended at +0.053 ns by sizing alone (662 cells), with 34 hold buffers at
fast. The trim stage added 49 hold buffers (hold buffers 1,634, 4.74% of the
cell area), and the finish stage's antenna rounds found 18, 1 and then no
violations (31 and 1 diodes, 05:30).

The closing stage's first round read setup at -1.094 ns at slow on the
finished database (total -4.086 ns, hold +0.067 ns at fast), against
-0.081 ns for slice-final-14 at the same point. The worst paths ran into
``u_plane_monitor``'s health counters through hold delay cells, and the
SRAM address and data pins of ``u_calendar`` read slews up to 1.16 ns
against 0.60. The round sized the four drivers of those pins, took six delay
cells off failing setup paths (up to -0.953 ns without them, with 1.175 ns
of hold to spare) and eight off paths into the partitions, and then found no
setup or hold violation. Its route began at 06:03 with 819 markers after the
first pass and ended clean, and its antenna rounds found 67, 16, 2 and
then no violations (06:38). The second round read setup at -0.286 ns on its own
extraction (total -0.808 ns, hold +0.232 ns at slow), against +0.057 ns for
slice-final-14, on a path through the hold delay cell
``u_plane_rx_a/hold10233``, which it took out (0.505 ns of hold to spare
without it). The final stage and the GDS followed, and ``make slice``
ended with exit 0 at 07:02, 6 h 51 min after it started.

``.ci/run`` ran in a clean worktree of 9b9fc62 with an empty HOME and no
``build/``: exit 0 in 2,574 s (42.9 min, at the lowest priority beside the
closing stage), with ``make align``, ``make align-case`` and
``false_proof`` in ``make bench-depth8`` passing.

Checks on slice-final-16
------------------------

Started at 07:06 beside the top's sign-off (at b75f97b, whose flow and RTL
are those of 08b45bd):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make clock-report-slice``
     - FAIL on one line: ``scan_clk`` in shift reaches its latest sink at
       2.720 ns at slow against the ceiling of 2.7 (slice-final-14 2.609).
       Every other line passes: ``core_clk`` 5.032 ns mean, skew 0.522 ns;
       ``axi_clk`` 2.560 ns at the latest sink; hold buffers 4.68%
       (``runs/sar_slice_clock_report.txt``)
   * - ``make flat-timing``
     - 89 lines pass and 2 fail, both on ``scan_clk`` in shift at slow:
       insertion at the top's sinks 2.720 ns (ceiling 2.7) and skew
       through the hierarchy 0.825 ns (limit 0.8). Setup +0.084 ns and
       hold +0.064 ns (fast), +0.201 ns setup across the boundary
   * - ``make scan-shift-final``
     - both levels PASS
   * - ``make check-floorplan-slice``, ``make xcheck``
     - pass, and their damaged cases fail
   * - ``make antenna-strict-slice``
     - 48 markers, none over 220, PASS (slice-final-14 failed on one gate)

The ``scan_clk`` misses are against the project's own limits on the shift
clock, and the longest branch ends 20 ps past the ceiling. Their cause was
not traced in this session.

Sign-off
--------

The top's sign-off on slice-final-16 (eight jobs, 07:06 to 07:29) gave::

    SIGNOFF OPEN sar_slice (not signed off): 29 passed; open: mutants, record; not applicable: frozen, rebuilt, faults

with setup +0.084234 ns, hold +0.061394 ns, 215.09 mW and a cell area of
558,380 um2. DRC, LVS, the RTL comparison, gate-level simulation and levels
pass (levels reads port-final-19's sign-off at f78f15a).

Not done
--------

The top is not signed off: the mutants stay at 25 of 30 with the same five
survivors (argued in ``signoff/pending``), and so there is no record. The
clock report and flat timing miss the project's ``scan_clk`` limits in
shift, whose cause was not traced. The README's table still gives
slice-final-14's figures for the rows not restated above. No release was
cut, and ``make signoff`` did not run as one command.
