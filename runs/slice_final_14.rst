RTL faults of rows 59 to 62, port-final-18 and slice-final-14
=============================================================

Four RTL faults were found by working cases through the RTL after release
1.2 (design review rows 59 to 62). Commit 13968b3 mends them in
``plane_rx``, ``elastic_fifo`` and ``host_if``, all inside the top, so the
partition is unchanged and only the top is laid out again.

Faults and fixes
----------------

* Row 59: a client whose payload repeats its port's marker header (slice 7,
  port 2, page 1, words alternating 0x01010001 and 0x01010101) with idle
  cells everywhere else locked both planes to a data phase after a receive
  reset, 3 beats early for a client in slot 255. Markers whose sideband
  differs from their beat's byte parity are now strong candidates, and a
  weak one waits while a strong one is held or a marker came in the three
  beats before it.
* Row 60: at ``FIFO_DEPTH`` 4 a receive clock stopped after beat 2 of a cell
  left beat 3 stale in the FIFO, and the read side delivered it before its
  flush. A beat read at the synchronized write pointer is now dropped
  unless the pointer has moved past it by the cycle in which it leaves.
* Rows 61 and 62: ``core_active`` and the reply registers, cleared at once
  by the core reset, fed ``axi_clk`` logic and gated the readies, and the
  request registers and ``axi_phase``, cleared at once by the AXI reset, fed
  the core's command copy. Each side now sees the other's reset only through
  one synchronizer, and the registers that cross take no asynchronous reset
  from the other side's reset. The multicycle path to the ready outputs
  goes.

Tests
-----

Each test was run on the RTL before the fix (dd16560, or 6804831's
``host_if`` for the reset sweeps) and after it (7359bf3).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Test
     - Before the fix
     - After
   * - ``+test=payload_marker``, depth 4
     - FAIL, plane A aligned with offset 27 for 30 after a release in cycle
       354, port 3 silent
     - PASS
   * - ``+test=cut_beat``, depth 4
     - FAIL, 12 words of the cut port-1 cell delivered
     - PASS
   * - ``make bench-depth8`` (both tests at ``FIFO_DEPTH`` 8)
     - ``payload_marker`` FAIL (offset 29 for 32), ``cut_beat`` PASS
     - PASS
   * - ``make reset-skew`` (``reset-skew-case`` on 6804831)
     - core reset: 60 readies changing between edges, 92 responses
       without a transfer, 29 transfers never answered; AXI reset: 10
       writes to a register that the host never named
     - PASS, every sweep "no rule broken"

The sign-off bench keeps twelve runs: ``+test=ready_reset`` now takes the
read and the write in one run and checks the new rule (readies low from
the fourth ``axi_clk`` edge after ``rst_core_n`` falls, every transfer
answered once). On 7359bf3 ``signoff run signoff/sar_slice.toml --only
lock,design,bench,coverage,mutants`` passes the bench (12 runs, 51 s),
coverage, and leaves the mutants at 25 of 30 with the same five survivors
(12, 16, 18, 19, 22) as slice-final-13. Crossings, equivalence and
structure pass on the placed top of slice-final-14 (a copy of the top's
configuration pointed at ``3_place.odb``), with the new synchronizer of
``core_active`` in the ``axi_clk`` domain.

``.ci/run`` ran in a clean worktree of e06457a with an empty HOME and no
``build/``: exit 0 in 2,087 s (34.8 min, the top's layout running beside
it at normal priority, CI at the lowest).

Partition, port-final-18
------------------------

``make port abstract-port`` rebuilt the partition at dd16560 from an empty
build folder (its inputs are the same at 13968b3) in 41 minutes, and its
sign-off with four jobs beside the top's flow gave::

    SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.048378 ns, hold +0.063563 ns, 37.52 mW and IR drop 0.112%,
the figures of port-final-17.

Top, slice-final-14
-------------------

``make slice`` at 13968b3 on port-final-18's views started at 05:07. Global
routing ended with no overflow (Metal2 43.7%), setup +0.060 ns at slow and
hold +0.042 ns at fast on estimated wires, and 1,406 hold buffers (4.25%
of the cell area). Detailed routing took 2 h 29 min (05:35 to 08:04): its
first pass 42 min, clean, then three antenna rounds with 266, 31 and 2
violations. The first round's route spent about 45 minutes in one
guides-tiles pass on one thread (21 markers) before its stubborn-tiles
pass cleared them. The finish stage took 14 minutes, the closing stage's
first round started at setup -0.081 ns and its second at +0.057 ns (hold
+0.020 ns at fast on its own extraction), and ``make slice`` wrote the GDS
at 10:13, 5 h 6 min after it started.

The rest of ``make signoff``'s recipe was then run with its own commands
(the top's sign-off with eight jobs, the checks and the strict antenna
readings beside it), from 10:14 at 86a698a, whose flow and RTL are those of
13968b3::

    FAIL  levels       0 of 1 items passed
            fail sar_port: build/sar_port/signoff_full/report.json says PASS, but changed since: rtl/slice/elastic_fifo.v, rtl/slice/host_if.v, rtl/slice/plane_rx.v
    OPEN  mutants      1 of 2 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL sar_slice (not signed off): 28 passed; failed: levels; open: mutants, record; not applicable: frozen, rebuilt, faults

The levels check reads the partition's own sign-off report, which had run
at dd16560, before the top's RTL changed, so it was stale for this top. The
partition's sign-off was run again at 86a698a (ten jobs, 10:45 to 10:57,
SIGNOFF PASS, 30 passed, the same figures), and ``signoff run
signoff/sar_slice.toml --only levels`` then passed (1 of 1). The top's
full run was not repeated, so apart from levels its open items are the
mutants and the record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slice-final-13 (93eb3ca)
     - slice-final-14 (13968b3)
   * - Setup at slow, hold (worst of modes and corners)
     - +0.066457, +0.044489 ns
     - +0.065733, +0.057743 ns
   * - Worst setup path
     - ``u_host_if/core_active`` to ``request_address``
     - ``u_host_if/s_axi_bvalid`` to its output port
   * - Power, IR drop, cell area
     - 214.33 mW, 0.358%, 555,903 um2
     - 214.78 mW, 0.381%, 556,344 um2
   * - Mutants
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20, the same five survivors
   * - Hold buffers
     - 5.28%
     - 4.93%
   * - Strict antenna reading of the top
     - 66 markers, none over 220
     - 84 markers, 10 over 220 (FAIL)

The project's checks on port-final-18 and slice-final-14:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make clock-report-port``, ``make clock-report-slice``
     - every line passes. Partition: the same report as port-final-17.
       Top: core_clk 5.022 ns mean to its registers, skew 0.575 ns;
       axi_clk 2.588 ns at the latest sink; scan_clk 2.609 ns at the
       latest sink in shift, skew 0.466 ns; hold buffers 4.93%
   * - ``make flat-timing`` (flat-timing-14)
     - 91 lines pass, none fail; setup +0.066 ns, +0.170 ns across the
       boundary, hold +0.064 ns at fast; core_clk 5.005 ns mean and
       0.634 ns through the hierarchy; scan_clk 0.776 ns through the
       hierarchy in shift. Between ``axi_clk`` and ``core_clk`` the worst
       register paths keep setup +2.056 ns (core to axi, slow) and
       +2.965 ns (axi to core, slow) and hold +0.933 ns (core to axi, fast)
       and +0.673 ns (axi to core, fast)
   * - ``make scan-shift-port``, ``scan-shift-slice``, ``scan-shift-final``
     - 2 and 12 chains pass
   * - ``make xcheck``, ``make check-floorplan-port``,
       ``make check-floorplan-slice``
     - pass, and their damaged cases fail
   * - ``make antenna-strict-port``, ``make antenna-strict-slice``
     - partition 8 markers, none over 220, PASS; top 84 markers, FAIL on
       one gate: ``u_plane_tx/hold9509`` (``sg13g2_dlygate4sd3_1``) on
       ``cell_tx_data[3][125]``, a ``u_port3`` output, reads 264.4 from
       Metal3 up at (1344.1, 1327.4) um, although that net's diode
       ``partition_diode_2026`` stands about 2 um from it. Why the reading
       does not count that diode was not traced

Not done
--------

The top is not signed off: the mutants stay at 25 of 30 with the same five survivors
(argued in ``signoff/pending``), and so there is no record. The project's
strict antenna reading fails on one gate (above). ``make pin-timing`` did
not run, since the top's Liberty views (``make abstract-slice``) were not
built for slice-final-14. ``make
signoff`` again did not run as one command: the partition was built and
signed off at dd16560 while the RTL was being changed, and the top's
sign-off and checks were started by hand after ``make slice``. The
scan_clk skew through the hierarchy in shift, 0.776 ns against 0.8, is the
thinnest figure.
