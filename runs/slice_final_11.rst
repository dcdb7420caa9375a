port-final-15 and slice-final-11: antenna cells for the strict reading
=====================================================================

Both levels' strict antenna readings failed on port-final-14 and
slice-final-10 (design review rows 53 and 54). Commit ca124ba fixes both at
their cause:

- the partition's finish stage puts an ``sg13g2_antennanp`` beside each of
  the 208 SRAM inputs that a cell drives, on the routed and repaired
  database, and routes again only the 198 nets that get one
  (``flow/sar_port/finish.tcl``);
- the top's closing and scan trim stages put a diode back beside every
  partition input whose net has none within 60 um of the pin after their
  repair (``flow/sar_slice/partition_diodes.tcl``).

How it ran
----------

The partition's stages up to its second repair round were those of
port-final-14 on this machine (same commit content for them); ``make port
abstract-port clock-report-port`` ran the finish stage, the GDS, the views
and the clock report again. ``make signoff`` at ca124ba followed: it found
the partition built, ran the partition's sign-off with four jobs beside the
top's flow, and rebuilt the top from its floorplan, since the partition's
views had changed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Step
     - Time
     - Outcome
   * - partition finish stage, GDS, views, clock report
     - 15 min
     - 208 diodes, 198 nets routed again with 0 router markers; the
       antenna rounds after them found 17 and 1 violations (19 and 1 on
       port-final-14)
   * - ``make antenna-strict-port``
     - 3 min
     - PASS, 18 markers, none over 220
   * - partition sign-off (``-j 4``)
     - 25 min
     - SIGNOFF PASS, 30 passed
   * - partition sign-off with ``--record`` (``-j 2``, beside the top's
       detailed routing)
     - 45 min
     - SIGNOFF PASS, 29 passed, the record written; every figure equal to
       the run before it

Partition
---------

::

    SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - port-final-14
     - port-final-15
   * - Setup, hold
     - +0.048958, +0.078484 ns
     - +0.048312, +0.069978 ns
   * - Power at the workload (typical)
     - 37.518 mW
     - 37.521 mW
   * - Cell area, placed cells
     - 348,512 um2, 14,219
     - 349,633 um2, 14,425
   * - Wire length, vias
     - 1,203,234 um, 115,720
     - 1,203,802 um, 116,185
   * - Strict antenna reading
     - 122 markers, 68 over 220, FAIL
     - 18 markers, none over 220, PASS
   * - core_clk in the partition (slow)
     - 2.617 ns mean, skew 0.508 ns
     - 2.617 ns mean, skew 0.507 ns
   * - Hold buffers
     - 8.22%
     - 8.22%

The clock report passes every line in both modes and is committed as
``sar_port_clock_report.txt``. The SRAM clock pins moved by up to 31 ps
(``u_deskew_a`` write clock 2.340 to 2.309 ns at slow), since the detailed
router's repair around the new routes touched wires beside them. The
partition's views changed by about 0.6 ps on their arcs and by 1.5 um2 of
area, which is why the top was built again from its floorplan. The layout
picture ``sar_port_routed.png`` is drawn again from this database.

SHA-256 prefixes: ``sar_port/6_final.gds`` e0b2cfa484424ee0,
``views/sar_port_slow.lib`` 3a801cbd03642fe9, ``views/sar_port_fast.lib``
7b269dbe3d6be791, ``views/sar_port.lef`` d0109003dce447fa (the LEF is the
same as port-final-14's).

Top
---

The top's flow was running at this landing. Its global routing stage,
built on the new views, reads setup -0.008 ns and hold +0.051 ns at slow
on routed estimates (slice-final-10: +0.059 and +0.103 ns); the repair on
extracted wires and the closing stages follow.
