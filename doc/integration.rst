Basilica-SAR integration notes
==============================

A chip places eight ``sar_slice`` blocks, each a hard macro of 2,415.36 by
3,020.22 um with four ``sar_port`` partitions inside. The slice runs its grid
on ``core_clk`` at 140 MHz, talks to the two fabric planes through the
128-bit buses on its north edge, carries four line ports on its west and east
edges and takes its host bus, clocks, resets and test pins on its south edge.

The slice is **not signed off**. The partition passes sign-off (run
port-final-17, and its release run on the same build), and the top's
sign-off (slice-final-13) passes every check but the mutation score and the
record: setup and hold in both modes, the electrical limits, DRC, LVS,
antennas, gate-level simulation and the RTL comparison among them. Both
levels of this release were built by one ``make signoff`` from a fresh
checkout with an empty build folder. Flat timing through both levels passes
in both modes at slow and fast (flat-timing-13), scan shift passes every
chain, and the project's strict antenna reading passes at both levels.
Every figure below names the run it comes from; all are from port-final-17
and slice-final-13 unless a run is named. These are the views of release
1.2, whose top has the RTL before 13968b3 (design review rows 59 to 62).
The top laid out on that change, slice-final-14, is not yet released: its
strict antenna reading fails on one gate. Its figures appear here only for
the clock relation of ``axi_clk`` and ``core_clk``, which that change
moved, and the AXI rules follow the interface document as it stands.
Commits 33ab82e and 08b45bd change the frame alignment once more (design
review rows 63 and 64, header proofs). The top laid out on them,
slice-final-16, is not yet released: it misses the ``scan_clk`` insertion
ceiling of 2.7 ns in shift by 20 ps.

Hand-off
--------

``make handoff`` writes one folder for each level, ``build/handoff/sar_port``
and ``build/handoff/sar_slice``, from the level's final database. It refuses
to copy anything when a view is missing or older than its database, and
``make handoff-check-case`` shows that refusal on a scratch copy. Each folder
holds a ``manifest.txt`` with the size and SHA-256 of every file, the commit
and the state of the tree, the run and the source of every file.

.. list-table:: Files of one level
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``LEVEL.odb``, ``LEVEL.gds``
     - final database and layout
   * - ``LEVEL.lef``
     - abstract, with every layer from Metal1 to TopMetal2 blocked over the
       outline
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of the functional mode, one corner a session, written
       from constraints whose clock ports have no driving cell
   * - ``sar_port_shift_*.lib``
     - the partition's timing model in the shift mode (partition only)
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist without and with supply pins, fill and tap cells left
       out
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - extracted parasitics, taken from sign-off's own run of the same
       database when one exists, and otherwise from the extraction that
       wrote the Liberty views
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode as signed off. Both source the script
       ``sdc.tcl`` of the installed ``signoff`` command for the mean clock
       arrival, so a chip flow that reads them needs it too.
   * - ``clock_report.txt``
     - insertion delay, skew and hold-buffer share of the routed level in
       both modes

The partition's LEF and Liberty are exactly the views that the top's
sign-off reads, and the top's Liberty is written with those views as its
macros. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C).

Outline and pins
----------------

The outline is 2,415.36 by 3,020.22 um (7.295 mm2), with its origin at the
south-west corner. The partitions stand two by two on either side of a
420 um spine, and every plane, host and test pin sits in front of the spine.
Positions below are read from the routed database of slice-final-13 by
``scripts/pin_map.tcl`` (the same as on slice-final-2, since the floorplan
fixes them) and are measured along the edge from the west or the
south corner. The pins of one bus alternate between Metal2 and Metal4 where
two layers are given.

.. list-table:: Pins of ``sar_slice`` by edge (slice-final-13)
   :header-rows: 1
   :widths: 10 38 16 36

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - north
     - ``rx_a_data``, ``rx_a_side``
     - Metal2, Metal4
     - x 1,002.72 to 1,104.96
   * - north
     - ``rx_clk_a``
     - Metal2
     - x 1,054.08, amid its bus
   * - north
     - ``tx_a_data``, ``tx_a_side``
     - Metal4
     - x 1,105.92 to 1,308.48
   * - north
     - ``tx_b_data``, ``tx_b_side``
     - Metal2
     - x 1,106.40 to 1,309.44, between plane A's pins
   * - north
     - ``rx_b_data``, ``rx_b_side``
     - Metal2, Metal4
     - x 1,309.92 to 1,412.16
   * - north
     - ``rx_clk_b``
     - Metal4
     - x 1,361.28, amid its bus
   * - west
     - ``line0_in_valid``, ``line0_in_data``; ``line0_out_valid``,
       ``line0_out_data``
     - Metal3
     - y 2,608.20 to 2,661.96; y 2,663.64 to 2,717.40
   * - west
     - ``line1_in_*``; ``line1_out_*``
     - Metal3
     - y 1,239.84 to 1,293.60; y 1,295.28 to 1,349.04
   * - east
     - ``line2_*`` and ``line3_*``
     - Metal3
     - as ``line0_*`` and ``line1_*``
   * - south
     - ``line_clk1``, ``rst_line1_n``, ``line_clk0``, ``rst_line0_n``
     - Metal2, Metal4
     - x 1,003.68 to 1,011.36
   * - south
     - ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_mode``, ``scan_en``,
       ``scan_clk`` (x 1,039.20), ``rst_rx_a_n``, ``rst_rx_b_n``
     - Metal2, Metal4
     - x 1,013.76 to 1,044.00
   * - south
     - AXI write and read address inputs, ``s_axi_bready``,
       ``s_axi_rready``
     - Metal2, Metal4
     - x 1,046.40 to 1,242.72
   * - south
     - ``axi_clk``, ``rst_axi_n``, ``core_clk``, ``rst_core_n``,
       ``frame_pulse``
     - Metal2, Metal4
     - x 1,245.12, 1,248.00, 1,250.40, 1,252.80, 1,255.20
   * - south
     - AXI ready, response and read data outputs, ``irq``
     - Metal2, Metal4
     - x 1,258.08 to 1,360.80
   * - south
     - ``scan_in[11:4]``, ``scan_out[11:4]``
     - Metal2, Metal4
     - x 1,363.68 to 1,401.12
   * - south
     - ``line_clk2``, ``rst_line2_n``, ``line_clk3``, ``rst_line3_n``
     - Metal2, Metal4
     - x 1,404.00 to 1,411.20
   * - west to east
     - ``VDD``, ``VSS`` straps
     - TopMetal2
     - see Power

There are 578 signal pins on the north edge, 132 on each of the west and
east edges and 163 on the south edge. The line ports face the die edge
because ``u_port2`` and ``u_port3`` are mirrored, so the east line pins sit at
the same heights as the west ones.

Layers
------

The top routes signals on Metal2 to Metal5, and the ``scan_clk`` trunk runs
up the spine on TopMetal1 between two strap pairs (2.9 mm of it on
slice-final-13). Long spine nets that the repair stages' reroutes would take
around a partition are guided on TopMetal1 in the gaps between the strap
pairs, beside their pins (design review row 43). The detailed router also
uses TopMetal1 where it finds room: 93.3 mm of signal wire on it in all on
slice-final-13. Its grid
uses Metal1 rails, TopMetal1 straps 2.2 um wide at a 75.6 um pitch, TopMetal2
straps and Metal5 over the calendar SRAMs. The partitions use Metal1 to
Metal5 and TopMetal1. The abstract therefore blocks every layer from Metal1
to TopMetal2 over the whole outline, and no chip wire may cross the slice. The
only chip connections on TopMetal2 are the strap ends at the west and east
edges.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 18 14 12 56

   * - Pin
     - Period (ns)
     - Mode
     - Relation
   * - ``core_clk``
     - 7.142
     - func
     - grid clock, balanced with the neighbouring slices
   * - ``axi_clk``
     - 14.284
     - func
     - ``core_clk`` divided by 2, same source, edge-aligned
   * - ``line_clk0`` to ``line_clk3``
     - 12.5
     - func
     - one per line port, asynchronous to the rest
   * - ``rx_clk_a``, ``rx_clk_b``
     - 7.142
     - func
     - forwarded with its plane, mesochronous to ``core_clk``
   * - ``scan_clk``
     - 40
     - shift
     - the only clock in the shift mode, reaching every tree through the
       test muxes

The insertion delays below are those of slice-final-13 from
``make clock-report-slice`` (the mean clock arrival at the sinks, without
derates) and, through the hierarchy, from flat-timing-13 on both levels'
sign-off netlists and SPEF. The top's clock report measures the slow and
fast corners only, so no typical figure is given for the top. They are
figures of one layout and are renewed with it.

.. list-table:: Insertion delay from the pin, slice-final-13 (ns, mean with range)
   :header-rows: 1
   :widths: 14 9 33 22 22

   * - Pin
     - Mode
     - Sinks
     - Slow
     - Fast
   * - ``core_clk``
     - func
     - top's registers and SRAMs (2,880)
     - 5.034 (4.668 to 5.198)
     - 2.151 (1.979 to 2.247)
   * - ``core_clk``
     - func
     - partition pins (4)
     - 2.353 to 2.459
     - 0.992 to 1.027
   * - ``core_clk``
     - func
     - every sink through the hierarchy (15,168), flat-timing-13
     - 5.032 (4.629 to 5.264)
     - 2.182 (2.014 to 2.303)
   * - ``axi_clk``
     - func
     - top's registers (91)
     - 2.543 (2.534 to 2.553)
     - 1.070 (1.058 to 1.081)
   * - ``line_clk0``
     - func
     - top's registers (2); partition pin
     - 1.919; 1.255
     - 0.761; 0.519
   * - ``line_clk1``
     - func
     - top's registers (2); partition pin
     - 1.695; 0.998
     - 0.662; 0.411
   * - ``line_clk2``
     - func
     - top's registers (2); partition pin
     - 1.801; 1.231
     - 0.713; 0.527
   * - ``line_clk3``
     - func
     - top's registers (2); partition pin
     - 1.683; 0.953
     - 0.668; 0.394
   * - ``rx_clk_a``
     - func
     - top's registers (728)
     - 1.332 (1.285 to 1.382)
     - 0.568 (0.548 to 0.592)
   * - ``rx_clk_b``
     - func
     - top's registers (728)
     - 1.317 (1.226 to 1.360)
     - 0.562 (0.523 to 0.580)
   * - ``scan_clk``
     - shift
     - top's registers and SRAMs (4,435)
     - 2.409 (2.152 to 2.619)
     - 1.011 (0.903 to 1.134)
   * - ``scan_clk``
     - shift
     - every sink through the hierarchy (17,611), flat-timing-13
     - 2.535 (2.087 to 2.859)
     - 1.083 (0.896 to 1.272)

Inside a partition (port-final-17) ``core_clk`` takes another 2.618 ns at
slow, 1.649 ns at typical and 1.144 ns at fast behind its pin (mean over its
3,072 sinks, 0.496 ns of skew at slow with its SRAM clock pins), and ``line_clk`` 0.612, 0.379 and
0.261 ns (0.651 ns at the latest sink at slow). The functional clock pins carry
nothing in the shift mode, and ``scan_clk`` carries nothing in the functional
mode.

Balancing ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~

The slice is built so that ``core_clk`` reaches every register and SRAM pin
5.1 ns after the slice's own pin at the slow corner (4.95 to 5.10 ns for the
mean). This is a target and not a ceiling, so that the slices and the chip's
own ``core_clk`` logic can share one arrival. The chip's clock block must
therefore

* deliver ``core_clk`` to the pins of all eight slices at the same time,
* give each of its own registers that exchange data with a slice on
  ``core_clk`` (the source of ``frame_pulse``, and any register on the
  transmit buses) an insertion delay 5.1 ns longer than that of the slice
  pins at the slow corner, and
* time the result with the slices' Liberty views, whose arcs count from the
  pin and include the slice's tree at each corner, because the 5.1 ns
  becomes 2.2 ns at the fast corner.

The slice's port budgets count from this common arrival, so a slice whose
pin is early or late by some amount loses that amount from its
``frame_pulse`` and transmit budgets.

``axi_clk``
~~~~~~~~~~~

``axi_clk`` must come from the same source as ``core_clk`` at half its rate,
with every rising edge of ``axi_clk`` on a rising edge of ``core_clk`` at the
slice pins. The slice times the paths between the two as ordinary synchronous
paths, with a synchronizer only where one side's reset reaches the other, and
its Liberty views do not show
these internal paths to the chip's timing. Sign-off assumes both pins switch
together. In flat-timing-14 (both levels' sign-off netlists and SPEF) the
worst register paths from ``core_clk`` to ``axi_clk`` keep +2.056 ns of
setup slack at slow (``u_host_if/reply_valid`` to ``s_axi_bvalid``'s
register) and +0.933 ns of hold slack at fast, and those from ``axi_clk``
to ``core_clk`` +2.965 ns of setup at slow and +0.673 ns of hold at fast.
The chip must therefore hold ``axi_clk`` at the slice pins between 0.67 ns
ahead of ``core_clk`` and 0.93 ns behind it, and in practice should deliver
both from one clock buffer. These figures move with each layout.

Receive and line clocks
~~~~~~~~~~~~~~~~~~~~~~~

``rx_clk_a`` and ``rx_clk_b`` are forwarded with their plane's data and enter
on the north edge in the middle of their bus. The receive budgets count from
the clock at its pin, so the chip's wiring of a plane must keep each clock
matched to its data up to the pins. Their phase to ``core_clk`` does not
matter (Basilica-SAR interface, Receive timing). The line clocks are
asynchronous to everything else and need no balancing.

Plane timing at the pins
------------------------

The budgets below are the slice's constraints, and the view figures are
those of the worst pin of each group in the hand-off's Liberty views of
slice-final-13, read by ``make pin-timing``. A setup figure is the time by
which data must arrive before the clock edge at the pin, and a hold figure
the time it must stay after it (a negative one lets it change before the
edge). Clock to output is given at the smallest load of the views' tables
(1 fF).

.. list-table:: Plane and frame pins (ns)
   :header-rows: 1
   :widths: 22 14 22 21 21

   * - Pins
     - Clock
     - Budget outside, min and max
     - Slow view
     - Fast view
   * - ``rx_a_*``
     - ``rx_clk_a`` at the pin
     - input delay 0.4 and 3.6
     - setup 0.970, hold -0.304
     - setup 0.313, hold -0.091
   * - ``rx_b_*``
     - ``rx_clk_b`` at the pin
     - input delay 0.4 and 3.6
     - setup 0.874, hold 0.022
     - setup 0.295, hold 0.060
   * - ``tx_a_*``, ``tx_b_*``
     - ``core_clk``, mean arrival
     - output delay 0.0 and 3.2
     - clock to output 5.315 to 6.813 from the pin
     - 2.352 to 2.852 from the pin
   * - ``frame_pulse``
     - ``core_clk``, mean arrival
     - input delay 0.0 and 2.9
     - setup -3.314, hold 3.445 from the pin
     - setup -1.551, hold 1.602 from the pin

The typical view gives receive setup 0.536 and 0.496 ns, transmit clock to
output 3.397 to 4.263 ns and ``frame_pulse`` setup -2.177 and hold
2.249 ns. The ``frame_pulse`` and transmit figures count from the slice's
pin and include its 5.1 ns ``core_clk`` tree, which is why the chip gives
its own ``core_clk`` registers that exchange data with the slice the same
insertion (Balancing ``core_clk``).

A plane delivers one beat at every edge of its clock, 1,024 beats a frame, in
the cell format of the interface document. Both planes carry the same beats
on transmit. Beat ``b`` of slot ``s`` is on the transmit pins in local cycle
``(4s + 5 + b) mod 1024`` (Basilica-SAR interface, Transmit timing).

Limits on the plane delays
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each receiving slice writes both planes' cells into its deskew memories by
slot position and reads them at a fixed offset ``D`` (``READ_OFFSET``, reset
value 144) from its frame. A plane is accepted while its arrival offset
``delta`` gives ``X = (D - delta - 4) mod 1024`` in [13, 255] (Basilica-SAR
slice plan, Deskew window). With the reset value the window accepts
``delta`` from 909 through 1023 and 0 through 127. A plane looped straight
back arrives with ``delta`` of about 10 to 12, so with all slices on one
frame pulse a plane may add up to about 115 core cycles (0.82 us) from the
sender's transmit pins to the receiver's receive pins before ``READ_OFFSET``
has to be raised.

The chip must hold two limits on every pair of planes between two slices.

* The delays of both planes, counted from the sending slice's transmit pins,
  must lie in the same 243-cycle window, so they may differ by at most 242
  core cycles (1.73 us).
* The two delays must not differ by a whole frame (1,024 cycles) or more.
  The window check sees only the arrival time modulo a frame, and planes a
  frame apart would both pass it while holding cells of different frames.

Frame pulse
-----------

``frame_pulse`` is a ``core_clk`` input, high for one cycle every 1,024
cycles. While the grid runs it must be high at the pin in local cycle 1022
and in no other cycle. The first pulse after a core reset starts the grid,
and until then the transmit pins stay at zero. A misplaced pulse is counted
and ignored, and a missing one is counted while the grid runs on
(Basilica-SAR slice plan, Grid). The chip should bring the pulse to all
slices in the same cycle. A slice whose pulse comes later sends its frames
that much later, and its receivers see the difference as plane delay.

Resets
------

Every clock domain has its own reset pin, asserted asynchronously and
released through a two-flop synchronizer in its domain, so the clock of the
domain must run for the reset to end. The pins may be asserted and released
alone, at any time and in any order. The testbench resets each of the eight
alone in mid-traffic and all of them together (``+test=resets``).

.. list-table:: Reset pins
   :header-rows: 1
   :widths: 22 18 60

   * - Pin
     - Domain
     - Release
   * - ``rst_core_n``
     - ``core_clk``
     - The top's core logic leaves reset at the second ``core_clk`` edge
       after the pin rises, the partitions at the third, and the partition
       FIFOs run from the 14th. The grid then waits for the next
       ``frame_pulse``, and every calendar page must be written again.
   * - ``rst_axi_n``
     - ``axi_clk``
     - The AXI ready outputs stay low while this reset is asserted, and from
       the fourth ``axi_clk`` edge after the core reset asserts until the core
       has left reset (Basilica-SAR interface, AXI transactions).
   * - ``rst_line0_n`` to ``rst_line3_n``
     - ``line_clk<n>``
     - The line side leaves reset at the second ``line_clk<n>`` edge, and a
       word offered at the third edge or later is taken.
       ``line<n>_out_valid`` stays 0 until after the tenth edge.
   * - ``rst_rx_a_n``, ``rst_rx_b_n``
     - ``rx_clk_a``, ``rx_clk_b``
     - The plane's write side resets, its read side flushes and the plane
       searches for its frame marker again.

The usual bring-up releases all resets with the clocks and the frame pulse
running, waits for the AXI ready outputs and then loads ``SLICE_ID``,
``READ_OFFSET`` and the calendar pages. Until the active ingress page is
valid every slot carries an idle cell. The ports accept nothing while the
logic behind them is in reset (Basilica-SAR interface, Line timing and AXI
transactions).

Scan
----

The slice has 12 chains, each inside one clock tree of one level, so no chain
crosses a domain or a partition and no lockup latch is used. The lengths are
read by ``scripts/scan_chains.tcl`` from the routed databases of
port-final-17 and slice-final-13, on which ``make scan-shift-final``
shifted every bit through both chains of the partition and then through
all 12 chains of the slice in order.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 22 40 18 20

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Tree in ``func``
     - Flip-flops
   * - 0, 2, 4, 6
     - ``core_clk`` chain of partition 0, 1, 2, 3
     - ``core_clk``
     - 3,026 each
   * - 1, 3, 5, 7
     - ``line_clk`` chain of partition 0, 1, 2, 3
     - ``line_clk<n>``
     - 182 each
   * - 8
     - top's ``core_clk`` registers
     - ``core_clk``
     - 2,868
   * - 9
     - top's ``axi_clk`` registers
     - ``axi_clk``
     - 89
   * - 10, 11
     - top's ``rx_clk_a`` and ``rx_clk_b`` registers
     - ``rx_clk_a``, ``rx_clk_b``
     - 726 each

``scan_mode`` and ``scan_en`` are static pins. ``scan_mode`` high puts
``scan_clk`` on every tree through the test muxes and passes each reset pin
straight past its synchronizer. ``scan_en`` high shifts, and low captures.
The chains shift at 25 MHz (``scan_clk`` period 40 ns), with inputs and
outputs timed 0 to 10 ns against the mean ``scan_clk`` arrival, and the
reset pins must stay released while they shift. The longest chain needs
3,026 shift cycles, 121 us at that rate. Synchronizer flip-flops are on no
chain. In the functional mode both pins must be held low.

Power
-----

The slice has one supply, ``VDD`` at 1.2 V with ``VSS``. Its pins are 30
``VDD`` and 30 ``VSS`` TopMetal2 straps, 8 um wide, that run across the whole
width at a 100 um pitch (``VDD`` at y = 49.24 + 100k um, ``VSS`` at
y = 37.24 + 100k um, k = 0 to 29). The chip grid must feed every strap at both
ends, on the west and east edges, because these 120 points are the sources
that sign-off's IR-drop analysis assumes (the ``[power]`` table of the top's
sign-off configuration, x = 1.00 and 2,414.36 um).

The static IR-drop budget of 3% a rail is shared as 2% inside a partition and
1% in the top, because the two levels add. Both are measured from the strap
ends, so the chip's own drop up to them is not part of the 3%.

.. list-table:: Power and IR drop
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - Static IR drop, partition (limit 2%)
     - 0.112%
     - port-final-17
   * - Static IR drop, top (limit 1%)
     - 0.358%
     - slice-final-13
   * - Power on the workload, typical corner, one partition
     - 37.5 mW
     - port-final-17
   * - Power on the workload, typical corner, whole slice
     - 214.3 mW
     - slice-final-13

The power figures use the activity of the testbench's workload run and leave
glitches out. Eight slices come to about 1.71 W at typical (slice-final-13).

Open items and known limits
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Item
     - Figure
     - Run
   * - Mutants caught at the top
     - 25 of 30 against 26, the five survivors argued unreachable by any
       legal input
     - slice-final-13 sign-off
   * - Sign-off record of the top
     - none, since the top is not signed off
     - slice-final-13 sign-off
   * - Setup margin at the top, slow corner
     - +0.066 ns
     - slice-final-13 sign-off, flat-timing-13
   * - ``scan_clk`` skew through the hierarchy in shift, slow corner
     - 0.772 ns against 0.8 ns
     - flat-timing-13
   * - ``axi_clk`` against ``core_clk`` at the pins
     - at most 0.06 ns ahead, 1.02 ns behind
     - flat-timing-13
   * - Top's clock report
     - no typical corner
     - slice-final-13

The mutation score is the only check that keeps the top from sign-off, and
without a sign-off the top gets no record. Both are kept in the sign-off
pending list, with the argument for each of the five survivors.

Setup and hold pass in both modes at slow and fast through the hierarchy
(flat-timing-14: setup +0.066 ns at slow, hold +0.064 ns at fast). The
worst setup path now ends at the ``s_axi_bvalid`` output against its
output delay of 7.8 ns. The ``scan_clk`` skew through the hierarchy in
shift is the thinnest figure, 24 ps inside its limit. A new
layout of either level changes every figure in these notes.
