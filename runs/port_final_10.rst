Partition with the scan clock bypass, runs port-final-10 to port-final-13
========================================================================

These runs take ``sar_port`` through the whole flow with the changes that the
new clocking of ``scan_clk`` in ``shift`` asks of the partition (plan,
clocking): a ``clock_mux`` behind the ``core_clk`` pin (``scan_mode``) whose
functional input alone carries the root balance delay, timing views of the
shift mode for the top, and SRAM branch taps that keep every lead within
0.31 ns. Plane B's receive pins now sit below plane A's, so each plane's pins
face its own deskew SRAM and writer, and the two middle SRAMs stand one row
apart. The floorplan takes the frozen outline as numbers.

What was tried on the way
-------------------------

- Swapping the deskew SRAMs' slots instead of the pin order overflowed global
  routing by 13 (``GRT-0116``): plane A's bus had to turn the south SRAM's
  north-east corner (x 691 to 720 um, y 130 to 166 um). The pin order was
  swapped instead.
- The bypass mux stood 712 um from the pin where placement put it, and drove
  the wire to the tree's root itself (0.42 ns). It is now held beside the pin,
  with a ``sg13g2_buf_16`` after it. A buffer inserted before the tree builder
  ran made it skip the whole net (``CTS-0105``) and pad the rest with 176
  delay buffers, so the buffer goes in after the tree.
- The tree builder's buffers on the pin's net to the mux's two inputs cost
  0.2 ns in both modes and are taken out.
- Repeaters 200 um apart gave a tree 0.08 to 0.14 ns shorter than at 100 um,
  all of which ``scan_clk`` carries in shift, but left the roots of the gated
  deskew trees with 16 and 32 loads (sign-off's fanout limit is 8).
  ``insert_buffer`` found no pin for their loads' names, whose brackets the
  database escapes, so the first two fixes did nothing: port-final-11's
  first build ended identical to port-final-10. The splits are now made in
  the database and held with ``dont_touch``.

Figures
-------

Sign-off at the slow corner with 5% derates unless stated; clock figures from
``make clock-report-port``.

.. list-table::
   :header-rows: 1

   * - Item
     - port-final-9
     - port-final-10
     - port-final-11
     - port-final-12
   * - Setup slack (sign-off)
     - +0.052 ns
     - +0.123 ns
     - +0.187 ns
     - +0.043 ns
   * - Hold slack (sign-off)
     - +0.080 ns
     - +0.074 ns
     - +0.001 ns
     - +0.082 ns
   * - ``core_clk`` mean insertion, func
     - 2.602 ns
     - 2.684 ns
     - 2.664 ns
     - 2.664 ns
   * - ``core_clk`` domain skew, SRAM pins counted
     - 0.622 ns
     - 0.665 ns
     - 0.664 ns
     - 0.664 ns
   * - ``scan_clk`` on the core tree, shift (mean, range)
     - 2.602 ns
     - 1.724 ns, 1.323 to 1.989
     - 1.706 ns, 1.327 to 1.991
     - 1.705 ns, 1.327 to 1.991
   * - Liberty view latency, func / shift (slow)
     - 2.424 / (none)
     - 2.533 / 1.579 ns
     - 2.533 / 1.581 ns
     - 2.534 / 1.581 ns
   * - Hold buffers
     - 7.11%
     - 7.93%
     - 7.82%
     - 7.82%
   * - Sign-off verdict
     - PASS
     - FAIL: fanout (8 clock drivers over 8), record
     - FAIL: electrical, grid, IR
     - PASS, 29 checks

port-final-11 failed on one flip-flop (``u_deskew_b.write_data[7]``) that
drives 1.2 mm of wire to its SRAM input, 324.7 fF against 300 fF, which the
sizing-only repair on extracted wires left, and on the 28 fanout splits,
whose supply pins ``global_connect`` left unconnected because ``dont_touch``
keeps it off an instance. The IR check could not count their current and
ended in an error. port-final-12 buffers every register output over 255 fF
in the repair stage and lifts ``dont_touch`` before the finish's
``global_connect``.

The partition's skew stays over 0.6 ns: the latest registers are the gated
word registers of the cell builder (2.95 ns), and the earliest pins the
deskew SRAMs' (2.29 ns, 0.25 to 0.29 ns ahead of their registers). The
registers alone span 0.54 ns.

port-final-12 (bb9251b; finish of 0eb20b5) is the partition that the top
reads. Its repair stage buffered four register outputs over 255 fF in the
first round and none in the second, and its antenna rounds cleared the last
net in the third. Its sign-off, with ``--record``, is the row of
``runs/signoff.csv``; power at the workload is 37.26 mW (typical). The
clock report is ``runs/sar_port_clock_report.txt``, and the layout picture
``runs/sar_port_routed.png`` shows each plane's writer beside its own SRAM.

Not done: the partition's skew remains over 0.6 ns (above), and the finish
stage of port-final-12 was edited while it ran (the antenna limit), after
its antenna rounds had finished; the database was checked afterwards for
supply connections (all 52,399 cells) and single fill (38,287 fillers),
and sign-off passed on it.

port-final-13: clock gates on earlier taps
------------------------------------------

The partition's ``core_clk`` domain spanned 0.664 ns on port-final-12. A dump
of every sink's arrival on its extracted wires showed why: the ungated
registers spanned 2.41 to 2.79 ns and the deskew beat registers 2.44 to
2.79 ns, but twenty of the cell builder's 32 word gates put their registers at
2.89 to 2.95 ns, 0.3 ns after the domain's mean. The tree builder hangs the
clock gates on a tree of their own (40 sinks) and balances it against the
register tree coarsely, and each word gate then has three buffer levels above
its 32 registers.

``flow/sar_port/cts.tcl`` now moves every gate whose registers land more than
50 ps after the domain's register mean to an earlier net of the tree, through
a buffer of its own beside that net's driver, chosen like the SRAM branches'
taps (late costs twice as much as early). On placement estimates the moved
gates' registers came within -0.014 to +0.048 ns of the mean.

The first build (22 gates moved) failed sign-off on two counts, and both were
fixed in the flow before the second:

- Eleven gate branches chose the same net, which then drove 12 inputs against
  the fanout limit of 8. A net now takes another branch only while it drives
  fewer than 8.
- 27 reset removal checks missed at the fast corner, the worst by 0.026 ns
  (``rst_core_n`` to ``u_ingress.u_write_pointer_sync``). The repair stage read
  its constraints before the extracted wires, so the port budgets counted from
  another register than sign-off's (``u_egress_reader.word_data[0]`` against
  ``deskew_word_a[23]``; the reset paths' slack differed by 0.09 ns between
  the two on the same database). The repair now reads the wires first.

.. list-table::
   :header-rows: 1

   * - Item
     - port-final-12
     - port-final-13, first build
     - port-final-13
   * - ``core_clk`` domain skew, SRAM pins counted
     - 0.664 ns
     - 0.516 ns
     - 0.508 ns
   * - ``core_clk`` mean insertion, func
     - 2.664 ns
     - 2.623 ns
     - 2.617 ns
   * - ``scan_clk`` on the core tree, shift (mean)
     - 1.705 ns
     - 1.665 ns
     - 1.658 ns
   * - Liberty view latency, func / shift (slow)
     - 2.534 / 1.581 ns
     - 2.442 / 1.490 ns
     - 2.445 / 1.492 ns
   * - Hold buffers
     - 7.82%
     - 8.01%
     - 8.25%
   * - Setup / hold slack (sign-off)
     - +0.043 / +0.082 ns
     - +0.184 / -0.026 ns
     - +0.049 / +0.078 ns
   * - Sign-off verdict
     - PASS, 29 checks
     - FAIL: fanout, removal
     - PASS, 29 checks

port-final-13 (flow at 68b665a, the second build) is the partition that the
top reads. Its sign-off, with ``--record``, is the partition's row set of
``runs/signoff.csv``, and its clock report is
``runs/sar_port_clock_report.txt``: every limit of both modes passes. Power
at the workload is 37.52 mW (typical). The views' latency fell by 0.09 ns
with the late registers, which the top's repair and trim stages read.
