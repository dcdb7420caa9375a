Top with the new scan clock, run slice-final-3
==============================================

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

The trim and the window
-----------------------

With the run back on TopMetal1 (2,410 um of it over 82% of the column, and
1,844 um of Metal5 where 821 um were planned) the trees moved 0.4 to 1.0 ns
earlier. The trim's first attempt stopped in the global router
(``GRT-0703``) when it removed chain stages inside the incremental route; the
stages now come out first. It then added 9 stages (middle, line trees) and
removed 7 (south, ``axi``, receive trees). The project's clock report on the
trimmed database, in ``shift`` at slow without derates:

.. list-table::
   :header-rows: 1

   * - Item
     - slice-final-2
     - slice-final-3, trimmed
   * - ``scan_clk`` at the top's sinks (min, mean, max)
     - 2.053, 2.885, 3.434 ns
     - 1.853, 2.078, 2.530 ns
   * - Skew over the top's sinks
     - 1.382 ns
     - 0.677 ns
   * - Partitions' ``core_clk`` pins in ``shift``
     - about 1.55 ns
     - 0.712 to 0.845 ns
   * - ``core_clk`` at the top's registers in ``func`` (mean, skew)
     - 5.088 ns
     - 5.056 ns, 0.765 ns

With the partitions' shift views (1.248 to 1.736 ns behind the pin) the
partitions' sinks come to about 1.96 to 2.58 ns, so the whole window would
be about 1.85 to 2.58 ns. Flat timing has not run on this layout, so that
figure is an estimate from the views.

The finish's three antenna rounds left two nets over the limit, and it now
runs up to six. The database after three rounds was signed off in a
separate checkout (``slice-final-3a``) while the further rounds ran.

Sign-off of slice-final-3a
--------------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         u_plane_rx_a/u_fifo/_0113_ on Metal2 (ratio 206.29, at most 200.00)
         u_plane_tx/idle_header[7] on Metal2 (ratio 598.75, at most 200.00)
   OPEN  electrical   6 of 16 items passed
         slew/func/slow: 61 pins over; worst partition_diode_381/A 6.448 ns (at most 2.507)
         capacitance/func/slow: 22 pins over; worst u_plane_rx_a/check_data[80]$_DFF_P_/Q 927.2 fF (at most 600)
   FAIL  slack        34 of 35 items passed
         setup/func/slow: -1.2243 ns, err_limit[0] to u_plane_monitor/u_health_a/event_fail; 10 endpoints

The whole run ended ``SIGNOFF FAIL sar_slice (not signed off): 22 passed``.
Every DRC deck, LVS (the partition judged by its own run), levels,
equivalence, crossings, grid, IR drop, routing, constraints, power, bench,
coverage and gate-level simulation passed; the DRC, LVS and levels items
failed only on their stale pending rows, which are now removed. Mutants stay
at 25 of 30 (26 needed) on the bench of 30d4fa1.

The electrical and setup misses are long nets that detailed routing took
far around the spine. ``u_plane_rx_a/check_data[80]`` joins pins 1.24 mm
apart with 5.1 mm of wire (1,641 um of Metal2, 2,234 of Metal3, 1,083 of
Metal4), and ``u_plane_tx/merged_data[53]`` read 177 fF at global route and
582 fF extracted. The repair stage on extracted wires sized such drivers but
put no buffer on them, because its buffering on a routed database falls back
to wire-load models (``EST-0027``), and the top's repair stage, unlike the
partition's, has no buffer for loaded register outputs. On
``u_plane_tx/idle_header[7]`` the antenna repair put all six diodes at the
driver's end, while the 1.2 mm Metal2 run ends at a gate 1.16 mm away.

Flat timing and scan shift
--------------------------

Flat timing (``make flat-timing`` on port-final-13 and slice-final-3a, run
flat-timing-3, the top extracted from its database):

.. code-block:: text

   FAIL setup func slow: WNS -1.224 ns, TNS -7.544 ns, 19 violating endpoints
   PASS hold func slow: WNS 0.074 ns
   PASS func slow core_clk skew in u_port0 core 0.508 ns, limit 0.6
   FAIL func slow core_clk skew through the hierarchy 0.839 ns, limit 0.8
   FAIL func slow core_clk insertion delay 5.121 ns mean, target 4.95 to 5.10
   FAIL shift slow scan_clk insertion delay at the top's sinks 3.145 ns, ceiling 2.7
   PASS shift slow scan_clk skew through the hierarchy 0.768 ns, limit 0.8
   PASS shift slow scan_clk insertion delay 3.198 ns at the latest sink, ceiling 4.6

The skew of ``scan_clk`` through the hierarchy came from 2.410 ns
(flat-timing-2) to 0.768 ns, but the whole window sits about 0.45 ns later
than on the trimmed database. ``core_clk``'s mean through the hierarchy is
5.121 ns because the partitions' registers sit 0.17 ns after the latency of
their views (the mean of the shortest and longest clock path, 2.445 ns,
against a mean of 2.617 ns), which the top's trees were balanced to.

The later window comes from the trunk's run. Timed in ``shift`` on the
project's own extraction of each database, without derates:

.. list-table::
   :header-rows: 1

   * - Pin
     - trimmed database (``5_4_trim.odb``)
     - slice-final-3a
   * - foot buffer output (arrival, edge)
     - 0.348, 0.069 ns
     - 0.393, 0.180 ns
   * - north tap's input
     - 0.348, 0.069 ns
     - 0.752, 0.739 ns
   * - ``u_port0`` ``core_clk`` pin
     - 0.697 ns
     - 1.233 ns

The finish's first antenna round took the run up again (its TopMetal1 then
covered 63% of the column) and routed it back to 82%, with about the same
lengths by layer as the trimmed database's (TopMetal1 2,410 um, Metal5
1,844 um, Metal4 523 um). Why the rerouted run is so much slower has not
been found.

``make scan-shift-final`` passed on port-final-13 (2 chains, 3,090 bits) and
slice-final-3a (12 chains).

A second repair round
---------------------

A second round of the repair on extracted wires was tried on the first
round's database (ab161f7), with a strong buffer on every register output
over 255 fF as in the partition. It started from setup -1.229 ns at slow
(sign-off had -1.224 ns), put 34 buffers on 56 nets and buffers on 169
register outputs, and routed clean. Extracted again, the top read setup
-5.315 ns at slow and slews up to 8.98 ns
(``u_plane_rx_a/south_data[70]``): the rerouted nets went around the spine
again. The round was taken out of the flow (8de66c2).

Not done
--------

The top is not signed off. Repair on the routed top does not converge while
the spine's congestion sends long nets on detours of up to four times their
length, which the global-route estimates do not show. The cause has to be
taken out before detailed routing: the receive planes' north and south data
registers sit up to 1.2 mm from their sources in the spine (see
``sar_slice_routed.png``), and the global router's capacity in the spine
must match what the detailed router finds. Two changes follow from the
figures here: repair at global route with wider slew and capacitance margins
(the estimate read a third of the extracted capacitance on the worst nets),
and layer adjustments in the spine that leave the global router no more
room than the detailed router finds (Metal2 0.25, Metal3 0.2 and none above
are set today). Then the trunk, trim and finish stages run again, and the
top's full sign-off. Flat timing and the top's clock report
on the final layout have not run. The SPEF that the flow's extraction writes
names the nets that ``insert_buffer`` made inside a module with the module's
path twice (``u_clocking/u_line_mux1/u_clocking/u_line_mux1/u_cell_drive_net7290``),
so reading it back leaves those nets without parasitics in the repair and
trim stages (``STA-1650``); this has not been fixed.
