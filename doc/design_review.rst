Basilica-SAR design review
==========================

The slice plan was reviewed against the requirements before any design work,
by working concrete cases through it and recomputing its budgets. Each row
below is a fault shown with its failing case, and the plan was changed to fix
it. Rows 1 to 16 come from that review, and rows 17 to 19 from a second reading
of the plan once its page rules were written out. Row 23 is an RTL change made
after the freeze, with the failing test that called for it, and row 24 a
fault of the plan found on the routed top. Rows 25 and 26 come from the
review of the first pass, where two survivors of the mutation check showed
behaviour that the documents left open. Rows 27 to 32 come from the review of
the scan clock change that row 24 called for, rows 33 to 37 from reading
the first pass's layouts and reports, rows 38 to 42 from the review of the
planes-outside-the-window change, rows 43 to 47 from reading the routed
top slice-final-3a against its sign-off and flat timing, rows 48 and 49 from
slice-final-4a and 4c, rows 50 and 51 from a bench study of the top's
mutation survivors, row 52 from flat timing of slice-final-6, and rows 53
to 55 from a stricter antenna reading of the partition's and the top's
layouts, row 56 from the sign-off of slice-final-11, and rows 59 to 64 are
RTL faults found after release 1.2 by working cases through the RTL. No requirement was eased
by a fix. A row whose test has run names the commit at which it passed, and the
rest are still planned.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - An ODU1 client (0.558 words per cycle) on 36 slots packed from slot 0 to
       slot 140 waits 116 slots (464 cycles) for its next slot 0. 259 words
       arrive on top of a cell that may already be waiting, and an ingress
       store of 256 words plus one cell register (272) overflows about one
       frame in six.
     - serious
     - Two 16-word cell registers filled a word at a time bring the ingress
       store to 288 words. The output buffer's pointers count words, because
       its worst case is about 252 of 256.
     - ``+test=odu1``, passing at 1aa65d9
   * - 2
     - Clients at exactly the ODU1 rate can never show 2,499 Mb/s, a rate
       averaged over the whole run includes the fill latency, and the 48-slot
       workload never reaches the case of row 1.
     - serious
     - The workload offers 2,560 Mb/s on every port with 48 slots, checks every
       word and every owned slot on both planes, and measures ``port_mbps``
       over whole frames after the first delivered cell, against at least
       2,499.
     - ``+test=workload`` (``port_mbps`` 2,559.8 at 1aa65d9) and the sign-off goal on
       ``bench_port_mbps``
   * - 3
     - The FIFO reader lags the writer by up to three ``rx_clk`` cycles, so at
       a depth of 3 an entry is rewritten just as it may be read. One late
       synchronizer resolution leaves the plane unaligned for good. An odd
       depth also breaks a cyclic Gray pointer.
     - serious
     - ``FIFO_DEPTH`` is 4, 6 or 8, chosen among these by size.
     - ``+test=phase``, passing at 1aa65d9
   * - 4
     - Plane A arrives 100 cycles and plane B 300 cycles after the local
       boundary, and a swap reaches the core at F+50. Ingress changes at
       F+1024 but each plane's egress page changes a frame early, so changed
       slots fail the header check and cells reach the wrong client. A host
       write to the standby page while plane B still reads it corrupts live
       entries.
     - serious
     - Every cell carries its sender's page, egress looks up both pages and
       uses the cell's, writes to a page in use are refused with SLVERR, and
       ``CAL_STATUS`` shows the pages in use.
     - ``+test=swap``, passing at 1aa65d9
   * - 5
     - A core reset alone while the host is halfway through the standby page
       resets the active-page bit, and the grid grants from the half-written
       page (at power-up, from random contents). Both planes count header
       errors and may fail. The first pulse after the reset is also reported
       as misplaced.
     - serious
     - Page valid bits are cleared by reset. While the ingress page is invalid
       the slice sends idle cells and egress neither writes deskew nor counts
       errors for that page. A swap goes only to a valid page, and the grid
       starts at the first pulse after reset.
     - ``+test=resets``, passing at 1aa65d9
   * - 6
     - With A selected, B fails, then A fails while B is still failed, then the
       host clears B. A switch triggered by the selected plane's failure never
       fires, and every cell is lost. In a second case A fails while B is part
       way through its alignment-loss time, the slice switches to a plane whose
       deskew SRAM is not written, and never switches back.
     - serious
     - The switch rule is a level evaluated at every read-side frame boundary.
       It switches when the selected plane is failed or unaligned and the
       other is aligned and not failed.
     - ``make model`` (e262f36) and ``+test=failover``, passing at 1aa65d9
   * - 7
     - With every test mux in the south band, ``rx_clk_a`` runs about 5.9 mm
       from its north pin and back. Its insertion delay reaches 2.8 to 3.8 ns
       against 2.7, and each of 288 receive inputs needs 2.6 to 3.7 ns of hold
       delay, 9 to 14% of the top's cell area against 10%.
     - serious
     - The receive test muxes and reset synchronizers are placed at the
       spine's north end beside the pins.
     - slice-final-1 (the top's first full sign-off, flow of 2b6327b):
       ``rx_clk_a`` and ``rx_clk_b`` reach their registers in 1.94 and
       1.85 ns with under 0.1 ns of skew (``make clock-report-slice``). The
       top's setup and hold misses in that run start and end on ``core_clk``
       registers in the reports read (the worst paths of each corner), and
       the timing of the ``rx_*`` ports themselves was not read separately
   * - 8
     - ``scan_clk`` enters the ``core_clk`` tree at its root, so it reaches the
       partitions' registers at about 5.1 ns (ceiling 4.6) and the top's at
       about 5.1 ns (ceiling 2.7).
     - serious
     - The ``core_clk`` test muxes sit after a balance delay that only
       ``core_clk`` passes, one for the partitions' branch and one for each
       region of the top.
     - port-final-9 (``scan_clk`` 2.602 ns in the partition) and
       slice-final-2 (``make clock-report-slice`` and flat-timing-2): the
       partitions' registers see ``scan_clk`` within 4.6 ns (4.463 ns at the
       latest); the top's registers at 2.885 ns mean against 2.7 ns stay open,
       see row 24
   * - 9
     - TopMetal2 runs horizontally, so feeds on the north and south edges reach
       only the outermost straps. The interior current would flow through
       TopMetal1 with a drop of 5 to 10% against the top's 1%.
     - serious
     - The chip grid feeds both ends of every TopMetal2 strap on the west and
       east edges, and these points are sign-off's power sources.
     - sign-off's ``ir`` check with the power sources at both ends of every
       TopMetal2 strap: port-final-9 (0.096%) and slice-final-2 (passes)
   * - 10
     - The spine is about 420 by 2,850 um. With only the plane interfaces at
       its north end and the rest in the south band, about 1.9 mm of it carries
       nothing but bus wiring, against the 40 um limit on plain channels.
     - serious
     - The top's units are spread along the spine by data flow, with a
       register stage beside each partition row and the calendar lookups,
       grid timer and plane monitor at its middle.
     - the floorplan check, passing on slice-place-1 (efa67ad), and the
       placed layout in ``runs/sar_slice_place.png``
   * - 11
     - A position holding slot 4p+3 is rewritten by slot 4p+64 244 cycles
       later. A plane placed 245 cycles ahead of the other loses one cell and
       skips one read.
     - minor
     - The window is exactly ``(D - delta - 4) mod 1024`` in [13, 255], 243
       values, and the aligned state uses it.
     - ``+test=swap`` and ``+test=window``, with the planes at both edges
       of the window, passing at 1aa65d9
   * - 12
     - At realistic slew and load the two-port SRAM's clock-to-output is 5.34
       to 5.39 ns, which leaves about 1.0 ns and not 1.3. Its input hold
       reaches 1.38 ns at the slow corner and 0.64 ns at the fast one at 0.6 ns
       of clock slew.
     - minor
     - SRAM outputs go straight into registers at the pin edge, and the SRAM
       clock is early and sharp.
     - port-final-9: no SRAM pin misses hold or slew, and the clock report
       puts each SRAM clock pin 0.1 to 0.5 ns ahead of its registers at slow
   * - 13
     - With the 5% derate on unshared clock paths, each axi-to-core bit needs
       2.9 to 3.7 ns of hold delay, not 2.4.
     - minor
     - Budgeted as hold delay on the 60 to 80 bridge bits.
     - slice-final-2: ``axi_clk`` 2.528 ns at slow, and hold buffers at
       5.14% of the top's standard-cell area (``make clock-report-slice``)
   * - 14
     - The 0.8 ns of skew allowed through the hierarchy can appear as hold on
       about 1,460 top-to-partition endpoints, about 48,000 um2 of hold delay if
       all of it is fixed in the top.
     - minor
     - Boundary registers are balanced tightly, and the partition budgets carry
       the hold margin (-0.55 ns on inputs, -0.65 ns on outputs).
     - flat-timing-2 on port-final-9 and slice-final-2
       (``scripts/flat_timing.sh``): boundary hold +0.053 ns at fast and
       boundary setup +0.210 ns at slow; hold buffers at 7.11% in the
       partition and 5.14% at the top
   * - 15
     - Resetting a plane's write pointer alone moves several Gray bits at once
       while the read side runs.
     - minor
     - The synchronized receive reset also flushes the read side and marks the
       plane unaligned.
     - ``+test=resets``, with ``rst_rx_a_n`` alone in mid-traffic, passing
       at 1aa65d9
   * - 16
     - With only ``scan_clk`` defined in ``shift``, functional paths into
       unscanned synchronizer flip-flops become timed paths between trees
       about 2 ns apart, and they violate hold.
     - minor
     - Written exceptions for those paths in the ``shift`` constraints.
     - port-final-9 passes ``shift`` at every corner, and so does
       slice-final-2's sign-off in slack and in port skew, with the
       partitions' reset stages listed as clocked apart
   * - 17
     - After a core reset alone, cells of both pages keep arriving from the
       other slices and the reset ingress page is active, so every page counts
       as in use and every calendar write is refused. The slice can never load
       a calendar again.
     - serious
     - Only a valid page can be in use. Reset clears every valid bit, so every
       page can be written after it.
     - ``+test=swap`` and ``+test=resets``, passing at 1aa65d9
   * - 18
     - A port owning slot 255 on the old page and slot 0 on the new one sends
       two cells 4 cycles apart. A port whose last old slot is 25 and whose
       first new slot is 0 waits 231 slots, and an ODU1 client brings about 515
       words against 288.
     - serious
     - Slots 0 to 2 of the first frame under a new page carry idle cells, and
       the specification limits the gap across a swap to 116 slots, the largest
       gap inside a legal page.
     - ``+test=swap`` and ``+test=errors``, passing at 1aa65d9
   * - 19
     - A page stays valid while the host rewrites it, so a swap or a cell
       carrying that page uses a mix of old and new entries.
     - serious
     - Any accepted write clears the page's valid bit. The page is valid again
       only after all 256 entries are written in ascending order.
     - ``+test=swap``, with a page rewritten while another slice swaps,
       passing at 1aa65d9

Rows 20 to 22 come from the same kind of review of four later changes to the
architecture: the complete flag of each deskew position, the FIFO restart after
a core or line reset alone, the parity condition on markers in HUNT, and the
core reset retimed beside each partition (Basilica-SAR slice plan, Deskew
window, Alignment, FIFO restart and Resets). The FIFO restart and the retimed
reset were reviewed with no fault found. The restart was worked through with line and
core resets of one and two cycles, a reset in the cycle in which a Gray
pointer moves on either side, a start flag whose synchronizer resolves late,
the first word offered at the third line edge, and the output reader's first
pointer sample against the core side's late clear, and the retimed reset with
a reset shorter than one cycle, the cycle in which only the top has left
reset, a host access in the first cycle that the AXI port allows after a core
reset (it reaches the partition about ten edges after the partition leaves
reset), the recovery path from the south band, and scan shift, in which the
tester's reset reaches the partitions directly.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 20
     - ``READ_OFFSET`` moves from 144 to 130 in traffic, with the planes looped
       back (``delta`` 11) and a port that owns slots 252 and 60 on plane A.
       The readers jump to group 0 after reading words 0 and 1 of group 63, so
       the complete flag of position 15 is never sampled and stays set. The
       slot-60 cell then fills position 15 and is cut after beat 1 by
       ``rst_rx_a_n``. Its new occupied flag and the old complete flag send it
       to the client, with words 8 to 15 taken from the slot-252 cell still in
       the staging registers. Every position skipped when the offset moves
       earlier behaves the same.
     - minor
     - The writer writes the complete flag of a position at word 2 of every
       cell, set for a cell whose four beats came in a row and cleared for a
       cut one, instead of only setting it. This is the cycle in which the
       flag is set now, so the window is unchanged. Done in fda9eb0.
     - the partition's unit runs with this offset move (fail before fda9eb0,
       pass after); planned in the testbench: ``+test=resets``, with this
       offset move and receive reset and every word checked
   * - 21
     - A client repeats a pattern whose period divides 16 words, so beat 0 of
       every cell from its port carries the same data. Slice 7 sends port 2's
       cells on page 1 in slot 0, with header 0xFDFD, and the client
       alternates 0x01010001 and 0x01010101, which gives a beat-0 byte parity
       of 0xFDFD when a cell starts on the first word. Every true marker then
       equals its parity, so after a receive or core reset neither plane
       leaves HUNT while the pattern lasts. A pattern that repeats every four
       words can match any header. The figure of one cell in 65,536 holds only
       for payload that changes from frame to frame.
     - serious
     - HUNT takes any beat with a valid marker header whatever its parity,
       and SYNC checks each following header position (correct check code,
       marker only in slot 0) and returns to HUNT at the first that fails. A
       false start on a data beat then costs a few beats, because a data
       sideband passes the check code one time in 256. Done in 80e0f73. A
       single search could still be held in the wrong beat phase, so 60d654d
       runs one search for each of the four beat phases, and the first
       confirmed one aligns the plane. A client in slot 0 with idle cells
       elsewhere could still lock it to a data phase, which row 59 mends.
     - a directed run of ``plane_rx`` with this pattern and two others, 200
       resets each, all aligned at the second marker after 60d654d; planned: ``+test=resets``, with ``SLICE_ID`` 7, port 2 owning slot 0
       on page 1 and this client pattern, where each plane must align within
       two frames after its own receive reset
   * - 22
     - SYNC also applies the parity condition to the marker at the frame
       position. A true marker that equals its parity there sends the plane
       back to HUNT, so it aligns two frames late and not one. After a core
       reset the plane is then unaligned at four or five boundaries, and even
       the reset value of 4 for ``LOSS_FRAMES`` fails it at bring-up. A miss
       in HUNT alone already defeats the stated minimum of 3.
     - minor
     - The fix of row 21 removes it (80e0f73 and 60d654d), and the stated
       minimum of ``LOSS_FRAMES`` is 3 again, with the reset value of 4
       leaving one boundary to spare.
     - planned: ``+test=failover``, with the client pattern of row 21 in the
       slot-0 cell of the second marker's frame after a receive reset and
       ``LOSS_FRAMES`` at its stated minimum
   * - 23
     - In gate-level simulation of the top, a partition's reset comes from the
       top's retiming register, which starts at a random value with no falling
       edge, so the partition's flip-flops are reset only at the first clock
       edge. The partition's latency assertions sample their random state at
       that edge and fail (slice-final-1, ``gatesim``, all 16 runs).
     - minor
     - The assertions in ``cell_builder``, ``deskew_writer`` and
       ``egress_reader`` are checked only while ``rst_core_n`` is high, as
       those of the top already were. No synthesized logic changes.
     - the top's ``gatesim`` passing all 16 runs after the change, and the
       partition's bench and coverage passing with it
   * - 24
     - ``scan_clk`` enters in the south band and must cross about 2,950 um
       of the top to the receive planes' test muxes at the spine's north end
       (row 7), and the receive trees take about 1.9 ns behind their muxes
       (``rx_clk_a`` 2.006 ns and ``rx_clk_b`` 1.855 ns from their own pins
       beside them). On slice-final-2 the receive registers see ``scan_clk``
       at 3.226 and 3.370 ns mean against the top's 2.7 ns ceiling, and the
       top's mean is 2.885 ns. The same ceilings leave no room for 0.8 ns of
       ``scan_clk`` skew through the hierarchy: the partition's own tree takes
       about 2.6 ns behind its pin, so its registers see ``scan_clk`` at least
       1.5 ns after any top register that meets 2.7 ns.
     - serious
     - A design fault, not a limit of the requirements: the receive trees
       were slow for their size, the trunk ran on Metal2, every partition took
       ``scan_clk`` from one mux in the south band, and the partition's tree
       carried its root balance delay in ``shift`` too. The redesign (plan,
       clocking) takes the partition's pin past that delay inside the
       partition, gives each partition a mux beside its pin, runs the trunk on
       TopMetal1 from one driver, moves clock gates to their registers (the
       receive trees went from 2.0 to 1.35 ns at the tree stage) and centres
       every tree in one window on extracted wires. Rows 27 to 32 are the
       review of that change.
     - the top's clock report and flat timing in ``shift`` on the routed
       levels
   * - 25
     - Plane A is looped back at ``X`` = 13, plane B is held in receive reset,
       and ``READ_OFFSET`` moves from 144 to 114 in traffic, which puts A
       outside its window, and later back to 144. A counts as in its window
       again from the cycle after the register returns and writes its cells at
       once, but the readers keep offset 114 until the next read start, up to
       a frame later. The cells written in between wait a whole position visit
       for their read and reach the clients behind younger cells (four words
       out of order on three ports). A move written two cycles before a read
       start reorders as well, because the cells written on the old offset are
       read on the new one after the readers jump. The mutation check's
       survivor 22, the write clock of one deskew SRAM inverted, differs from
       the design only in such reads.
     - serious
     - A plane writes deskew only while ``READ_OFFSET`` equals the offset that
       the readers use, so a change stops every write at once. The grid takes
       up a new value only in cycle 0 of the second frame after the change, when
       every cell written before it has been read on the old schedule, and
       writing resumes from the first read on the new offset. A plane aligns
       only while the grid runs, so ``delta`` never changes in ALIGNED. A plane
       outside its window stays ineligible and writes nothing, as before. The
       plan states the rules to the cycle (Deskew window, Planes outside the
       window). Changed in ``plane_rx`` and ``grid_timer``. With the change no
       deskew position is written and read in one cycle, so survivor 22
       changes no output that any legal input can reach.
     - directed bench runs of the case above, of the same moves with B usable
       and with A forced, and of moves written 2, 10, 60 and 200 cycles before
       a read start: words out of order in three of these five runs before
       the change and in none after it; ``+test=window_exit``, passing at
       1703ee0 (49 errors on the RTL before 3ea8f17)
   * - 26
     - ``IN_LOST`` depends on when the core side takes words from a full
       ingress buffer, which the interface did not state. The cell builder
       counts a cell register busy until the last beat of its cell has left.
       Without that term the refill starts in cycle ``g + 2`` after the grant
       instead of ``g + 5``, which the data does not notice, and
       ``+test=errors`` counts two words fewer (``IN_LOST`` 0x1A40 against
       0x1A42) with nothing to say which count is right.
     - minor
     - The interface states which words are dropped and counted, edge by edge
       (Ingress overflow): the refill from cycle ``g + 5``, the Gray copy of the
       read count from edge ``c + 2``, the line side's use of its sample from
       two edges back, and the delay of the count. The partition is unchanged.
     - ``+test=errors``, with ``IN_LOST`` of every port predicted from these
       rules and the bench's clock edges (0x1A42, 886, 861, 868), passing at
       1703ee0 and catching the mutant
   * - 27
     - ``scan_clk`` reaches the partitions' pins from a test mux in the south
       band at 1.547 to 1.591 ns (slice-final-2), nearly all of it on the
       branch from the mux to the pins, and the partitions' own trees add
       0.88 to 1.51 ns behind the pins. Every top register would have to come
       at 2.30 ns or later, and the middle region (0.677 ns wide) would end at
       2.98 ns, over the 2.7 ns ceiling.
     - serious
     - Each partition has its own test mux (``u_core_mux_port0`` to
       ``u_core_mux_port3``) beside its clock pin in the row stage, behind
       ``core_clk``'s balance delay and branch, fed from the trunk's tap at
       that height.
     - the top's clock report and flat timing in ``shift`` on the routed
       levels
   * - 28
     - The planned pin and partition figures add to 1.9 to 2.7 ns, outside a
       window of 2.0 to 2.6 ns, and neither the middle region (0.677 ns) nor a
       partition domain (0.622 ns) fits 0.6 ns. Padding sized on placement
       estimates ended 0.44 ns apart on the first pass.
     - serious
     - The window is 0.8 ns wide and follows from the trees' measured spreads
       (plan, clocking): every tree is centred on the latest centre, and the
       chains are sized again on extracted wires after routing
       (``flow/sar_slice/scan_trim.tcl``). Each tree first meets its own
       limit.
     - the clock reports of both levels and flat timing in ``shift``
   * - 29
     - The partitions' core reset stages hang on the partition pin nets and
       see ``scan_clk`` at the pin time, 1.3 to 1.6 ns before the top's
       registers. Their listed offset says the reset reaches each partition at
       its own clock time, but in ``shift`` the reset mux takes the tester's
       reset directly, so the stages drive nothing and the reason does not
       hold in that mode.
     - serious
     - The stages are clocked by the north region's tree, which also clocks
       the row stages beside them, so they land in the window in ``shift``.
       In ``func`` the partition's input budget for ``rst_core_n``
       (2.5 ns after its registers' mean clock) still holds, and the
       offset entry in the sign-off configuration is gone.
     - sign-off's port skew in ``shift`` and the top's clock report
   * - 30
     - The root balance delay put in with a buffer on the pin's net would
       place every load behind it, the bypass mux's scan input too, so the
       bypass would not bypass.
     - minor
     - The chain is put in with ``insert_buffer -load_pins`` on the mux's
       functional input alone (``flow/sar_port/cts.tcl``).
     - the partition's clock report in ``shift``, lower than in ``func`` by
       the chain's delay
   * - 31
     - The partition's timing views model ``func`` only, so the top's shift
       stages and its sign-off would read the partition's full ``core_clk``
       latency instead of the bypassed one, about 1 ns wrong on every path
       between the top and a partition in ``shift``.
     - minor
     - The partition writes shift views, one corner a session
       (``make abstract-port``). The top's shift stages read them, and its
       sign-off times ``shift`` at corners of its own that name them.
     - flat timing in ``shift`` against the top's sign-off in ``shift``
   * - 32
     - The read-beat registers' hold from the receive trees is excepted in
       ``func`` but timed in ``shift``, and passed on slice-final-2 only
       because the receive trees came about 0.5 ns after the north region. In
       a common window up to 288 read paths can need hold delay.
     - minor
     - The shift constraints keep those paths timed, the shift stages repair
       their hold, and the hold-buffer share counts the buffers.
     - sign-off hold in ``shift`` and the top's hold-buffer share
   * - 33
     - The partition's ``core_clk`` domain spanned 0.622 ns on port-final-9
       against 0.6, SRAM clock pins counted: the ingress SRAM's read clock led
       its registers by 0.469 ns against the 0.3 ns aim, because the tap was
       chosen for a short wire, and the registers alone spanned 0.37 ns.
     - minor
     - A tap that puts an SRAM pin earlier than aimed costs three times as
       much as one that puts it later (``flow/sar_port/cts.tcl``), which holds
       every lead within 0.31 ns, and the tree's repeaters stand 200 um apart,
       with roots over the fanout limit split. That left 0.664 ns on
       port-final-12: twenty of the cell builder's word gates, which the tree
       builder balances coarsely against the register tree, put their
       registers 0.3 ns after the domain's mean (2.89 to 2.95 ns). Each
       clock gate whose registers land more than 50 ps after the mean is now
       moved to an earlier tree net through a buffer of its own (22 gates on
       port-final-13).
     - the partition's clock report in both modes: 0.516 ns on port-final-13
   * - 34
     - ``core_clk`` spanned 0.801 ns through the hierarchy on flat-timing-2
       against 0.8. The top's middle tree alone spanned 0.677 ns, 0.3 ns of it
       the calendar SRAMs' early clock pins.
     - minor
     - The calendar SRAMs lead their registers by 0.2 ns, not 0.3 ns, and the
       clock gates stand at the centre of their registers before the trees are
       built, so the tree builder pads the ungated registers less.
     - flat timing in ``func``
   * - 35
     - On port-final-9 the plane A deskew writer stood at the south edge
       beside the plane B deskew SRAM and the plane B writer in the middle
       beside the plane A SRAM, because the receive pins ran A then B from the
       south while the floorplan put ``deskew_a`` in the middle slot. Both
       write paths crossed the south band.
     - minor
     - Plane B's receive pins now sit below plane A's, facing ``deskew_b`` in
       the south slot. Swapping the SRAMs instead left plane A's bus to turn
       the south SRAM's corner, which overflowed global routing by 13.
     - the partition's placed and routed timing
   * - 36
     - Eight flip-flop outputs of the top were over 300 fF at slow on
       slice-final-2, because the finish stage's 482 antenna diodes and their
       reroutes came after the repair on extracted wires, and ``scan_in[11]``
       reached its first flip-flop 2.9 mm away with no port buffer: the top's
       chains are stitched after the port buffers go in.
     - minor
     - The antenna rounds run right after detailed routing, ahead of the
       repair, and the chains' ports get their buffers when they are
       stitched.
     - sign-off's electrical check at the top
   * - 37
     - The two middle SRAMs of every partition stood back to back. The kit
       SRAM's corner wells stop 0.005 um short of its array edge, so the pair
       left 0.01 um of NWell spacing at four places (NW.b, 0.62 um): 16
       markers at the top, where the partition's GDS is checked whole. The
       partition's own check treats the SRAM as a black box and missed them.
       The top's DRC run of slice-final-2 then ended when KLayout was killed
       for memory (a global out-of-memory kill with the other decks beside
       it).
     - serious
     - The lower middle SRAM stands one row (3.78 um) down. The top's sign-off
       names the partition's own run, so the partition is judged there and
       not read again flat at the top, which ran the top's decks in 26 minutes
       at three jobs.
     - sign-off's DRC at the top, and the kit's NWell rules on the partition's
       SRAM column
   * - 38
     - ``D`` is 144, both planes have ``delta`` 11, A is selected and port 0
       owns slots 36, 40 and 68. ``READ_OFFSET`` moves to 300 in cycle 500 of
       ``F`` (``X`` = 285, both planes outside), the grid takes up 300 in cycle
       0 of ``F + 2``, and 144 is written back, showing from cycle 20 of
       ``F + 2``. A plane compared ``READ_OFFSET`` only with the offset of the
       last read start (144), so headers 21 to 299 of ``F + 2`` were written
       on the 144 schedule while the boundary in cycle 297 still used 300 and
       the readers jumped at 300. Position 9 (slot 36) was read from cycle 288
       and cut after word 11, so a 12-word cell went out, and after the jump
       slot 68 was delivered before slot 40. The plan allowed a return only
       before step 2 and used "offset in use" for two values that differ from
       cycle 0 of ``F + 2`` to the read start.
     - serious
     - The grid timer gives its offset in use (``active_offset``) to both
       planes, and a plane writes a cell only while ``READ_OFFSET`` in the
       cycle before its header equals both that offset and the offset of the
       current read frame. A value written back after the grid took up a
       change is a new change. In the case above no cell is written until the
       grid takes up 144 in cycle 0 of ``F + 4``, and cells are written again
       from the header in cycle 144 of ``F + 4``. The plan names the two
       offsets apart (Deskew window) and uses them in the write rule and the
       monitor's points. Changed in ``plane_rx``, ``grid_timer`` and
       ``sar_slice`` (85a2a1a).
     - ``+test=window_exit``, passing at 1703ee0, with the old value written
       back after the grid took up the change, whole cells and the order of
       every port's cells checked
   * - 39
     - The first frame pulse comes more than two frames after a core reset,
       and ``READ_OFFSET`` is 600 while the grid is stopped. Plane A
       (``delta`` 10) aligns in cycle 10 of grid frame 0, and 150 is written,
       showing from cycle 5, which the grid takes up only in frame 2. Before
       the first read start a plane compared ``READ_OFFSET`` with itself, so
       writes never stopped. The aligning header is inside for 150 (``X`` =
       136), headers up to cycle 599 wrote slots 0 to 147, and the first read
       frame (``D`` = 600) delivered port 0's cells (every 16th slot) in the
       order 128, 144, 96, 112 and lost slots 0 to 80.
     - serious (only between the grid's start and the first read start)
     - The fix of row 38. Before the first read start a plane compares
       ``READ_OFFSET`` with the grid's offset in use, so a value written once
       the grid runs stops writes until its step 3. Here cells are written
       again from the header in cycle 150 of frame 2.
     - ``+test=window_exit``, passing at 30d4fa1, with the first pulse 11,740
       cycles after the core reset, 600 set before it and 150 written in cycles
       1 to 19 of frame 0. Plane A aligns at offset 10 in frame 0, and every
       port's first cell delivered is its first one whose header leaves A in
       or after cycle 150 of frame 2, with no gap after it
   * - 40
     - The plan misstated what a change of ``READ_OFFSET`` loses. With A at
       ``delta`` 120 and B at 1000, ``D`` moving from 144 to 130 in cycle 50
       of ``F`` puts A outside and B inside. A's last read frame lacks slots
       239 to 255, which reach A after the change, while B's next read frame
       delivers slots 0 to 18 of the next sender frame, so a port on slots 240
       and 8 loses 240 and receives 8. The loss therefore comes in two runs,
       not one. It also lasts up to about three frames, not two. A change
       showing in cycle 0 of ``F`` with a new ``D`` of 4 loses the headers
       from cycle 1 of ``F`` to cycle 3 of ``F + 3`` (3,075 cycles), and one
       showing in cycle 1023 with a new ``D`` of 5 loses 1,029 cycles.
     - minor (loss only, nothing reordered)
     - None in the RTL. The plan states that each read frame delivers only
       what its own plane wrote, so with unequal ``delta`` the loss of a
       switch caused by a change can come in two runs (this case worked to the
       slot), and gives the loss as 1,029 to 3,075 cycles of headers with both
       extremes (Deskew window, Planes outside the window).
     - ``+test=window_exit``, passing at 30d4fa1, with ``delta`` 120 and 1000
       and port 0 on slots 240 and 8. Every cell is checked against the two
       runs and against the shortest (c = 1023, new ``D`` 5) and longest
       (c = 0, new ``D`` 4) loss, both on B. The bench cannot place a
       register write on one cycle, so the calendar leaves idle the slots
       whose headers leave while a write can act, and the lost cells are then
       those of the exact cycles
   * - 41
     - Several sentences contradicted the rules. The reader's clear and a write
       of the complete flag meet when ``X`` mod 256 is 0, 4, 8 or 12, and not
       when it is 0 to 3. The monitor's points said that a plane writes only
       while its aligned output is high, but the aligning header's cell is
       written while that output is still low and a cell once started is
       written whole. They also said that writes stop while a change waits to
       be taken up, which reads as a restart in cycle 0 of ``F + 2`` and not at
       step 3. A plane moved back into its window was said to be written from
       the next read start, but a move back before step 2 (``delta`` 11, 144 to
       20 in cycle 300 of ``F`` and back in cycle 600) cancels the change, and
       cells are written from the first header in cycle 601 or later. The
       interface's row for a ``READ_OFFSET`` write gave neither the restart nor
       the cancel, and ``MON_STATUS`` bits 3 and 4 did not say which offset
       their window uses.
     - minor
     - Reworded in the plan (Deskew window, Planes outside the window, Plane
       monitor) and the interface (``READ_OFFSET``, ``MON_STATUS``,
       ``PLANE_x_STATUS``, Where requests meet). The complete flag needs no
       change, because those four values lie outside the window.
     - text only, the cancel case also in ``+test=window_exit``, passing at
       1703ee0
   * - 42
     - A word dropped at ``line_clk`` edge ``e`` changes the drop toggle at
       edge ``e + 1`` (0 ns), ``core_clk`` edges fall at 1.0, 8.14 and 15.28
       ns, and ``rst_line_n`` falls at 5 ns. The core side counts a drop only
       while its run flag is high, and the line reset clears that flag at the
       edge at 15.28 ns, the same edge at which the toggle's change reaches the
       comparison, so the drop is never counted. The interface said that every
       word dropped while both sides run is counted once.
     - minor
     - None in the RTL. The gate keeps the toggle that a line reset clears
       from being counted as a drop. The interface states the condition: a
       word dropped at edge ``e`` is counted only if ``rst_line<n>_n`` is
       still high at the second ``core_clk`` edge after ``line_clk`` edge
       ``e + 1`` (Ingress overflow).
     - text only
   * - 43
     - On slice-final-3 the first detailed route laid every long spine net
       within 1.25 times its pins' half perimeter, but the antenna rounds after
       it gave eleven of them diodes, and the incremental global route that
       ``repair_antennas`` runs found the spine's upright layers full at their
       derating and sent them north over a partition, down the west edge strip
       and back through the channel between the partition rows:
       ``u_plane_rx_a/check_data[80]`` went from 1.25 mm of wire to 5.1 mm
       (927 fF against 600). These nets set the worst setup paths (-1.224 ns)
       and the capacitance misses of slice-final-3a, and the repair on
       extracted wires, rerouted the same way, made them worse (-5.315 ns).
     - serious
     - After every incremental global route of the routed top (antenna
       rounds, repair, finish), a signal net routed longer than 1.5 times its
       half perimeter plus 150 um loses its wire and is guided on TopMetal1
       in a column between the grid's strap pairs beside its pins
       (``flow/sar_slice/detour.tcl``); joined to its driver on the top
       layer, it breaks no antenna rule there.
     - the top's sign-off on slice-final-4a: no net longer than the limit
       is left (13 guided in its closing stage), setup -1.224 to -0.407 ns,
       slew and capacitance misses 83 to 9; the rest is open under rows 45
       and 47
   * - 44
     - The tree builder names the drive buffer behind each of the top's eleven
       test muxes, and its net, with the mux's path twice
       (``u_clocking/u_core_mux_port0/u_clocking/u_core_mux_port0/u_cell_drive7433``).
       The SPEF reader finds neither (STA-1650), so every stage of the top
       that read extracted wires timed the 22 nets behind the clock muxes
       without them: the north partitions' ``core_clk`` pins read 0.07 ns
       early (2.394 against 2.468 ns at port 0), and the scan trees' trim
       worked from the same figures.
     - minor
     - Every stage of the top shortens such names as it reads its database
       (``flow/sar_slice/load.tcl``). The stage's extraction then annotates
       every net (no STA-1650 left on the finished top).
     - the closing stage's log (no STA-1650), and flat timing in ``func``
       on slice-final-4a, whose partitions' register means agree with the stage's own
       figures within 28 ps
   * - 45
     - The repair on extracted wires gives a new net no parasitics until it
       is routed, so the buffers that its ``repair_design`` put on long spine
       nets came in at the smallest size: on slice-final-3a twenty
       ``sg13g2_buf_1`` drove 1.1 to 2.1 mm at 310 to 512 fF against their
       300 fF.
     - minor
     - A closing stage repairs once more on the extracted wires of the
       finished top, where each of those nets has its own parasitics, and
       sizes every buffer that it adds by its net's half perimeter at
       0.2 fF/um, 1.5 times over (``flow/sar_slice/close.tcl``).
     - the top's sign-off: electrical check. On slice-final-4a six buffers
       and two flip-flops stayed 2 to 33 fF over, since ``repair_design`` on
       a routed database judges by wire-load models; a second round now
       sizes drivers by their extracted loads, and on slice-final-5 the
       check passes
   * - 46
     - The tree stage balanced each partition's ``core_clk`` branch to the
       middle of the view's clock tree paths (2.445 ns at slow), but the
       partition's registers sit at 2.617 ns on average behind its pin. On
       flat-timing-3 the partitions' registers came 0.17 ns after the top's:
       skew 0.839 ns through the hierarchy against 0.8, and a mean of
       5.121 ns against the window of 4.95 to 5.10 ns.
     - minor
     - The closing stage takes whole balance stages (0.12 to 0.13 ns each at
       slow) out of the partitions' branches, the latest partition first,
       while that brings the mean over every ``core_clk`` register of the
       slice, the partitions' counted from their clock report, nearer the
       window's middle (5.025 ns).
     - flat timing in ``func`` on slice-final-4a: mean 5.040 ns, skew
       0.760 ns through the hierarchy (closed). The top's own registers
       read 5.111 ns there; the stage now weighs the top's own mean too
   * - 47
     - ``scan_clk`` in ``shift`` reached the top's latest register at
       3.047 ns on slice-final-3a against the ceiling of 2.7, where the
       project's clock report on the trimmed database had read 2.530 ns.
       That report's extraction left the trunk's run open (no resistive path
       from its foot to five of its eight loads), so it timed the far taps
       with almost no wire; the trim stage's own extraction had the run whole
       (1.10 kohm to the far tap) and the finish did not move it. Two faults
       remain. The run hops between four TopMetal1 tracks through Metal5
       (19 TopVia1 and 52 Via4 cuts, 20 ohm each), so its far taps see 1.1 to
       1.24 kohm and edges of 0.8 ns, and the north tree, with no chain
       stage left, ends at 2.727 ns. And the trim brings every tree's centre
       to one target, which puts a wide tree's latest sink half its spread
       above it: the middle tree (0.57 ns wide) ended at 2.937 ns. Routing
       the run without its double width and spacing, tried on the same
       database, left 14 TopVia1 hops and 0.89 kohm.
     - serious
     - The clock report stops on a clock net that its extraction leaves
       open (``scripts/spef_opens.py``), and the trim places each tree by
       its earliest and latest sink (row 49). The run's hops were left: it
       still takes 1.7 mm of Metal5 beside 2.85 mm of TopMetal1 on
       slice-final-5, and the shift targets are met with it.
     - flat timing and the top's clock report in ``shift`` on slice-final-5:
       2.682 ns at the top's latest sink, 0.756 ns through the hierarchy
   * - 48
     - The second closing round of slice-final-4c sized or buffered 102
       drivers, most of them flip-flops reading 400 to 490 fF, because the
       stage took every flip-flop's output limit as 300 fF. Their own
       Liberty limits are 600 fF and more, and sign-off had listed two. The
       221 nets rerouted for them gave the incremental global route 43
       detours to guide on TopMetal1, and the detailed route stalled with
       78 markers.
     - minor
     - The stage reads each cell's own limit from the slow Liberty. On the
       same database it now changes 11 drivers: the six buffers and two
       flip-flops that sign-off listed, two more within 4% of their limit,
       and three drivers of SRAM inputs for slew
       (``flow/sar_slice/close.tcl``).
     - the closing stage's log on slice-final-5 (11 drivers), and the top's
       sign-off there: electrical check passes
   * - 49
     - On slice-final-4a no choice of ``scan_clk`` chain stages fits every
       sink in one 0.8 ns window with the top's own registers by 2.7 ns.
       The middle tree spans 0.567 ns, from its SRAM clock pins (early on
       purpose, by about 0.35 ns) to its registers, and the partitions'
       registers span 0.508 ns behind their pins. The muxes of port0 and
       port2 stand 400 um south of their partitions' clock pins, and the
       drive buffer between them puts those partitions' latest registers at
       2.957 ns, so the top's earliest sink must stand at 2.16 ns or later
       while its middle tree must end by 2.7 ns. The trim also centred each
       tree, which put the line trees' synchronizers at 2.95 ns.
     - serious
     - The SRAM clock pins lead the middle tree's earliest register by up
       to 0.28 ns at slow, more than their timing needs (read paths 0.5 ns
       and input hold 0.12 ns at fast to spare). The closing stage puts one
       balance stage in front of each pin that leads by more than 0.2 ns, and
       hold repair covers the SRAM inputs. The line reset synchronizers lose
       balance stages while they stay within 50 ps of the partition's latest
       line register. A last trim on the closed top chooses every chain's
       stage count from the earliest and latest sink of each tree, the
       partitions' from their clock report, keeping the window first and then
       the widest margin (``scan_stage_counts`` in
       ``flow/sar_slice/clocks.tcl``, stage 6_4). Taking out the drive
       buffers of port0 and port2 was tried first and made those partitions
       0.06 ns later, since the mux alone drives the 400 um run slowly; it
       was dropped.
     - the top's clock report on slice-final-5 (middle tree 0.419 ns, latest
       sink 2.682 ns, every line passes) and flat timing in ``shift``
       (0.756 ns through the hierarchy)
   * - 50
     - A core reset that asserts while ``s_axi_arready``, ``s_axi_awready``
       or ``s_axi_wready`` is high leaves it high until the next ``axi_clk``
       edge, so the handshake completes with the core in reset and the host
       gets SLVERR. The interface says the ready outputs are low while the
       core is in reset. ``read_ready`` and ``write_ready`` in
       ``rtl/slice/host_if.v`` are ``axi_clk`` registers reset by
       ``rst_axi_n`` alone. The reset tests had always asserted the core
       reset a quarter period after a core edge, before the access started.
     - serious
     - The ready outputs and the command capture at the handshake are
       qualified by ``core_active``, which the core reset clears as it
       asserts (``rtl/slice/host_if.v``), so an access presented across the
       reset is taken after it. The test ``+test=ready_reset`` (and
       ``+write``) asserts the core reset 1 ns after a ready rises; it failed
       on the RTL of 85a2a1a and now runs in design.json's bench. The top's
       layouts up to slice-final-6 predate the fix; slice-final-8 holds it
       by an ECO stage (``flow/sar_slice/rtl_eco.tcl``), and the ready
       outputs' path from ``core_active`` is a two-cycle path with a bench
       check behind it.
     - bench runs ``test=ready_reset`` and ``test=ready_reset,write``: failed
       at 85a2a1a's RTL (``make bench-ready-reset`` at 6c6f34c), pass with
       the fix; sign-off of slice-final-8 (bench, gatesim, rtl and equiv)
   * - 51
     - With plane B's receive clock at a phase of exactly 0.0 ns against
       ``core_clk``, the unchanged design loses plane B's alignment (about
       0x1d3 parity errors) and delivers nothing. ``+test=phase`` kept
       0.05 ns away from it. Traced to the bench, not the design: the
       receive clock rose in a forked process after ``#(phase_ns)``, and
       behind a ``#0`` Verilator let the receive tree rise only at the next
       event of the simulation, up to 1 ns late (9,521 of 25,200 edges
       exactly 1 ns late, when the next beat is driven), so the capture
       register took the new beat on some edges and the old one on others.
       The pointer and reset crossings were not involved.
     - minor
     - At a phase of 0 the receive clock is driven by the ``core_clk``
       process itself (``tb/plane_loop.sv``), and ``+test=phase`` starts
       both planes at 0.0 ns and sweeps plane B from 0.0 ns.
     - ``+test=phase``: fails with the old receive clock (plane B at
       0.00 ns not aligned, 267 parity errors), passes with the fix; all 11
       bench runs pass
   * - 52
     - The partitions' timing views read the boundary too kindly. Their input
       checks leave out the partitions' own variation derate (5% each way in
       their constraints): at ``reg_request`` the view's setup check is
       0.25 ns below the derated internal paths (2.75 ns of data and 2.46 ns
       of clock at slow). Their checks are scalars taken with a
       ``sg13g2_buf_4`` at the pin, while the first cell behind the pin slows
       with the transition the top brings: a ``sg13g2_buf_1`` hold buffer
       drove ``u_port2/reg_request`` with 1.45 ns of transition, which cost
       0.36 ns inside the partition. On slice-final-6 flat timing read
       ``reg_request`` and ``cal_slice`` into u_port0 and u_port2 0.47 to
       0.63 ns worse than the top, and u_port1's transmit beats 0.14 ns
       worse, which is the flat setup miss of -0.179 ns on 6 paths.
     - serious
     - The flow's own constraints (``flow/sar_slice/flow.sdc``, not sign-off's)
       add 0.28 ns of setup uncertainty at the partitions' ``core_clk`` pins
       and 3.5% of late derate on the partitions' arcs. The closing stage
       sizes up each buffer that brings more than 0.4 ns of transition to a
       partition input within 0.5 ns of setup, and takes hold delay cells off
       every such input as it did on the register bus
       (``flow/sar_slice/close.tcl``). On slice-final-6's closed database the
       sizing moved ``u_port2/reg_request`` to 0.30 ns of transition and
       0.81 ns earlier, and the delay-cell rule took 1.3 ns off the slice
       number into u_port2.
     - flat timing on slice-final-8, where an ECO stage applied the
       closing stage's rules (``flow/sar_slice/boundary_eco.tcl``): setup
       +0.057 ns, +0.073 ns across the boundary, every line passes
   * - 53
     - The partition's layout breaks the antenna rule at four nets into the
       SRAMs when a driver counts as a diode only from the layer that joins
       it. On port-final-14 the strict reading (``make antenna-strict-port``)
       puts ``net3551`` (``B_ADDR[5]`` of both deskew SRAMs) at 258.8 against
       the limit of 200: about 385 um of Metal2 joins the two pins, and its
       ``sg13g2_buf_4`` driver is reached only through Metal3. ``B_ADDR[7]``
       and ``B_ADDR[6]`` of the deskew SRAMs and ``A_DIN[3]`` of the ingress
       SRAM read 234.3, 226.9 and 220.3. ``check_antennas`` reads the same
       nets at 117.9 to 199.6, because it counts only the routed metal and
       leaves out the SRAM's own Metal2 from the pin to its gate (up to
       16.4 um2 on an address pin, the LEF's partial metal area). The kit's
       deck, which sign-off runs, passes them, since it takes a diode
       anywhere on a net.
     - moderate
     - An ``sg13g2_antennanp`` beside every SRAM input that a cell drives
       (208 diodes), so that the pin's Metal2 reaches a diode before the
       net climbs. A first trial placed them before global routing; it
       passed the strict reading but lost 0.11 ns of setup on a reset
       recovery path through a hold delay cell of that run, since the
       placement and its repairs moved. The partition's finish stage now
       puts them on the routed and repaired database and routes only the
       198 nets that get one (``flow/sar_port/finish.tcl``), so no later
       repair can put a buffer between a diode and its SRAM pin.
     - ``make antenna-strict-port`` on port-final-15 at ca124ba: 18
       markers, none over 220; the partition's sign-off of that run (see
       ``runs/slice_final_11.rst``)
   * - 54
     - The top's strict antenna reading of slice-final-10 puts hold delay
       cells just inside ``u_port0`` and ``u_port2`` at 252.9 to 727.7
       (``reg_address[1]`` and ``reg_address[2]``). The global routing
       stage puts an ``sg13g2_antennanp`` beside every partition input, but
       later hold repair and the closing stage's sizing put
       ``sg13g2_buf_16`` cells at the spine's foot on ``reg_address[0..2]``
       and ``reg_request`` of both partitions, which left those diodes on
       the buffers' input side: about 2 mm of top wire reached the
       partitions' gates with no diode at all. ``check_antennas`` cannot see
       it, since the partition's abstract carries no antenna values.
     - moderate
     - The closing and scan trim stages, after their repair and before
       their routes, put a diode back beside every partition input whose
       net has none within 60 um of the pin
       (``flow/sar_slice/partition_diodes.tcl``). On slice-final-10's
       closed database that adds the 8 missing diodes and no others.
     - strict reading of slice-final-11 at ca124ba: the four nets pass,
       and every partition input has a diode on its net (see
       ``runs/slice_final_11.rst``)
   * - 55
     - A diode beside a partition pin does not promise the layer at which
       it joins the net. On slice-final-11 the router joined the top's
       diode on ``u_port0/cell_rx_a_data[84]`` through a Metal4 stub, while
       the partition's Metal3 route from the pin to its hold delay cell
       ``hold5522`` and the top's 340 um Metal3 run to the spine put the
       gate at 777.5 at Metal3 in the strict reading. ``check_antennas``
       sees neither side of the edge, since the abstract carries no antenna
       values.
     - moderate
     - The partition protects its own input gates: its finish stage puts
       an ``sg13g2_antennanp`` beside each cell input that an input port
       drives, unless a diode on that net already stands within 10 um, on
       the routed and repaired database as for the SRAM diodes, and routes
       only those nets again (``flow/sar_port/finish.tcl``, 4449cd1). On
       port-final-16 that adds 85 diodes, ``hold5522`` among them, abutting
       its gate. The views change, so the top was built again from its
       floorplan.
     - ``make antenna-strict-port`` on port-final-16: 8 markers, none over
       220; ``make antenna-strict-slice`` on slice-final-12: the gate of
       ``cell_rx_a_data[84]`` passes, while one top-level gate is over 220
       (row 58)
   * - 56
     - A logic gate may drive a long wire within its own capacitance
       limit. On slice-final-11 the ``sg13g2_nand2_2`` that forms
       ``u_plane_tx/merged_side[6]`` in the middle of the spine drove
       1.4 mm to its transmit register at the north edge, 370 fF at slow,
       with 1.8 ns of transition: 1.3 ns of delay and 0.69 ns of setup time
       at the register, and setup missed by 0.420 ns on 17 endpoints. No
       stage buffered it, since the repairs on routed databases do not
       buffer and the gate's limit was not passed. The same run left one
       flip-flop at 306.4 fF after the closing stage.
     - serious
     - The closing stage gives every logic gate that drives more than
       150 fF on extracted wires a strong buffer beside it, as it did for
       loaded flip-flops, and the final scan trim sizes and buffers loaded
       drivers again on the closed top's extraction
       (``flow/sar_slice/loaded_drivers.tcl``, e63492b).
     - slice-final-11b at e63492b: setup +0.043 ns, electrical limits
       pass (``runs/slice_final_11.rst``)
   * - 57
     - The guard for long nets on the routed top gave a net a new TopMetal1
       column in every antenna round in which its route read over the
       detour limit, and a net routed on its column can read over it by the
       detour alone. The columns it left were still counted as used, so on
       slice-final-12 the closing stage's second round found the spine's
       columns full and sent three nets to columns in the west edge strip,
       beyond ``u_port0`` and ``u_port1``, where no route can reach them.
       Its detailed route then stalled between 204 and 971 shorts on Metal4
       and Metal5.
     - serious
     - A net keeps the column that an earlier round gave it: it is left
       alone while it has a wire, and is guided on the same column when a
       repair takes its wire up. A new column must stand within 300 um of
       the middle of the net's pins, and a net that finds none keeps the
       global router's route (``flow/sar_slice/detour.tcl``, 80ceafc).
     - slice-final-12, closing stage resumed at 80ceafc: two antenna rounds,
       no net guided twice, 0 router markers, sign-off DRC passes (see
       ``runs/slice_final_12.rst``)
   * - 58
     - A repair that puts a buffer on a partition output's net takes the
       place of the gate beside which the global routing stage put that
       net's diode, and the diode stays on the partition's side of the
       buffer. On slice-final-12 the shift stage's hold repair after
       global routing put the delay cell ``u_plane_tx/hold10500`` on
       ``cell_tx_data[1][61]`` (a ``u_port1`` output) about 140 um from the
       net's only diode, and the strict reading put its gate at 285.3 at
       Metal3. On that run's databases 141 gates on partition output nets
       stood 60 um or more from any diode after the shift stage, and 65
       still did on the final database.
     - moderate
     - The shift stage after global routing, the scan trim stages and the
       closing stage, after their repair and before their routes, give
       every gate on a partition output's net a diode within 60 um: a diode
       of that net standing as far from all its gates and partition pins is
       moved beside the gate, or else a new one is added
       (``restore_partition_gate_diodes`` in
       ``flow/sar_slice/partition_diodes.tcl``, 93eb3ca). Run on
       slice-final-12's 5_0 database, the shift stage moves 141 diodes,
       adds none, and leaves no such gate 60 um or more from a diode.
     - ``make antenna-strict-slice`` on slice-final-13, built at 93eb3ca
       from a clean checkout: 66 markers, none over 220; the shift stage
       moved 141 diodes beside its hold cells (see
       ``runs/slice_final_13.rst``)
   * - 59
     - Both planes equal, slot 255 carries slice 7's port 2 cells on page 1
       with the client alternating 0x01010001 and 0x01010101, and every other
       slot carries an idle cell. Beats 1 to 3 of slot 255 read as that
       port's marker header, the idle cells' zero beats read as headers
       without a marker, so a data-phase tracker is confirmed a frame after
       its candidate, 1 to 3 beats before the header phase's tracker. After a
       receive reset at nearly any point each plane aligns 3 beats early
       (``delta`` 59 where slot 0 leaves in cycle 62), port 3 receives
       nothing and no plane fails. A client in any slot after slot 0 does the
       same when the restart falls between slot 0 and its slot, and a client
       in slot 0 when it falls inside that cell after its header.
     - serious
     - A marker whose sideband differs from its beat's byte parity is a strong
       candidate, since a data beat's sideband is always its parity. A weak
       candidate is confirmed only while no tracker holds a strong one and no
       marker left the FIFO in the three beats before it (``plane_rx``,
       13968b3). Alignment time is unchanged. The plan states the case that
       remains: two clients matching marker headers, one in slot 0.
     - ``+test=payload_marker`` at ``FIFO_DEPTH`` 4 (bench) and 8
       (``make bench-depth8``), slot-255 and slot-0 clients with receive
       restarts across the frame: failed at dd16560, passed at 7359bf3 and
       in slice-final-14's sign-off bench
   * - 60
     - ``FIFO_DEPTH`` 4, plane A selected, ``rx_clk_a`` stops after the edge
       that samples beat 2 of a cell and restarts 14 to 114 cycles later. The
       read side, whose band at depth 4 includes the entry at the
       synchronized write pointer, reads that unwritten entry (beat 3 of the
       cell four beats earlier) before it flushes at the next read, so the
       cut cell is delivered with words 12 to 15 stale, and one or two header
       errors are counted from the stale entries.
     - serious
     - A beat read at the synchronized pointer is passed on only if the
       pointer has moved past it by the cycle in which it leaves, and is
       otherwise dropped with the flush (``elastic_fifo``, 13968b3). Flushing
       at level 0 instead would leave no room at depth 4 for a synchronizer
       that resolves a cycle late, so the band and the latencies stay as
       they were.
     - ``+test=cut_beat`` at ``FIFO_DEPTH`` 4 (bench) and 8
       (``make bench-depth8``): failed at depth 4 at dd16560, passed at
       7359bf3 and in slice-final-14's sign-off bench
   * - 61
     - A calendar read waits for phase 3 and ``rst_core_n`` falls shortly
       before an ``axi_clk`` edge. ``core_active``, cleared at once by the
       core reset, fed the next state of several ``axi_clk`` registers and
       gated the ready outputs, so ``request_valid`` could take the abandon
       branch while ``read_response_valid`` missed it (no response ever), and
       a ready could be taken as a handshake by one side only.
     - serious
     - The AXI side takes ``core_active`` only through a two-stage
       synchronizer (``core_up``), which gates the readies and the abandon
       branch. The core-side registers that the AXI side reads take no
       asynchronous reset and are cleared at core edges, and the core comes
       up only once no request from before its reset is left (``host_if``,
       13968b3). The readies change only at ``axi_clk`` edges and are low
       from the fourth edge after ``rst_core_n`` falls, as the interface now
       states. The multicycle path from ``core_active`` to the readies goes.
     - ``make reset-skew`` (core reset swept across the edges on a netlist
       whose flip-flops see their reset and data at different times) and
       ``+test=ready_reset``: passed at 7359bf3; ``make reset-skew-case``
       fails 6804831's ``host_if`` (29 transfers never answered)
   * - 62
     - A write is accepted, the core samples ``request_valid`` between two
       ``axi_clk`` edges, and ``rst_axi_n`` falls within the next core
       period. The request registers, cleared at once by the AXI reset, were
       copied into the command at the next core edge, so the core could
       execute a write made of old bits and zeros. ``axi_phase``, cleared by
       the same reset and sampled at every core edge, could also move the
       copy to the edge between two ``axi_clk`` edges.
     - serious
     - The request registers take no reset, since the core reads them only
       after ``request_valid``, and ``axi_phase`` passes two more core
       stages before use (``host_if``, 13968b3). A write takes effect as sent
       or not at all.
     - ``make reset-skew`` (AXI reset swept across the core period after
       the request is sampled): passed at 7359bf3; ``make reset-skew-case``
       sees 6804831's ``host_if`` write a register the host never named
   * - 63
     - Both planes equal, slots 0, 4 and 8 carry slice 7's port 2 cells on
       page 1 with the client repeating 0x01010001, 0x01010101, 0x01010001,
       0x01010101 and eight zero words, and every other slot an idle cell.
       The marker of slot 0 is weak, and beat 3 of slot 0, beat 2 of slot 4
       and beat 1 of slot 8 read as marker headers in every frame. After a
       receive restart just before slot 0, beat 2 of slot 4 is confirmed
       first (``delta`` 39 where slot 0 leaves in cycle 21), port 3 receives
       one 16-word block a frame and no plane fails. With the client on
       slots 0, 100 and 200 both planes fail, and with two such clients in
       slots 0 and 255 neither plane aligns.
     - serious
     - A beat whose sideband is a header with a correct check code and
       differs from its byte parity is a header proof, whatever its slot.
       The plane keeps the phase of the last one and confirms only that
       phase's tracker, and the three-beat rule applies only while no proof
       has been seen (``plane_rx``, 33ab82e). Alignment time is unchanged.
       The plan states the stream that remains, in which no header differs
       from its parity.
     - ``+test=payload_marker`` with the client in slots 0, 4 and 8 and 26
       receive restarts, at ``FIFO_DEPTH`` 4 (bench) and 8 (``make
       bench-depth8``): failed at cf0e4b8 (13 restarts aligned 18 or 33
       beats late), passed with 33ab82e's ``plane_rx`` and in the bench of
       36f3944 (12 runs); ``make align`` (five streams, 40 restarts each,
       both depths) passed at 20e5f25, and ``make align-case`` sees
       cf0e4b8's ``plane_rx`` fail streams 1 to 3
   * - 64
     - The stream of row 63 with slice 2's idle cells (every idle header a
       header proof), plane A forced and restarted in the middle of a frame,
       and one data bit flipped on plane A in beat 3 of the idle slot 255,
       the last beat before the second slot 0 after the restart. That beat
       is zero with the sideband 0x0000, a header with a correct check code,
       so it becomes the last header proof and names phase 3. The header
       phase's tracker is held at slot 0 and the payload marker in beat 3 of
       slot 0 is confirmed three beats later (``delta`` 66 where slot 0
       leaves in cycle 63). Port 3 receives one 16-word block a frame, and
       nothing fails. A flipped bit in the payload marker itself at its
       confirmation does the same, since a marker that is a proof could
       always confirm.
     - serious
     - Each tracker collects the phases of the header proofs from its
       candidate to its confirming marker, a whole frame, and is confirmed
       only when all of them name its own phase, or under the three-beat
       rule when there is none (``plane_rx``, 08b45bd). This replaces the
       last-proof rule of row 63. While a true proof leaves the FIFO in every
       frame, a data phase is never confirmed, and a false proof between a
       candidate and its marker delays alignment by one frame. Alignment
       time, and so the minimum ``LOSS_FRAMES`` of 3, are unchanged.
     - ``+test=false_proof`` (the flipped bit in slot 255 and in the marker
       beat, 12 restarts each across the frame, at ``FIFO_DEPTH`` 4 and 8)
       and the same restarts at the end of ``+test=payload_marker`` in the
       bench: 33ab82e's ``plane_rx`` failed 15 of 24 (aligned 3 beats
       late), 08b45bd passed 24 of 24 at 713d6e5; ``make align`` streams 5
       and 6 (40 restarts each, both depths) pass, and ``make align-case``
       sees 33ab82e's ``plane_rx`` fail both
