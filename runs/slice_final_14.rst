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
of the cell area). The first detailed route ended clean, and the first
antenna round found 266 violations.
