Release 1.0
===========

Release 1.0 hands the best routed databases of both levels to chip
integration. **The design is not signed off**: the partition passes the
release bars, the top does not, and the open items below are each in
``signoff/pending`` with its figure and cause. The release commit is named in
the README.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 20

   * - Level
     - Command
     - Verdict
     - Run time
   * - ``sar_port``
     - ``signoff run signoff/sar_port.toml --release -j 6`` on the build of
       port-final-13, flow at 68b665a, started from the checkout at c385504
       (the partition's sign-off inputs are the same at the release)
     - ``SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
     - 1,648 s
   * - ``sar_slice``
     - ``signoff run signoff/sar_slice.toml -j 4`` on slice-final-4a, flow at
       18df37d
     - ``SIGNOFF FAIL sar_slice (not signed off): 26 passed; failed: antenna;
       open: mutants, slack, electrical, record``; the antenna failure was
       its stale pending row, and ``--only antenna`` with the row removed
       reads ``PASS antenna 1 of 1 items passed``
     - 3,008 s
   * - both
     - ``make handoff`` (``HANDOFF_PORT_RUN=port-final-13``,
       ``HANDOFF_SLICE_RUN=slice-final-4a``)
     - 17 files for ``sar_port`` and 14 for ``sar_slice`` in
       ``build/handoff/``, each with its manifest
     - about 6 minutes, the top's three Liberty views most of it
   * - both
     - flat timing (flat-timing-4a), ``make clock-report-port``,
       ``make clock-report-slice``, ``make scan-shift-final``
     - see the figures; scan shift passes on 2 and 12 chains
     -

Not run, and why:

- ``make signoff`` from a clean checkout with ``build/`` empty. Rebuilding
  the partition and then the top takes longer than one working session on
  this machine (detailed routing of the top alone took 2 h 37 min in
  slice-final-3), so the released databases are the builds named above, each
  made by the stage scripts of its flow commit from the databases before it;
  the top's finished database is slice-final-3's finish resumed for six more
  antenna rounds. The closing stage's second round and its region balance
  came after slice-final-4a and are not in the released top.
- ``signoff run signoff/sar_slice.toml --release``: the release bars allow
  nothing open, and the top has open rows.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 18 22 24

   * - Figure
     - Limit
     - Released
     - Run
   * - Setup at slow, partition / top
     - no negative slack
     - +0.049 / -0.407 ns
     - port-final-13 / slice-final-4a
   * - Hold, partition / top
     - no negative slack
     - +0.078 / -0.029 ns (shift, slow, input paths)
     - port-final-13 / slice-final-4a
   * - Electrical misses at the top
     - none
     - 6 capacitance, 3 slew (shift)
     - slice-final-4a
   * - ``core_clk`` through the hierarchy
     - mean 4.95 to 5.10 ns, skew 0.8 ns
     - 5.040 ns, 0.760 ns
     - flat-timing-4a
   * - ``scan_clk`` at the top's latest sink (shift)
     - 2.7 ns
     - 2.949 ns
     - flat-timing-4a
   * - Mutants caught, partition / top
     - 26 of 30
     - 26 / 25 of 30
     - port-final-13 / slice-final-4a
   * - Static IR drop, partition / top
     - 2% / 1%
     - 0.112% / 0.377%
     - port-final-13 / slice-final-4a
   * - Power on the workload, typical
     -
     - 37.5 mW a partition, 214.7 mW the slice
     - port-final-13 / slice-final-4a
   * - DRC, LVS, antennas, levels, equivalence, gate-level simulation
     - clean
     - pass at both levels
     - port-final-13 / slice-final-4a

The hand-off's clock and hold-buffer reports are ``sar_port_clock_report.txt``
and ``sar_slice_clock_report.txt`` in this folder.
