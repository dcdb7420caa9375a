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

Top, slice-final-11
-------------------

The top was built again from its floorplan on the new views by ``make
signoff`` at ca124ba: 3 h 36 min from the floorplan to the GDS (22:11 to
01:47), against 4 h 26 min for slice-final-10. Detailed routing took
2 h 4 min: its first pass 1 h 29 min (24 min on slice-final-10), most of it
in two guides-tiles passes of 47 and 12 minutes on one thread, on markers at
the spine where the north band meets it (x 1200 to 1340 um, y 1900 to
2000 um); its three antenna rounds then took 35 min (2 h 10 min before),
and the finish stage's antenna rounds 6 min (50 min before).
The global routing stage read setup -0.008 ns and hold +0.051 ns at slow on
routed estimates, and no overflow.

::

    FAIL  electrical   14 of 16 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_grid_timer/misplaced_count[4]$_DFFE_PN0P_/Q 306.4 fF (at most 300)
            fail capacitance/shift/shift_slow: 1 pins over; worst u_grid_timer/misplaced_count[4]$_DFFE_PN0P_/Q 308.3 fF (at most 300)
    FAIL  slack        34 of 35 items passed
            fail setup/func/slow_1p08V_125C: -0.41988 ns (at least 0), u_grid_timer/cycle[1]$_DFF_PN0_/Q to u_plane_tx/tx_a_side[6]$_DFF_PN0_/D; 17 of 10329 endpoints miss, by 2.652 ns in all
    OPEN  mutants      1 of 2 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF FAIL sar_slice (not signed off): 27 passed; failed: slack, electrical; open: mutants, record; not applicable: frozen, rebuilt, faults

Every other check passes, DRC and LVS among them; hold +0.046 ns (shift,
fast), 214.24 mW, IR drop 0.358%, cell area 553,434 um2, mutants 25 of 30
with the same five survivors.

The setup miss is a drive fault that every earlier top had too: the
``sg13g2_nand2_2`` that forms ``u_plane_tx/merged_side[6]`` sits in the
middle of the spine (y = 1561 um) and drives the transmit register at the
north edge (y = 2956 um) over 1.4 mm of wire, 370 fF at slow, within the
gate's own capacitance limit, so no repair buffered it; its transition of
1.8 ns costs 1.3 ns of delay and 0.69 ns of setup time at the register. On
slice-final-10 the rest of the path was 0.43 ns faster. The flip-flop
``misplaced_count[4]`` came back over its 300 fF in the routes after the
closing stage. Commit e63492b gives each logic gate that drives more than
150 fF on extracted wires a strong buffer beside it, as the closing stage
already did for loaded flip-flops, and runs the same sizing once more in
the final scan trim on the closed top's extraction. The top was then built
again from its closing stage (slice-final-11b, below).

The strict antenna reading of slice-final-11 (``scripts/antenna_strict.sh``
on a copy of its GDS): 86 markers, 10 over 220, FAIL, against 98 over 220 on
slice-final-10. The partition's SRAM nets and the four nets of row 54 pass.
One new gate fails: ``hold5522``, a hold delay cell 200 um inside
``u_port0`` on ``cell_rx_a_data[84]``, at 777.5 from Metal3 up. Its Metal3
(the partition's route from the pin, and the top's 340 um Metal3 run from
the pin to the spine) reaches the top's diode beside the pin only through a
Metal4 stub, which the router chose; the deck counts a diode from the layer
that joins it, so the Metal3 charge stands. A diode beside a partition pin
cannot promise the layer of its joint; the partition protecting its own
input gates, or antenna values in its abstract for the top's repair, would
(design review row 55, planned).

Top, slice-final-11b
--------------------

``make signoff`` was stopped once the top's sign-off had started (the
sign-off itself ran to its end), so the project's checks did not run on
slice-final-11. The fix of e63492b changes the closing stage and the final
scan trim only; its edit of ``scan_trim.tcl`` sits inside the final trim's
branch, so the earlier, non-final trim would write the same database. The
dates of ``5_4_trim.odb``, ``6_1_finish.odb`` and ``close/slow.spef`` were
therefore moved forward by hand and ``make slice`` restarted at the closing
stage at 02:16; it ended with the GDS at 03:58 (1 h 42 min). The first
closing round buffered 117 drivers (the ``sg13g2_nand2_2`` of
``merged_side[6]`` among them, at 370 fF) and sized 14 more; the reroute of
their nets took 32 min in detailed routing, again in guides-tiles passes at
the spine. The second round buffered or sized 5, and the final trim none. A
clean ``make`` at e63492b builds the same stages from the start; that was
not run.

The sign-off (``-j 8``, 38 min, nothing else on the machine but the checks
below):

::

    PASS  electrical   16 of 16 items passed
    PASS  slack        35 of 35 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF OPEN sar_slice (not signed off): 29 passed; open: mutants, record; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - slice-final-10
     - slice-final-11b
   * - Setup at slow, hold (shift, fast)
     - +0.007504, +0.051573 ns
     - +0.043197, +0.046184 ns
   * - Power, IR drop, cell area
     - 214.14 mW, 0.355%, 551,512 um2
     - 214.33 mW, 0.355%, 556,569 um2
   * - Mutants
     - 25 of 30
     - 25 of 30, the same survivors

The project's checks on port-final-15 and slice-final-11b:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make clock-report-slice``
     - every line passes; core_clk 5.027 ns mean to the top's registers,
       skew 0.624 ns; scan_clk 2.638 ns at the latest sink in shift, skew
       0.506 ns; hold buffers 5.41%; committed as
       ``sar_slice_clock_report.txt``
   * - ``make flat-timing`` (flat-timing-11)
     - 91 lines pass, none fail; setup +0.043 ns, +0.120 ns across the
       boundary, hold +0.056 ns (func, fast); core_clk 5.012 ns mean and
       0.662 ns through the hierarchy; scan_clk 0.797 ns through the
       hierarchy and 2.871 ns at the latest sink in shift
   * - ``make scan-shift-final``
     - 2 and 12 chains pass
   * - ``make antenna-strict-slice``
     - 86 markers, 10 over 220, FAIL, on the same gate as slice-final-11
       (row 55)
   * - ``make xcheck``, ``make check-floorplan-port``,
       ``make check-floorplan-slice``
     - pass (the placed top is slice-final-11's, which the restart kept),
       and their damaged cases fail

The layout picture ``sar_slice_routed.png`` is drawn again from this
database. SHA-256 prefix of ``sar_slice/6_final.gds``: a432cb8ca3a824d6.

Not done
--------

The top is not signed off: mutants 25 of 30 with the five survivors
argued in ``signoff/pending``, and therefore no record. The strict antenna
reading fails at the top on one gate (row 55). The top's margins: setup
+0.043 ns, and scan_clk skew through the hierarchy 0.797 ns against 0.8.
