Release 1.2
===========

Release 1.2 hands chip integration the partition port-final-17 and the top
slice-final-13, both built by one ``make signoff`` from a fresh checkout
with an empty build folder (flow at 93eb3ca; see :doc:`slice_final_13` for
how the run was carried out). The partition is signed off. **The top is not
signed off**: it passes every sign-off check but the mutation score (25 of
30 against 26) and therefore has no record. The release commit is named in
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
   * - both
     - ``make signoff`` in a fresh worktree with an empty ``build/``: the
       partition, its views and its sign-off (four jobs), the top to GDS;
       the top's sign-off and the checks then by hand with the recipe's
       commands
     - as below
     - 6 h 1 min in all (partition 33 min, top to GDS 4 h 56 min)
   * - ``sar_port``
     - ``signoff run signoff/sar_port.toml --release -j 3`` on port-final-17
       from the clean checkout
     - ``SIGNOFF PASS sar_port: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``
     - 23 min
   * - ``sar_slice``
     - ``signoff run signoff/sar_slice.toml -j 8`` on slice-final-13
     - ``SIGNOFF OPEN sar_slice (not signed off): 29 passed; open: mutants,
       record; not applicable: frozen, rebuilt, faults``
     - 24 min
   * - both
     - ``make handoff HANDOFF_PORT_RUN=port-final-17
       HANDOFF_SLICE_RUN=slice-final-13`` at f029679, clean tree
     - 17 files for ``sar_port`` and 14 for ``sar_slice`` in
       ``build/handoff/``, each with its manifest
     - the top's views about 2 minutes
   * - both
     - flat timing (flat-timing-13), ``make clock-report-port``,
       ``make clock-report-slice``, ``make scan-shift-final``,
       ``make check-floorplan-slice``, ``make xcheck``,
       ``make antenna-strict-port``, ``make antenna-strict-slice``,
       ``make pin-timing``
     - every line passes
     - within the 6 h above

Not run, and why: ``signoff run signoff/sar_slice.toml --release``, since
the release bars allow nothing open and the top has its mutants and record
open.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 36 18 22 24

   * - Figure
     - Limit
     - Released (1.1 in brackets)
     - Run
   * - Setup at slow, partition / top
     - no negative slack
     - +0.048 / +0.066 ns (+0.049 / +0.008)
     - port-final-17 / slice-final-13
   * - Hold, partition / top
     - no negative slack
     - +0.064 / +0.044 ns (+0.078 / +0.052)
     - port-final-17 / slice-final-13
   * - ``core_clk`` through the hierarchy
     - mean 4.95 to 5.10 ns, skew 0.8 ns
     - 5.032 ns, 0.635 ns (5.009, 0.625)
     - flat-timing-13
   * - ``scan_clk`` at the top's latest sink (shift)
     - 2.7 ns
     - 2.619 ns (2.668)
     - slice-final-13 clock report
   * - ``scan_clk`` skew through the hierarchy (shift)
     - 0.8 ns
     - 0.772 ns (0.797)
     - flat-timing-13
   * - Mutants caught, partition / top
     - 26 of 30
     - 26 / 25 of 30 (26 / 25)
     - port-final-17 / slice-final-13
   * - Static IR drop, partition / top
     - 2% / 1%
     - 0.112% / 0.358% (0.112% / 0.355%)
     - port-final-17 / slice-final-13
   * - Power on the workload, typical
     -
     - 37.5 mW a partition, 214.3 mW the slice
     - port-final-17 / slice-final-13
   * - Hold buffers, partition / top
     - 10% of cell area
     - 8.21% / 5.28%
     - port-final-17 / slice-final-13 clock reports
   * - Strict antenna reading, partition / top
     - 220
     - none over at either level
     - antenna-strict-6
   * - DRC, LVS, antennas, levels, equivalence, gate-level simulation
     - clean
     - pass at both levels
     - port-final-17 / slice-final-13

The top's setup margin (+0.066 ns, a ``core_clk`` to ``axi_clk`` path in the
host interface) and its ``scan_clk`` skew through the hierarchy in shift
(28 ps inside the limit) are the thinnest figures. The hand-off's clock and
hold-buffer reports are ``sar_port_clock_report.txt`` and
``sar_slice_clock_report.txt`` in this folder.
