port-final-17 and slice-final-13: both levels from a clean checkout
===================================================================

This is the first ``make signoff`` of both levels from a fresh checkout with
an empty ``build/`` folder. It also carries the fix of design review row 58:
on slice-final-12 the strict antenna reading failed on the hold delay cell
``u_plane_tx/hold10500``, which the shift stage's hold repair after global
routing had put on the partition output ``cell_tx_data[1][61]`` about 140 um
from that net's only diode. Commit 93eb3ca moves such a stray diode beside
the gate it should serve, or adds one, in every repair stage after global
routing (``restore_partition_gate_diodes`` in
``flow/sar_slice/partition_diodes.tcl``).

How it ran
----------

``git worktree add`` made a fresh checkout of 8b7d1f1 with ``build`` linked
to a new, empty folder, and ``make signoff`` started there at 12:14. While
the partition was being built, the checkout was moved to 93eb3ca, which
changes only the top's flow scripts and ``flow/sar_slice.mk`` against
8b7d1f1 (``git diff --stat``: five files, all the top's). Every partition
target was therefore built from files whose content is the same at both
commits, and ``make signoff`` started the top's own ``make slice`` at 12:47
on 93eb3ca. So every target of this build is what a clean ``make signoff`` at
93eb3ca builds. Later commits change only documents, the integration
figures' scripts and the project's checks' reports.

Partition, port-final-17
------------------------

The partition took 33 minutes from RTL to GDS and its six timing views
(12:14 to 12:47). Its inputs are the same as port-final-16's (4449cd1), and
so is the result: the DEF written from this build's final database equals
port-final-16's line for line (360,781 lines; only the header's date
differs). The GDS's SHA-256 differs, since a GDS holds its date of writing.

::

    SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.048378 ns, hold +0.063563 ns, 37.52 mW, cell area 350,100 um2, the
same figures as port-final-16, in the run of ``make signoff`` (four jobs,
beside the top's flow) and in ``signoff run signoff/sar_port.toml --release
-j 3`` on the same build from the clean checkout (12:47 to 13:10, SIGNOFF
PASS, 30 passed). ``runs/signoff.csv`` already holds these figures from
port-final-16's ``--record`` run and was not written again.

Top, slice-final-13
-------------------

``make slice`` started at 12:47 on port-final-17's views and reached global
routing at 13:07 with no overflow, setup +0.012 ns and hold +0.042 ns (fast)
on routed estimates, as on slice-final-12. The shift stage's hold repair
after global routing then moved 141 partition diodes beside the hold cells
it had put on partition output nets, and added none (design review row 58).
Detailed routing took 2 h 9 min (13:08 to 15:17): its first pass 22 min,
clean, then three antenna rounds with 315, 71 and 5 violations, the last
two ending in guides-tiles passes of about 7.5 minutes each on one thread
(slice-final-12: 1 h 18 min, rounds of 387, 58 and 18). The scan trim
stage put 8 diodes back at partition inputs and none beside gates. The
finish stage took 17 minutes (16:10 to 16:27), and the closing stage's
first round started at 16:28 and guided 24 long nets on TopMetal1 columns in
its first antenna round.

The closing stage's first round ended at 17:24 and its second began from
setup -0.290 ns (slice-final-12: +0.004 ns), which its sizing repair
closed. ``make slice`` wrote the GDS at 17:43, 4 h 56 min after it started
and 5 h 29 min after ``make signoff`` began.

To fit the top's sign-off and the project's checks into the working
session, ``make signoff``'s own shell was stopped at 17:25 while its
``make slice`` ran on to the GDS. When it ended, the checkout was moved to
f029679 (documents, ``scripts/flat_timing.tcl``'s new report lines on the
paths between ``axi_clk`` and ``core_clk``, and ``make pin-timing``; no flow
file), and the rest of ``make signoff``'s recipe was started by hand with
the same commands: the top's sign-off with eight jobs in place of four, and
beside it the strict antenna readings and the checks, then flat timing.
All of it ended at 18:15, 6 h 1 min after the start. ``make handoff`` ran
at f029679 from the clean tree.

Result
------

::

    PASS  electrical   16 of 16 items passed
    PASS  slack        35 of 35 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN sar_slice (not signed off): 29 passed; open: mutants, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slice-final-12
     - slice-final-13
   * - Setup at slow, hold (worst of modes and corners)
     - +0.069312, +0.047628 ns
     - +0.066457, +0.044489 ns
   * - Power, IR drop, cell area
     - 214.32 mW, 0.357%, 556,248 um2
     - 214.33 mW, 0.358%, 555,903 um2
   * - Mutants
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20, the same five survivors (12, 16, 18, 19, 22)
   * - Hold buffers
     - 5.27%
     - 5.28%
   * - Strict antenna reading of the top
     - 66 markers, 10 over 220
     - 66 markers, none over 220

The project's checks on port-final-17 and slice-final-13:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make clock-report-port``, ``make clock-report-slice``
     - every line passes. Partition: the same report as port-final-16.
       Top: core_clk 5.034 ns mean to its registers, skew 0.530 ns;
       scan_clk 2.619 ns at the latest sink in shift, skew 0.468 ns; hold
       buffers 5.28%. Committed as ``sar_port_clock_report.txt`` and
       ``sar_slice_clock_report.txt``
   * - ``make flat-timing`` (flat-timing-13)
     - 91 lines pass, none fail; setup +0.066 ns, +0.274 ns across the
       boundary, hold +0.054 ns (func and shift, fast); core_clk 5.032 ns
       mean and 0.635 ns through the hierarchy; scan_clk 0.772 ns through
       the hierarchy and 2.859 ns at the latest sink in shift. Between
       ``axi_clk`` and ``core_clk`` the worst register paths keep setup
       +0.066 ns (core to axi, slow) and +2.913 ns (axi to core, slow) and
       hold +0.600 ns (axi to core, fast) and +1.026 ns (core to axi, fast)
   * - ``make scan-shift-port``, ``scan-shift-slice``, ``scan-shift-final``
     - 2 and 12 chains pass
   * - ``make xcheck``, ``make check-floorplan-port``,
       ``make check-floorplan-slice``
     - pass, and their damaged cases fail
   * - ``make antenna-strict-port``, ``make antenna-strict-slice``
     - 8 markers and 66 markers, none over 220 (the worst 201.5 on
       TopMetal2 inside ``sar_port``), PASS at both levels
   * - ``make pin-timing`` on the top's Liberty views
     - receive setup at most 0.970 ns and hold at most +0.022 ns at slow;
       transmit clock to output 5.315 to 6.813 ns at slow and 2.352 to
       2.852 ns at fast; ``frame_pulse`` setup -3.314 ns and hold 3.445 ns
       at slow

SHA-256 of the hand-off's ``sar_slice.gds``: 23b153929a53ae33, and of its
database 6d1fec81ad3f3ad8. The routed picture is drawn again from this
database.

Not done
--------

The top is not signed off: mutants 25 of 30 with the same five survivors,
argued in ``signoff/pending``, and therefore no record. ``make signoff``
did not run as one command to its end (above). The scan_clk skew through
the hierarchy in shift, 0.772 ns against 0.8, and the setup margin at the
top, +0.066 ns on ``u_host_if/core_active`` to ``request_address``, are the
thinnest figures.
