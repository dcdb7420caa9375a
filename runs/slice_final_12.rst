port-final-16 and slice-final-12: diodes at the partition's input gates
=======================================================================

The strict antenna reading of slice-final-11 failed at one gate inside
``u_port0``: the hold delay cell ``hold5522`` on ``cell_rx_a_data[84]`` read
777.5 from Metal3 up, because the top's diode beside the partition pin was
joined only through a Metal4 stub (design review row 55). Commit 4449cd1
makes the partition protect its own input gates. Its finish stage puts an
``sg13g2_antennanp`` beside each cell input that an input port drives,
unless a diode on that net already stands within 10 um, on the routed and
repaired database, and routes only those nets again. The partition's views
change with it, so the top was built again from its floorplan.

How it ran
----------

``make port abstract-port clock-report-port`` ran the partition's finish
stage, GDS, views and clock report again on the stages of port-final-15
(15 min). ``make signoff`` at 4449cd1 then found the partition built, ran
its sign-off with four jobs beside the top's flow, and rebuilt the top from
its floorplan.

Partition, port-final-16
------------------------

The finish stage added 85 diodes at input gates (``hold5522`` among them,
abutting its gate) besides the 208 at the SRAM inputs. The other input
gates already had a diode from the partition's own antenna repair within
10 um. The nets routed again with no router marker, and two antenna rounds
followed (17 and 1 violations, as on port-final-15).

::

    SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - port-final-15
     - port-final-16
   * - Setup, hold
     - +0.048312, +0.069978 ns
     - +0.048378, +0.063563 ns
   * - Power at the workload (typical)
     - 37.521 mW
     - 37.520 mW
   * - Cell area, placed cells
     - 349,633 um2, 14,425
     - 350,096 um2, 14,510
   * - Strict antenna reading
     - 18 markers, none over 220
     - 8 markers, none over 220
   * - core_clk in the partition (slow)
     - 2.617 ns mean, skew 0.507 ns
     - 2.618 ns mean, skew 0.496 ns
   * - Hold buffers
     - 8.22%
     - 8.21%

The clock report passes every line in both modes and is committed as
``sar_port_clock_report.txt``, and the routed picture is drawn again. The
same build passed ``signoff run --release`` (29 passed, from a clean
worktree of 4449cd1 whose ``build`` is a link to the same folder, where the
lock is not applicable) and ``signoff run --record``, which rewrote the
partition's rows of ``signoff.csv``.

SHA-256 prefixes: ``sar_port/6_final.gds`` 48310679c8ef3d06,
``views/sar_port_slow.lib`` 388919f76d524735, ``views/sar_port_fast.lib``
522c2309a7005fe0, ``views/sar_port.lef`` d0109003dce447fa (the LEF is
unchanged).

Top, slice-final-12
-------------------

``make signoff`` at 4449cd1 started the top at its floorplan at 05:16 (the
synthesized netlist was unchanged). Global routing read setup +0.012 ns
and hold +0.042 ns (fast) on routed estimates, with no overflow, and 63
hold buffers were added there. Detailed routing took 1 h 18 min: its first
pass 21 min 45 s (1 h 29 min on slice-final-11), its two antenna rounds 22
and 6 minutes. The finish stage took 52 minutes.

The closing stage stalled. After its repair and reroute (0 markers), its
first antenna round guided 28 long nets on TopMetal1 columns in the spine
and routed clean, but its second round took three of those nets up again
(``u_plane_tx/south_data[67]``, ``south_data[98]`` and ``net10576``), since
routed on their columns they read just over the detour limit (955 um
against 944 um for ``south_data[67]``). The spine's columns were then
counted full, so the guard gave them columns at x 32.4 and 3.6 um, in the
west edge strip beyond ``u_port0`` and ``u_port1``, which no route can reach
across the partitions. The detailed route then ended no pass below 204
markers, rose to 971 at its 25th pass (shorts on Metal4 and Metal5, about
103 mm of TopMetal1 wire against 32 mm before), and was stopped at 09:44.
The finish stage shows the same re-guiding, with ``net10561`` moved to a
new column in four of its rounds, though its routes converged.

Commit 80ceafc fixes the guard (``flow/sar_slice/detour.tcl``): a net keeps
the column that an earlier round gave it, is left alone while it has a wire
there and is guided on the same column when a repair takes its wire up; a
new column must stand within 300 um of the middle of the net's pins, and a
net that finds none keeps the global router's route, with a line in the
log. The closing stage was started again at 09:45 from its own routed
database (``CLOSE_RESUME=1``, written before the antenna rounds), and the
later stages follow it. The earlier stages (detailed routing to finish)
ran with the old guard. Detailed routing, the ECO, the trunk route and the
trims never took a net up twice, so the new guard gives them the same
databases, but the finish stage did, so a clean ``make`` at 80ceafc will
not give the finish stage of this build.

Result
------

The resumed closing stage guided 20 nets in its first antenna round and
none in its second, and routed clean in two rounds. The second closing
round started from setup +0.004 ns, and ``make slice`` ended with the GDS
at 10:55. ``make -t`` moved the dates of the earlier stages forward before
it, since their scripts' only change was the guard.

The top's sign-off (``-j 8``, 18 min, beside the project's checks):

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
     - slice-final-11b
     - slice-final-12
   * - Setup at slow, hold (worst of modes and corners)
     - +0.043197, +0.046184 ns
     - +0.069312, +0.047628 ns
   * - Power, IR drop, cell area
     - 214.33 mW, 0.355%, 556,569 um2
     - 214.32 mW, 0.357%, 556,248 um2
   * - Mutants
     - 25 of 30, 17 of 20
     - 25 of 30, 17 of 20, the same survivors
   * - Hold buffers
     - 5.41%
     - 5.27%

The project's checks on port-final-16 and slice-final-12:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make clock-report-slice``
     - every line passes; core_clk 5.038 ns mean to the top's registers,
       skew 0.632 ns; scan_clk 2.615 ns at the latest sink in shift, skew
       0.481 ns; committed as ``sar_slice_clock_report.txt``
   * - ``make flat-timing`` (flat-timing-12)
     - 91 lines pass, none fail; setup +0.069 ns, +0.141 ns across the
       boundary, hold +0.057 ns (func, fast); core_clk 5.024 ns mean and
       0.669 ns through the hierarchy; scan_clk 0.770 ns through the
       hierarchy (0.797 ns on flat-timing-11) and 2.872 ns at the latest
       sink in shift
   * - ``make scan-shift-port``, ``scan-shift-slice``, ``scan-shift-final``
     - 2 and 12 chains pass
   * - ``make xcheck``, ``make check-floorplan-port``,
       ``make check-floorplan-slice``
     - pass, and their damaged cases fail
   * - ``make antenna-strict-port``
     - 8 markers, none over 220, PASS
   * - ``make antenna-strict-slice`` (antenna-strict-5)
     - 66 markers, 10 over 220, FAIL. The gate of ``cell_rx_a_data[84]``
       inside ``u_port0`` now passes; the ten markers are one gate in the
       spine at (1100.8, 1229.1 to 1231.5) um, at 285.3 from Metal3 up: the hold
       delay cell ``u_plane_tx/hold10500`` on ``cell_tx_data[1][61]``, an
       output of ``u_port1``, whose net has one diode, not the one beside
       this gate (its distance and layer not yet read)

The routed picture is drawn again from this database. SHA-256 prefix of
``sar_slice/6_final.gds``: 6ab83144acdb0fc6.

Not done
--------

The top is not signed off: mutants 25 of 30 with the five survivors argued
in ``signoff/pending``, and therefore no record. The strict antenna reading
fails on one hold delay cell in the spine, ``u_plane_tx/hold10500``, on a
partition output net whose one diode is not beside it; why the closing or
trim stage left it so is not yet traced. This
build is not what a clean ``make`` at 80ceafc gives, since its finish
stage ran with the old guard. ``signoff run --record`` was not run on the
top, whose record stays open.

Routing time at the spine
-------------------------

The router's log and the placed database show why the first pass of
detailed routing takes 22 minutes on one build and 89 on another. Once
fewer than 100 markers remain, the router's guides-tiles passes build their
work areas from the global-route guides of the nets that carry markers.
Here those are the long transmit and receive buses of the spine
(``north_data``, ``cell_tx_data``, ``south_data``, ``merged_data``), so one
work area covers a strip of about 7 by 655 um with 593 nets and runs on one
thread: 47 min 19 s in the ninth pass of slice-final-11, 2 min 42 s on
slice-final-12, depending on which nets hold the last markers. Both builds
have their markers in the same place, where the north band meets the spine
(x 1244 to 1332 um, y 1944 to 1964 um): there the 272 transmit OR gates of
``u_plane_tx`` and 113 partition diodes fill the rows at 94 to 98%, pins
reach 19 to 28 per 10 by 10 um against a median of 8 in the spine, and
Metal4 is 87% used against 69% further south. The north partitions'
transmit pins stand at y 2428 to 2669 um, so 288 nets of about 844 um each
come down the spine's fullest part. Three fixes are candidates, none tried
yet: padding on the transmit OR gates through legalization as well as
global placement, the partition diodes added after the fences are lifted
so that they can use the empty row at the fence seam, and the north row
registers of ``u_plane_tx`` placed level with the north partitions' pins.
