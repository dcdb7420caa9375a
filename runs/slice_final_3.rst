Top with the new scan clock, run slice-final-3 (in progress)
============================================================

Run slice-final-3 takes ``sar_slice`` through the flow with the redesign of
``scan_clk`` in ``shift`` (plan, clocking; design review rows 24 and 27 to
32) and the fixes for the electrical and DRC faults of slice-final-2 (rows 36
and 37):

- a test mux beside each partition's clock pin, hung directly on the
  ``scan_clk`` run, and the partitions' reset stages on the north tree;
- one ``sg13g2_buf_16`` at the spine's foot driving a TopMetal1 run of double
  width and spacing up a column between two strap pairs, whose guides
  replace the global router's; the region muxes hang on taps on the run;
- clock gates moved to the centre of their registers before the trees are
  built, and a strong buffer after every test mux whose tree's root is over
  100 um away;
- every tree centred in one shift window by chains on the muxes' scan
  inputs, the partitions through their shift views, and the chains sized
  again on extracted wires (``flow/sar_slice/scan_trim.tcl``);
- antenna rounds right after detailed routing, ahead of the repair on
  extracted wires, and buffers on the chains' scan ports;
- calendar SRAM clocks 0.2 ns ahead of their registers instead of 0.3 ns.

The flow stages read the Liberty views of port-final-10, whose latencies equal
port-final-12's to 1 ps (func 2.533 against 2.534 ns, shift 1.579 against
1.581 ns at slow), and the same LEF.

Clock trees
-----------

At the tree stage, on placement estimates at the slow corner, in ``func``:

.. list-table::
   :header-rows: 1

   * - Tree
     - slice-final-3, from its pin
   * - Receive trees (``rx_clk_a``, ``rx_clk_b``)
     - 1.325 to 1.403 ns, 1.252 to 1.393 ns (slice-final-2, routed: 2.006
       and 1.855 ns mean)
   * - North region, registers
     - 5.220 to 5.506 ns (0.286 ns)
   * - Middle region, registers
     - 5.215 to 5.575 ns (0.360 ns)
   * - South region, registers
     - 5.341 to 5.364 ns
   * - ``axi_clk``
     - 2.539 to 2.585 ns
   * - Partitions' pins, and their registers through the view
     - 2.646 to 2.673 ns, 5.178 to 5.206 ns

In the receive trees the gated FIFO entries had sat behind a clock gate 0.46 ns
into its wire and a mux 0.44 ns into its own, and the tree builder delayed the
ungated registers by seven buffers (0.85 ns) to match them. With the gates at
their registers and the mux buffered, the trees came to 1.35 ns.

At the shift stage the chains brought every tree's centre to within 0.05 ns
of its target on placement estimates, with the trunk's run counted at the
first tap's arrival. Hold in shift needed 1,357 buffers there (from
-1.553 ns at fast), and the hold-buffer share was 4.77%; after global
routing it was 5.79%.

Global routing had no overflow; setup at slow +0.035 ns and hold
+0.041 ns (fast) on the routed estimates, and the trunk's run was put on
TopMetal1 guides.

What failed on the way
----------------------

- The first global-route stage failed in placement (``DPL-0036``): the setup
  repair's 38 new buffers belonged to no fence, and the hold repair after it
  legalized them inside the fenced spine. The fences are now dropped before
  the repair at global route.
- The first detailed routing finished clean after 80 minutes, and its antenna
  repair then stopped in the global router (an assertion in
  ``removeWireUsage``): the global router's top layer was still Metal5, and the
  trunk had TopMetal1 wires. The routed database had not been written. The
  stages from detailed routing on now keep the range up to TopMetal1, and the
  routed database is written before the antenna rounds. Detailed routing was
  started again with twelve threads.
- The shift windows after global routing counted the antenna diodes beside
  the partitions' inputs as clock sinks, which made each partition's tree
  read 1.58 ns wide; they are left out now.

DRC of the first pass
---------------------

The DRC run of slice-final-2 had ended when the kernel killed KLayout for
memory (``Out of memory: Killed process 31263 (klayout.bin)``, 6.9 GB
resident, with the other decks, a 4 GB extraction and Magic beside it),
because the partition's report was not named and its layout was read flat.
With the report named, the same GDS passed every deck in 26 minutes at three
jobs (``signoff run --only drc``), the partition judged by its own run. The
16 NW.b markers were traced to the partition: the two middle SRAMs stood back
to back, and the kit SRAM's corner wells stop 0.005 um short of its array
edge, which left 0.01 um gaps at four places per partition (x = 50.08,
335.63, 466.58 and 752.13 um in ``u_port1``). On a clip with the kit's NWell
rules, one row (3.78 um) between them gave no marker; the partition now
leaves that row (design review row 37).

Antenna rounds and repair
-------------------------

The antenna rounds were started again from ``5_2_0_route.odb`` (the stage's
``DETAIL_ROUTE_RESUME`` switch). They cleared 299 nets to 25, 9 and 2 in
three rounds, and the stage then stopped on its own limit of three rounds
without writing the database. The two nets left now pass to the finish
stage, which repairs again, and the rounds were run once more.

The repair on extracted wires read the views of port-final-13's first build,
whose latencies equal the final build's to 8 ps. It started from a setup
slack of -7.217 ns at slow, with 117 capacitance and 8 slew violations. These
were long nets that the repair at global route had left unbuffered, because
the global-route estimate put them at about a third of their extracted
capacitance: ``u_plane_tx/merged_data[53]``, an ``or2_1`` driving 1 mm to a
transmit register, read 177 fF on the estimate and 582 fF extracted. The
repair stage put 104 buffers on 131 nets, ended on +0.056 ns by its own
estimate with 46 hold buffers, and routed clean (hold buffers 5.68%).

The scan window on extracted wires
----------------------------------

Extraction after the repair put the top's trees far later than the flow had
modelled, at 2.674 to 3.669 ns (0.995 ns wide, against 2.7 ns and 0.8 ns):

.. code-block:: text

   extracted: scan north   3.103 to 3.259 ns, centre 3.181 ns
   extracted: scan rx_a    3.607 to 3.669 ns, centre 3.638 ns
   extracted: scan port0   3.417 to 3.417 ns, centre 3.417 ns
   extracted: scan window at slow 2.674 to 3.669 ns, 0.995 ns wide

The trunk's run carried 2,121 um of Metal4, 1,086 um of Metal3 and 79 um of
TopMetal1, where the routed database before the antenna rounds had
2,939 um of TopMetal1. The antenna rounds lift the run's ``dont_touch`` to
give it diodes (13 went on it), and the global router then guided it on
Metal2 to Metal5. On those layers the run's resistance slowed every tap far
from the foot: the tap beside the foot saw scan_clk at 0.41 ns with a
0.13 ns edge, the north taps at 1.09 to 1.45 ns with 1.5 to 2.1 ns edges.
The trim stage also read every chain as empty, because ``insert_buffer``
names a chain's buffers inside the test mux's hierarchy, and it would have
padded every tree up to the receive trees' 3.64 ns. It was stopped.

A new stage after the repair (``flow/sar_slice/trunk_route.tcl``) puts the
run's TopMetal1 guides back and routes it again, and both antenna loops now
do the same after each repair. Its first attempt routed the run clean and then
stopped on its own check, which had counted TopMetal1 against the run's
whole wire although the designed run has 0.8 mm of Metal5 to the pins
beside the column (so the run before the antenna rounds also read only 78%).
The check now takes TopMetal1 over the span of the run's pins.

Not done yet
------------

Detailed routing of the second attempt reached 0 violations at 05:21, with
the trunk's run on TopMetal1 (6,389 um of TopMetal1 wire), and the routed
database was written as ``5_2_0_route.odb``. Its first antenna round (299
nets, 597 diodes) was still routing when this record was written (65
markers in its fourth pass). The repair on extracted wires, the scan trim,
the finish, the top's sign-off, flat timing, the clock reports and the scan
shift of the routed top have not run, so none of the shift window's figures
on extracted wires exist yet. The next run can start the antenna rounds from
``5_2_0_route.odb`` instead of routing again.
