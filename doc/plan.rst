Basilica-SAR slice plan
=======================

Basilica-SAR is one slice of a TDM cell fabric. It carries four STS-48 or ODU1
clients, one per line port, across two redundant fabric planes. On the way in,
each port cuts its client into 64-byte cells and sends them in the slots that
the ingress calendar gives it. On the way out, the slice writes each plane's
cells into a deskew memory by slot position, reads both planes at a fixed offset
from the frame pulse, takes the cells of the selected plane and returns the
words to the client in order. Cells carry no timestamp, because the slot
position alone says where a cell belongs.

The slice is built in IHP SG13G2 at 140 MHz as a top (``sar_slice``) and four
hardened copies of one partition (``sar_port``). Each partition holds one line
port and four two-port 256x32 SRAMs (ingress buffer, deskew A, deskew B, output
buffer). The top holds the plane interfaces with their elastic FIFOs, the grid
timer, the calendars in four single-port 256x32 SRAMs, the plane monitor, the
AXI4-Lite host interface and the clocking. The ports and registers are
specified in the Basilica-SAR interface document. This document gives the
rules behind them, the sizes and margins, the floorplan and the clocking.

Grid
----

Everything on the fabric side runs on a grid of 1,024 ``core_clk`` cycles,
marked by ``frame_pulse``. The grid timer counts the local cycle ``cycle`` from
0 to 1023. Slot ``s`` is ``cycle[9:2]`` and its phase is ``cycle[1:0]``, so a
frame has 256 slots of four cycles and a plane carries one 128-bit beat per
cycle. The local frame boundary is cycle 0.

The timer registers ``frame_pulse``. Until the first pulse after a core reset
the local cycle counts freely from the reset, so a host access still meets a
phase 3 every four cycles. The grid waits for that first registered pulse and
shows cycle 0 in the next cycle. From then on the timer wraps by itself, and
the registered pulse is expected in cycle 1023. A registered pulse in any other
cycle is misplaced. It is counted and reported, and the timer is not moved. A
wrap to cycle 0 without a registered pulse in cycle 1023 is a missing pulse,
which is counted and reported while the grid runs on. Until the grid runs, the
transmit pins stay at zero (not even idle cells are sent) and the egress reader
is stopped.

Cells
-----

A cell is four beats of 128 data bits and 16 sideband bits. Beat 0 carries the
header in its sideband, and beats 1 to 3 carry byte parity there. The payload is
16 client words, and their order inside the beats is given in the interface
document (Cell timing at the plane ports).

.. list-table:: Header, sideband of beat 0
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - 15
     - occupied
     - 1 for a cell with client data, 0 for an idle cell (payload all zero)
   * - 14
     - frame marker
     - 1 in slot 0, for every cell there, idle or not, and 0 in every other slot
   * - 13:11
     - source slice
     - ``SLICE_ID`` of the sender
   * - 10:9
     - source port
     - sending partition (0 in an idle cell that the top inserts)
   * - 8
     - page
     - the sender's active ingress page in the frame of the slot
   * - 7:0
     - check code
     - CRC-8 of bits 15:8, polynomial x^8+x^2+x+1, initial value 0, no final
       inversion, bit 15 first

Sideband bit ``i`` of beats 1 to 3 is the XOR of data byte ``i`` of that beat,
so byte and bit together have even weight. An all-zero beat therefore has a
correct check code and reads as an idle header without marker.

Calendars
---------

The ingress and egress calendars have two pages each, one per single-port SRAM,
addressed by slot. Only the bits below are used. The other bits are stored and
read back.

.. list-table:: Calendar entries
   :header-rows: 1
   :widths: 15 85

   * - Page
     - Entry
   * - ingress
     - [31] enable, [1:0] port that owns the slot
   * - egress
     - [31] enable, [1:0] destination port, [10:8] expected source slice,
       [13:12] expected source port

The four SRAMs share one schedule by phase. Each SRAM samples at the end of the
cycle.

.. list-table:: Calendar SRAM schedule
   :header-rows: 1
   :widths: 12 88

   * - Phase
     - Use
   * - 0
     - plane A egress lookup, both egress pages
   * - 1
     - plane B egress lookup, both egress pages
   * - 2
     - ingress lookup of slot ``s+1`` on the active ingress page
   * - 3
     - one host access to any page

Host accesses never displace a lookup. They wait for the next phase 3, one
access per slot. The ingress lookup made in slot ``s-1`` gives the grant for
slot ``s``. A grant goes to the port in the entry when the entry is enabled,
the active page is valid, the grid runs, the slot is not one of the idle slots
after a swap, and the spacing check passes. Otherwise the slot carries an idle
cell. Because the grid starts at cycle 0, the first lookup is for slot 1, and
slot 0 of the first frame is idle (with marker).

Page valid bits
~~~~~~~~~~~~~~~

Each page has a valid bit, cleared by a core reset. Any accepted host write to a
page clears it. Each page also has a fill index from 0 to 256. A write to entry
0 sets it to 1, a write to the entry equal to a non-zero fill index increments
it, and any other write sets it to 0. When the write of entry 255 takes it to
256, the page becomes valid and the index returns to 0. So the host validates a
page by writing all 256 entries in ascending order, and a page that is being
rewritten is never valid. Reads and refused writes change neither the valid bit
nor the fill index.

Pages in use
~~~~~~~~~~~~

An ingress page is in use while it is valid and active. An egress page is in use
while it is valid and a cell carrying that page (occupied, correct check code)
was received on either plane in the current or the previous local frame, at a
header position of a plane in ALIGNED or, while the plane searches, in the beat
phase of a tracker in SYNC. A cell counts in the frame that holds the local
cycle two cycles after its header leaves the FIFO. Only a valid page can be in
use, so after a core reset every page can be written. A host write to a page in
use is refused with SLVERR and changes nothing. Reads are always served.
``CAL_STATUS`` shows the valid and in-use bits.

Swap
~~~~

The host requests an ingress page in ``CAL_CONTROL``. At each local frame
boundary, if the requested page differs from the active one and is valid, it
becomes active. Until then the swap is pending. A request toward an invalid
page waits, and a new request simply replaces the old one. The sending and the
receiving slices need not swap together, because every cell carries its page
and egress looks up both pages for each received slot and uses the entry of the
cell's page.

In the first frame under a new page, slots 0, 1 and 2 carry idle cells and from
slot 0 on every cell carries the new page. Without this, a port that owns slot
255 on the old page and slot 0 on the new one would send two cells 4 cycles
apart. With it, a port's cells stay at least four slots apart across a swap.

The host must also keep each port's gap across a swap within what the ingress
storage holds. The gap from a port's last slot under the old page to its first
slot under the new page must not exceed 116 slots, which is the largest gap that
a legal page can hold (see Sizes and margins). The calendar does not check this
limit. For example, a port whose last old slot is 25 and whose first new slot is
0 would wait 231 slots, and its ingress buffer would overflow.

Spacing checks
~~~~~~~~~~~~~~

A port's slots must be at least four apart, also across the frame wrap (slot 255
then slot 1 is two apart). The calendar remembers each port's last granted slot,
suppresses a grant that comes too early and sends an idle cell instead. Egress
does the same for each destination port on each plane, and drops a cell closer
than four slots to the previous one written for that port. Both are reported in
``EVENT_STATUS``.

Receive planes and deskew
-------------------------

Each plane's beats are captured on its own ``rx_clk`` and cross to ``core_clk``
through an elastic FIFO of ``FIFO_DEPTH`` entries of 144 bits with a Gray-coded
write pointer. The planes are mesochronous, so after a reset or flush the read
side waits until two entries are written and then reads one beat per cycle. If
it ever finds the FIFO empty or overfull, it flushes, restarts and marks the
plane unaligned. A beat leaves the FIFO when it is loaded into the FIFO output
register. At a depth of 4 the read side may read the entry at the synchronized
write pointer itself, whose write it has not yet seen. That beat is passed on
only if the pointer has moved past it by the cycle in which the beat leaves.
Otherwise the writer has stopped, and the beat is dropped with the flush that
follows, so a cell cut short at any depth is never delivered.

Alignment
~~~~~~~~~

Each plane searches for its frame marker in the four beat phases separately.
The phase of a beat is its position modulo 4 in the stream that leaves the
FIFO, and every phase has a tracker of its own, with a state (HUNT or SYNC) and
a 10-bit beat count. A tracker in HUNT takes any beat of its phase whose
sideband is a header with a correct check code and the marker set as beat 0 of
slot 0, and goes to SYNC. From there every beat of its phase is a header
position. Each must have a correct check code, with the marker set at frame
position 0 (1,024 beats after the candidate) and clear everywhere else. The
first header position that fails sends the tracker back to HUNT. If the failing
beat is itself a marker header, the tracker restarts from that beat instead,
because HUNT would take it anyway.

The first tracker that finds the marker at its frame position takes the plane
to ALIGNED, with that tracker's phase and position. The header of that marker is
checked and its cell written like any aligned cell. While the plane is in
ALIGNED the trackers are idle and only header positions are examined. A header
at position 0 that is not a marker header with a correct check code, or a
marker header at any other header position, takes the plane out of ALIGNED,
and all four trackers start again in HUNT.

A plane is taken to ALIGNED only while the grid runs. Before the first frame
pulse after a core reset the local cycle does not count the grid yet, so a
marker that would confirm a tracker restarts it instead, and the plane aligns
at the first confirmed marker after the grid starts. With a pulse every 1,024
cycles from the reset on, the grid always starts first, because a plane needs
more than a frame after the reset to align.

Four trackers are needed because other beats also read as headers. The sideband of
a data beat is its byte parity, which has a correct check code in one beat in
256 and reads as a marker header in one in 512. The all-zero beats of an idle
cell read as headers without a marker (slice 0, page 0). A false start can
therefore run for a long time, and a client pattern can repeat it in every
frame. With a single search, the true marker would then pass in a beat that is
not a header position of the false start and go unseen. With one tracker per
phase, a false start holds only the tracker of its own phase. In the phase of
the true headers every marker header is a true marker, so that tracker takes the
first marker it sees and is confirmed by the next one.

A data phase whose other beats come from idle cells reads as an unbroken run of
headers, so a payload marker that comes back at the same place in every frame
would be confirmed like a true one, and for a client in a later slot it would
be confirmed first. The parity tells the phases apart. A data beat's sideband
always equals its byte parity, so a beat whose sideband is a header with a
correct check code and differs from the parity of its own data is a header,
unless a parity error made it. We call such a beat a header proof. Each
tracker collects the phases of the header proofs that leave the FIFO from its
candidate up to and including the marker that would confirm it, which is a
whole frame. The tracker is confirmed only when every one of them names its own
phase.

Header proofs are common. The marker of an idle slot 0 is one, and so is the
header of any idle cell whose header is not all zero (the payload is zero, and
only slice 0's port 0 on page 0 sends a zero header), and the header of every
occupied cell whose first four words have a byte parity other than its header.
Every header of a frame leaves the FIFO within a tracker's frame, so in a
stream with a header proof in every frame the tracker of a data phase always
sees the header phase and is never confirmed.

For example, let slice 7 send the cells of port 2 on page 1 in slots 0, 4 and 8
while the client repeats 0x01010001, 0x01010101, 0x01010001, 0x01010101 and
eight zero words. At 48 words a frame the pattern sits at the same place in
every frame. Beat 0 of slot 0 has the byte parity 0xFDFD, which is its own
marker header, so the true marker is no header proof, and beat 3 of slot 0,
beat 2 of slot 4 and beat 1 of slot 8 read as that marker too. The headers of
slots 4 and 8 (0xBD with its check code, over four zero words) are header
proofs in every frame. The trackers of the three data phases take their
candidates but are never confirmed, and the plane aligns on slot 0 wherever the
stream starts.

A parity error on a data beat whose sideband is a header with a correct check
code gives a false proof in a data phase. That is one error in 256 on random
data, and every error in the data beats of an idle cell, whose zero words have
the sideband 0x0000. A tracker whose frame holds a false proof as well as a
true one sees two phases and is not confirmed. The header phase's tracker then
takes its marker as a new candidate and is confirmed a frame later. In the
example above, a bit error in beat 3 of the idle slot 255 holds every tracker
whose frame holds that beat, and the plane aligns on slot 0 one frame late.
While a true header proof leaves the FIFO in every frame, no false proof can
take a plane to a data phase, and each frame in which a false proof falls
between the header phase's candidate and its marker delays alignment by a
frame.

Without a header proof in its frame, a candidate is confirmed only while no
marker left the FIFO in the three beats before it. A client in slot 0 whose
first four words have the parity of its marker header usually repeats the
marker in beats 1 to 3, and this rule picks beat 0 of that cell, whichever beat
first leaves the FIFO.

After a reset the plane waits for the first marker of slot 0 to leave the FIFO
(up to one frame, half a frame on average) and is aligned by the next one, a
frame later. No payload can delay this in a stream with a header proof in every
frame. A false proof between the two markers makes it one frame more.

A frame has no header proof only when every header equals the byte parity of
its own beat: a client in slot 0 whose first four words have the parity of the
marker header, every other occupied cell's first four words with the parity of
its own header, and only all-zero idle headers. If a payload marker then comes
back at the same place in every frame, in a phase whose other beats all read
as headers without a marker, that phase and the header phase look exactly
alike, and no receiver can tell them apart by sideband and parity. The plane
aligns on whichever of the two is confirmed first, under the three-beat rule or
by a false proof, which in such a stream names its own phase to the trackers
whose frame holds it. That may be the data phase, and the plane stays there
while the patterns last.

The arrival offset ``delta`` of a plane is the local cycle in which beat 0 of its
slot 0 leaves the FIFO. It is captured at every slot-0 header in ALIGNED, and at
every marker header while the plane searches, and shown in ``PLANE_x_STATUS``.
The grid is never moved once it runs, and a plane aligns only while it runs, so
``delta`` keeps its value for as long as the plane stays in ALIGNED. A
plane counts as aligned for the monitor when it is in ALIGNED and its offset is
inside the deskew window below. Because a marker in another phase can move the
offset during the search, the aligning header takes its window from the cycle in
which it leaves the FIFO, which is also the offset it captures.

Header check
~~~~~~~~~~~~

Header checks run while the aligner is in ALIGNED. A wrong check code is a
header error, and the cell is dropped. For an occupied cell of a valid page,
the entry of that page for the received slot is used. If it is disabled or
expects another source slice or port, the cell is a header error and is
dropped. Occupied cells of an invalid page are dropped without being counted,
and idle cells are ignored. Any other cell goes to the entry's destination
port, unless the egress spacing check drops it. Parity mismatches on beats 1 to
3 are counted, and the cell is still delivered.

Deskew window
~~~~~~~~~~~~~

A partition writes each plane's cells into that plane's deskew SRAM at address
``{slot[5:2], word}``, so position ``p = slot[5:2]`` holds one cell of slots
``4p`` to ``4p+3`` (at most one of them belongs to a port). The reader presents
word ``k`` of group ``g`` (slots ``4g`` to ``4g+3``, ``g`` = 0 to 63) to both
deskew SRAMs in local cycle ``D + 16g + k``, where ``D`` is the offset of the
current read frame.

Two offsets are kept apart here. The grid's offset in use is the value of
``READ_OFFSET`` that the grid has taken up (see below), and it places the
read-side boundary. The offset of a read frame is taken at the read start that
begins the frame, holds from the next cycle, and is kept by the readers up to
the next read start. The two differ only while a change of ``READ_OFFSET`` is
between steps 2 and 3 below.

With ``Lw`` = 4, word ``k`` of the cell in slot ``s = 4g + j`` is written in
local cycle ``delta + Lw + 4s + k``. Let ``X = (D - delta - Lw) mod 1024``.

* The read must come at least one cycle after the write. The last cell of the
  group (``j`` = 3) gives ``X - 12 >= 1``, so ``X >= 13``.
* The read must come before the position is written again. The earliest cell
  that reuses position ``p`` is slot ``4g + 64``, which writes word ``k`` in
  cycle ``delta + Lw + 16g + 256 + k``. The read must be at least one cycle
  earlier, so ``X <= 255``.

A plane is in the window exactly when ``X`` is in [13, 255], which is 243
values and not 256. A cell lives 244 cycles in its position (slot ``4p+3`` is
overwritten by slot ``4p+64``). Both planes must be in the window. The reset
value of ``D`` is 144, which accepts ``delta`` from 909 through 1023 and 0
through 127. A plane looped straight back arrives with ``delta`` of about 10 to
12, near the middle of that range.

The window check sees only ``delta``, which is the arrival time modulo a frame.
When the slices are integrated, the absolute delays of both planes, counted from
the sending slice's transmit pins, must lie in the same 243-cycle window, so they
can differ by at most 242 cycles. Two planes a whole frame apart both pass the
check, but they then hold cells of different frames in the same position, and a
switch between them repeats or skips a frame of cells.

``READ_OFFSET`` is meant to be set before traffic starts. While the grid is
stopped, it takes each value of ``READ_OFFSET`` as its offset in use in the
next cycle, so a value that shows before cycle 0 of the first frame is in use
from cycle 0. While the grid runs, a value that differs from the offset in use
is a change, and it is taken in three steps, so that every cell in deskew is
read on the schedule for which it was written. Let the new value first show in
``READ_OFFSET`` in local cycle ``c`` of frame ``F``.

1. No cell of either plane whose header leaves the FIFO in cycle ``c + 1`` or
   later is written (the exact rule is under Planes outside the window). The
   readers keep the old offset and read out every cell written before the
   change, because a cell waits at most 255 cycles for its read.
2. The grid takes up the new value in local cycle 0 of frame ``F + 2``, also
   when ``c`` is 1023. Its first read-side boundary with the new value comes
   in cycle ``D - 3`` of that frame, or of the next frame when ``D - 3`` is 0
   or 1. The read start follows one cycle after the boundary, and there every
   reader jumps to group 0.
3. From that read start on, each plane inside the window for the new value
   writes its cells again, from the first cell whose header leaves the FIFO
   in or after local cycle ``D`` of the new value, the cycle of the first
   read.

A change delivers no cell out of order, twice or cut short. It loses the cells
whose headers leave from cycle ``c + 1`` up to the cycle before the first read
on the new value, which is about one to three frames (1,029 to 3,075 cycles of
headers). The shortest loss comes with ``c`` = 1023 and a new ``D`` of 5 (cycle
0 of ``F + 1`` to cycle 4 of ``F + 2``). The longest comes with ``c`` = 0 and a
new ``D`` of 4 (cycle 1 of ``F`` to cycle 3 of ``F + 3``), because the boundary
in cycle 1 of ``F + 2`` still uses the old value. When the old ``D - 3`` is 0
or 1, a boundary with the old value still falls at the start of frame
``F + 2``, which can then have two read starts, both with nothing in deskew.

``READ_OFFSET`` can be written again while a change is in progress.

* A write that returns the register to the grid's offset in use and shows in
  cycle 1023 of ``F + 1`` or earlier cancels the change. Cells are written
  again from the first header that leaves in the cycle after the register
  returns or later.
* Any other value that shows by cycle 1023 of ``F + 1`` replaces the pending
  one and is taken up at the time of the first, in cycle 0 of ``F + 2``.
* A value that shows in cycle 0 of ``F + 2`` or later, the old value written
  back included, is a new change, and writes stay stopped until its own
  step 3. For example, when ``D`` moves from 144 to 300 in cycle 500 of ``F``
  and 144 is written back in cycle 20 of ``F + 2``, the readers jump to 300 in
  ``F + 2`` with nothing in deskew, the grid takes up 144 in cycle 0 of
  ``F + 4``, and cells are written again from the header in cycle 144 of
  ``F + 4``.

The same holds before the first read start after a core reset. A value written
once the grid runs is a change, and no plane writes until its step 3, although
no read frame has an offset yet. Every read start comes one cycle after a
read-side boundary, so the partitions always take up the plane chosen at that
boundary.

Occupied flags, one per position and plane, are set when word 0 of a cell is
written and are sampled and cleared when word 0 of the group is read. Each
position also has a complete flag, which the writer writes at word 2 of every
cell, the cycle in which beat 3 is staged. It is set when the cell's four beats
arrived in consecutive cycles and cleared when the cell was cut short. The
reader samples and clears it when word 2 of the group is read. When
the selected plane's occupied flag was set, the position is read, and its 16
words go to the output buffer only if its complete flag was set as well. Word 0
reaches the output buffer in the cycle after word 2 is read, so no word of a
cell cut short is written. Such a cell arises when a plane is reset or its
stream stops while the cell arrives, and its position would otherwise be read
with words of an older cell that are still in the staging registers.

The flag is written for every cell, and not only set, because a read can be
skipped. For example, when ``READ_OFFSET`` moves from 144 to 130 with
``delta`` of 11, the readers jump to group 0 after words 0 and 1 of group 63,
and the complete flag of position 15 is never sampled. The next cell there
(slot 60) writes the flag at its word 2, so if that cell is cut after beat 1 it
is dropped rather than read with words 8 to 15 of an older cell. The top now
stops writing across a change of ``READ_OFFSET``, so every flag is already
clear when the readers jump, and the flag write stays as the partition's own
guard.

The window above also covers the complete flag. For the cell in slot
``s = 4g + j``, beat 3 is staged in cycle ``delta + Lw + 4s + 2`` and the flag
shows from the next cycle, while word 2 is read in cycle ``D + 16g + 2``. At
the early edge (``j`` = 3, ``X`` = 13) the flag shows in exactly the cycle in
which it is sampled. At the late edge (``X`` = 255) the cell that reuses the
position writes the flag one cycle after it was sampled. The reader's clear and
a write of the same flag fall in one cycle only when ``X`` mod 256 is 0, 4, 8
or 12, which is outside the window. The write wins there.

Planes outside the window
~~~~~~~~~~~~~~~~~~~~~~~~~

A plane in ALIGNED but outside its window is treated like an unaligned plane.
It is not aligned for the monitor (``MON_STATUS`` bits 3 and 4), so it is never
switched to, a selected plane outside its window is left at the next read-side
boundary when the other plane is aligned and not failed, and its loss counter
counts it at every local frame boundary. None of its cells is written into
deskew, so nothing of it is delivered, also while force selects it. Its aligner
stays in ALIGNED (``PLANE_x_STATUS`` bit 17) and its header checks go on, so
header errors are still counted.

The window state is a register, shown in ``PLANE_x_STATUS`` bit 16. In each
cycle it tells whether ``(READ_OFFSET - delta - 4) mod 1024`` was in [13, 255]
with the values of the cycle before. The aligning header sets it from its own
cycle, with ``delta`` equal to that cycle. Since ``delta`` is fixed while the
plane stays in ALIGNED, the window state of an aligned plane changes only in
the cycle after ``READ_OFFSET`` changes. It follows ``READ_OFFSET`` and not the
grid's offset in use, so while a change waits a plane counts as aligned for the
monitor by the new value, although neither plane writes.

The decision to write a cell is made once, at its header. The cell whose header
leaves the FIFO in local cycle ``t`` is written when it passes the header check
and

* the plane is in ALIGNED in cycle ``t`` and the header does not take it out,
  or the header aligns it,
* the window state in cycle ``t`` is set, and
* ``READ_OFFSET`` in cycle ``t - 1`` equals both the grid's offset in use and
  the offset of the current read frame in that cycle. Before the first read
  start after a core reset only the grid's offset in use is compared.

For the aligning header, both conditions are taken in cycle ``t`` itself, with
``delta`` equal to ``t``. A cell
that is written is written whole, with its other three beats, whatever happens
to the window state meanwhile. A cell that is not written leaves no word in
deskew. The cases below follow from these rules and the three steps of a
``READ_OFFSET`` change above.

* A plane that aligns outside its window, for example after a receive reset,
  shows bits 17 set and 16 clear from the cycle after its aligning header and
  writes nothing. It is first written, selected and delivered once it is in
  its window, which for a plane that stays aligned takes a change of
  ``READ_OFFSET``.
* ``READ_OFFSET`` moves so that the selected plane A falls outside while B is
  inside both values. A is not aligned for the monitor from the cycle after the
  change, and neither plane writes. The first read-side boundary after that
  cycle still uses the old offset and selects B. Each read frame delivers only
  what its own plane wrote. The last read frame taken from A delivers A's cells
  whose headers left up to the change, the read frames taken from B before the
  jump of step 2 deliver B's cells whose headers left up to the change, and
  from the first read of the new offset on B's cells are delivered again. A
  writes nothing and fails after ``LOSS_FRAMES`` + 1 boundaries. When both
  planes have the same ``delta`` they hold the same cells, and the loss is one
  run, the cells whose headers leave between the change and the first read of
  the new offset. When their ``delta`` differ, a cell can reach one plane
  before the change and the other after it, so the loss can come in two runs.

  For example, A has ``delta`` 120 and B 1000, and ``D`` moves from 144 to 130
  in cycle 50 of ``F`` (``X`` goes from 20 to 6 for A and from 164 to 150 for
  B). Sender frame ``M`` is the one whose slot 0 leaves B in cycle 1000 of
  ``F - 1`` and A in cycle 120 of ``F``. Headers up to cycle 50 of ``F`` are
  written on both planes. A's last read frame (cycles 144 of ``F - 1`` to 143
  of ``F``) holds frame ``M - 1``, whose slots 239 to 255 leave A from cycle 52
  of ``F`` and are lost. B's read frame from cycle 144 of ``F`` delivers slots
  0 to 18 of ``M`` (headers from cycle 1000 of ``F - 1`` to 48 of ``F``). From
  slot 19 of ``M`` to slot 38 of ``M + 2`` nothing is delivered, and B's cells
  are delivered again from slot 39 of ``M + 2`` (header in cycle 132 of
  ``F + 2``). A port on slots 240 and 8 therefore loses its cell of slot 240 of
  ``M - 1`` and receives that of slot 8 of ``M``.
* The same move while A is the only plane that is aligned and not failed
  leaves A selected. The readers deliver A's cells written before the change
  and then nothing, until A is in its window again.
* A plane returns into its window when ``READ_OFFSET`` moves back. It is
  aligned for the monitor from the cycle after the register changes. A move
  back that cancels a change writes the plane's cells again from the cycle
  after the register returns. For example, with ``delta`` of 11, ``D`` moving
  from 144 to 20 in cycle 300 of ``F`` and back to 144 in cycle 600 of ``F``,
  the plane's cells are written from the first header in cycle 601 of ``F`` or
  later. A move back that is a change of its own writes them again from its
  step 3. When the plane is selected at that read start, the first of its
  cells delivered to a port is the first cell of that port whose header leaves
  the FIFO in or after cycle ``D`` of the new value.
* Force onto a plane outside its window delivers none of the cells that arrive
  while it is outside.

Fixed latencies
~~~~~~~~~~~~~~~

Two latencies set the read offset, and both are fixed at 4 core cycles (the
requirement allows 6). The testbench asserts both.

.. list-table::
   :header-rows: 1
   :widths: 35 10 55

   * - Latency
     - Cycles
     - Stages
   * - FIFO output to deskew write (``Lw``)
     - 4
     - header check register, spine register, partition input register,
       deskew write of word 0
   * - calendar read to header leaving the partition
     - 4
     - calendar read data, grant register, partition input register,
       partition output register

The top adds its spine register and the plane output register to the second
one, which gives the transmit latency ``T_TX`` of 6 edges defined in the
interface document (Transmit timing).

Plane monitor
-------------

The monitor follows the link monitoring of the CMS ECAL trigger concentrator
cards (*New development in the CMS ECAL Level-1 trigger system to meet the
challenges of LHC Run 2*, section 4.2). Alignment loss held past a programmable
time plays the part of its stuck condition, and header errors counted over a
sliding window play the part of its swing and cumulative detectors.

At each local frame boundary the monitor updates both planes as follows.

* The loss counter counts boundaries at which the plane is not aligned and
  returns to 0 at a boundary at which it is aligned. It saturates at 255, so a
  ``LOSS_FRAMES`` of 255 turns this condition off. The plane fails at the boundary at which the counter, after counting, exceeds
  ``LOSS_FRAMES``. With the reset value of 4, the fifth unaligned boundary in a
  row fails the plane.
* Header errors are counted per frame (saturating at 255). An error counts in
  the frame that holds the local cycle two cycles after its header leaves the
  FIFO. For example, an error in a header that leaves in cycle 1022 or 1023
  counts in the next frame. At the boundary the count of the frame just
  finished is shifted into a history of eight frames.
  The plane fails at that boundary when ``ERR_LIMIT`` is not 0 and the sum of
  the newest ``ERR_WINDOW`` frames is at least ``ERR_LIMIT``.
* The fail latch is set by either condition and stays set until the host
  clears it. A clear also empties the plane's error history, the running count
  of the current frame and the loss counter. When a clear and a new fail fall
  on the same boundary, the plane stays failed.

The plane selection changes only at a read-side frame boundary, which is the
cycle in which the top issues ``grid_read_start``, so all four partitions
switch together and the switch itself loses and repeats no cell. The rule is a
level, evaluated at every such boundary with the fail and alignment states as
they stand there.

* When force is enabled in ``MON_CONTROL``, the forced plane is selected.
* Otherwise, when the selected plane is failed or not aligned and the other
  plane is aligned and not failed, the other plane is selected.
* Otherwise the selection stays.

Because it is a level, a plane that recovers after both have failed is taken up
at the next boundary, and a plane that is still unaligned is never switched to.
The selection resets to plane A. Every change sets ``EVENT_STATUS[6]``.

The Murphi model of this rule (see the model notes in ``doc/model.rst``) made
us settle a few points that the rule alone leaves open.

* A host clear in the cycle in which ``grid_read_start`` is issued counts from
  the next read-side frame boundary.
* An unaligned selected plane is left at the next read-side boundary when the
  other plane is healthy, without waiting for ``LOSS_FRAMES``. The loss time
  only decides when the fail latch is set.
* Each read frame is taken from one plane, so the cells that the selected plane
  misses between a fault and the next read-side boundary are lost. The switch
  itself loses and repeats nothing. After a change of ``READ_OFFSET`` the
  planes have stopped writing, and with unequal ``delta`` a switch can then lose
  cells in two runs (Planes outside the window).
* When force is released, the level rule applies from the next read-side
  boundary, so a forced plane that is failed or unaligned is left at once if
  the other plane is healthy.
* The header whose marker takes a plane from SYNC to ALIGNED is checked as an
  aligned header, and its cell is written to deskew when that header is inside
  the window, although the plane's aligned output rises only in the next
  cycle. Any other cell is written when the aligned output is high at its
  header, and is then written whole even if the output falls meanwhile. No
  cell is written while ``READ_OFFSET`` differs from the grid's offset in use
  or from the offset of the current read frame, which lasts from a change to
  its step 3 or its cancel (Deskew window, Planes outside the window).
* After a core reset a plane needs two markers before it is aligned, so it is
  unaligned at two or three local frame boundaries. ``LOSS_FRAMES`` must be at
  least 3, or a plane can fail at bring-up and the host has to clear it. The
  reset value of 4 leaves one boundary to spare.

Resets
------

Every clock domain has its own reset port, asserted asynchronously and released
through a two-flop synchronizer in its domain, so the logic leaves reset two
edges after the port rises. No port accepts a transfer while the logic behind
it is in reset. The AXI ready outputs stay low, words on ``line<n>_in`` are
dropped without being counted, and received beats are not captured.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``rst_core_n``
     - All core logic of the top and the partitions resets. The grid stops
       until the next frame pulse, the valid bits and the active page clear
       (idle cells only), the monitor selects plane A, both planes flush their
       read sides and become unaligned, and the ingress and output buffers
       flush on both sides. The line sides see the core reset through a
       synchronizer and hold their pointers at 0 until they see the core's
       FIFO sides start, 11 ``core_clk`` edges after the core leaves reset.
       The registers return to their reset values, and the AXI port accepts
       nothing. The top retimes the synchronized core reset in a register
       beside each partition, so the partitions leave reset one core cycle
       after the top.
   * - ``rst_axi_n``
     - The AXI slave returns to idle and a transaction in flight is abandoned
       (a write that already reached the core may complete). Nothing else
       changes.
   * - ``rst_line<n>_n``
     - Partition n's line side resets and starts again at its first edge after
       the reset, writing the ingress buffer from address 0. Its core side sees
       the reset through a synchronizer, drops partial cells and sends idle
       cells in the port's slots, flushes both buffers and writes no received
       cell into the output buffer until it sees the line side start. The
       output buffer then takes cells again from the next whole cell.
       The output reader starts four edges after the line side (see FIFO
       restart), and ``line<n>_out_valid`` is 0 until then. Other partitions
       are not affected.
   * - ``rst_rx_a_n``, ``rst_rx_b_n``
     - The plane's write side resets. Resetting the write pointer moves several
       Gray bits at once, so the read side, which sees the reset through a
       synchronizer, flushes and the plane returns to HUNT. The monitor treats
       it as any alignment loss.

FIFO restart
~~~~~~~~~~~~

A reset clears the Gray pointers of its own domain at once, which moves several
bits together, so the other side may catch a mixed value for one sample. Each
side therefore uses a pointer from the other domain only after it has seen that
domain's start flag, and a pointer goes through one register more than the
flag. The times below are for the shortest reset, with ``line_clk`` at 80 MHz.

After a line reset alone the line side writes from its first edge, which is at
least 25 ns after the reset asserted. The core side stops reading when it sees
the reset, within three ``core_clk`` edges (21 ns), and starts again at least
one core period after the line side started. By then the write pointer's jump
to 0 has passed all three register stages on the core side. The line side,
however, may still catch the core side's own jump in two of its copies, because
the core side clears its pointers up to five ``core_clk`` edges (36 ns) after
the reset asserted.

* The line side ignores its copy of the core's read pointer until its own write
  pointer first reaches 256. Both sides restart from 0, so the ingress buffer
  cannot be full before then.
* The output reader waits four edges more. Its copy of the core's write pointer
  is then loaded from a sample taken at the fifth edge after the reset at the
  earliest (50 ns), after the core side's jump.

After a core reset the core side needs a round trip. A line side sees the reset
at its second or third edge, clears its pointer at the next one and moves the
Gray copy an edge later, at most 62.5 ns after the reset asserted. The core
uses a sample two edges after taking it. The top leaves reset at least one
period after the reset asserted, and the partitions, whose retimed reset is
released one edge later, at least two periods after it. So a partition must
wait at least (62.5 - 14.3) / 7.142 + 2 = 8.75 edges before it reads the line
side's pointer. The wait is 11, which leaves about 16 ns for skew between the clock
trees and for a slower line clock. A wait of 10 would leave about 8.9 ns.

Sizes and margins
-----------------

Elastic FIFO depth
~~~~~~~~~~~~~~~~~~

``FIFO_DEPTH`` may be 4, 6 or 8, and is set to the legal depth that brings the
top nearest its 12,000 cells at the first synthesis. At depth 4 the top's first
synthesis gave 11,946 logic cells and flip-flops (buffers and tie cells aside),
and each step to 6 or 8 adds about 600 or 1,200 flip-flops, so ``FIFO_DEPTH``
is 4. The read side can
lag the writer by up to three cycles (two synchronizer stages and the read). At
depth 3, entry ``e`` is rewritten three cycles after it was written, which is
exactly when it may be read, so at some receive-clock phases the reader races
the overwrite and the plane loses alignment for good. A cyclic Gray code exists
only for an even number of states, so 5 and 7 are out as well.

Ingress storage
~~~~~~~~~~~~~~~

The ingress storage is sized by the worst legal calendar. An ODU1 client at +20
ppm brings 2,498.83 Mb/s, or 0.5578 words per core cycle. On 36 slots packed
four apart (slots 0, 4, ..., 140) it meets a gap of 116 slots (464 cycles) from
slot 140 to the next slot 0, in which 259 words arrive. A whole cell may already
be waiting when the gap starts, so up to 275 words must be held. The ingress
SRAM's 256 words and the two 16-word cell registers give 288, a margin of 13
words. A single cell register (272 words) would overflow in about one frame in
six.

Output buffer
~~~~~~~~~~~~~

The output buffer is written at one word per core cycle and read at one word
per ``line_clk`` cycle (80 MHz). Its worst case is the same 36 cells arriving
back to back in 576 cycles. 576 words go in while 329 go out, which leaves 247,
and the pointer synchronization adds about 5, so the peak is about 252 of 256
words. Because the margin is only a few words, the pointers count words and not
cells.

The bound holds for STS-48 and ODU1 clients. A client at the full 2,560 Mb/s of
the line port on exactly 37 slots packed four apart can send 37 full cells back
to back, which leaves about 254 words plus the synchronization lag and may drop a
few words. Such a stream also needs the destination's ``line_clk`` to be no
slower than the source's. The workload uses 48 slots per port and stays well
clear of this case.

SRAM timing
~~~~~~~~~~~

At the slow corner the two-port SRAM's clock-to-output is 5.25 ns at the
table's smallest slew and load and 5.34 to 5.39 ns at realistic ones. Every
SRAM output therefore goes straight into a register at the macro's pin edge.

.. list-table:: SRAM read path at the slow corner
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - period
     - 7.142
   * - clock-to-output, 5.39 with 5% derate
     - -5.66
   * - setup uncertainty
     - -0.215
   * - flip-flop setup
     - -0.10
   * - scan mux
     - -0.18
   * - left for wire and clock skew
     - 0.99

The single-port SRAM leaves about 0.2 ns more. The SRAM clock pin sits on an
early branch, about 0.3 ns ahead of the registers around it. This recovers the
derate on the unshared clock path of the read, and it also helps the input
hold. The SRAM inputs need 1.03 ns of hold at the slow corner and 0.40 ns at
the fast one at typical clock slew, and up to 1.38 and 0.64 ns at 0.6 ns of
slew. With the early clock the fast-corner need falls to about 0.1 ns, which a
register's own clock-to-output covers, and the slow-corner need to about
0.7 ns. The clock slew at the SRAM pins is therefore kept near the typical
value, because every 0.1 ns of slew adds hold delay to every input of every
macro.

At the top the calendar SRAMs came out 0.24 to 0.28 ns ahead of the middle
tree's earliest register (their own read registers) on slice-final-4a, with
0.5 ns left on the read paths at slow and 0.12 ns of input hold at fast. In
``shift`` that lead widens the middle tree, so the closing stage brings each
lead above 0.2 ns down by one balance stage, to 0.1 to 0.15 ns.

Every other path is pipelined to about 25 gate levels at the slow corner, and
placed timing must come within 5% of the period before the clock trees are
built.

Cell estimates
~~~~~~~~~~~~~~

The plan expected about 15,000 cells per partition and 12,000 at the top. The
first synthesis gave 8,021 cells for a partition (3,244 of them flip-flops,
buffers and tie cells aside) and 11,946 for the top. The partitions have no
sizing parameter, so the partition estimate is corrected to 8,000 cells and
nothing is padded. The partition's flip-flops are mostly the two cell registers
and the two deskew staging registers (2,048 bits), and its logic is shallow.

Floorplan
---------

Partition
~~~~~~~~~

A partition is 1.4 times as tall as it is wide, at 52% utilization (standard
cell and macro area over core area). The flow sizes the core from the
synthesized netlist, with flip-flops counted at their scan size. The four
702.83 x 136.97 um SRAMs come to 385,000 um2 and the standard cells to about
255,000 um2 before repair, so the frozen netlist gives a core of 937.44 by
1,315.44 um and a die of 957.60 by 1,338.12 um (1.281 mm2). The plan's
estimate of 990 by 1,390 um assumed 15,000 cells. Each SRAM has all its pins on one long
edge. Two sit flush with the north and south edges and two stand back to back
across the middle, so each faces one of two logic bands. The ingress and
output SRAMs face the same band, and the line pins sit on the west edge beside
it. The two deskew SRAMs face the other band.

The line pins are on the west edge of the partition. Every other pin (the
fabric buses, grants, read start, register bus, clocks, resets and scan) is on
the east edge, which faces the spine, and the grant, read-start and register
pins sit near the middle of that edge. Partitions route on Metal1 to Metal5 and
TopMetal1. TopMetal1 straps are their supply pins, and Metal5 straps cross each
SRAM's Metal4 supply pins.

Top
~~~

The top is 1.25 times as tall as it is wide. The partitions stand 2 by 2 with a
vertical spine between the columns and a 30 um plain channel between the two
partitions of a column. ``u_port0`` (north-west) and ``u_port1`` (south-west)
are placed in R0, and ``u_port2`` (north-east) and ``u_port3`` (south-east) are
mirrored about the vertical axis (MY), so the line pins face the die edge and
the fabric pins face the spine. A south band of 200 um holds the four
416.64 x 118.78 um calendar SRAMs side by side with their pins up, the host
interface, the clock roots and the other reset synchronizers. The ratio then
gives a spine about 420 um wide. With the partitions at their size from the
frozen netlist the die is 2,415.36 by 3,020.22 um (7.295 mm2) and the core
2,414.40 by 3,012.66 um, with the spine 420 um, the channel between the
partitions of a column 30.24 um and the south band 294 um.

The spine is the top's logic region and not a channel. Its units are spread
along it by the data flow.

* The plane interfaces sit at its north end under the plane pins, together
  with the receive clock muxes and reset synchronizers.
* The calendar lookups, the grid timer and the plane monitor sit at its middle,
  at equal distance from the four partitions.
* Beside each partition row it holds that row's register stage for the receive
  buses going down and the transmit beats coming up.
* The host interface and the clocking sit at its south end.

The two bus sets need 700 to 900 of the roughly 1,750 Metal2 and Metal4 tracks
across the spine. The top adds TopMetal2 and joins the partitions' TopMetal1
supply pins from it.

.. list-table:: Top pin edges
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - north
     - plane receive and transmit buses and ``rx_clk_a``, ``rx_clk_b``, over the
       spine on Metal2 and Metal4
   * - west
     - line ports 0 and 1, in front of the partitions' line pins
   * - east
     - line ports 2 and 3, in front of the partitions' line pins
   * - south
     - AXI, ``irq``, ``frame_pulse``, the other clocks, resets and test pins

The receive clocks enter on the north edge beside their data, because their
budget counts from the clock at the pin. A receive clock that crossed the die to
a south mux and back would cost every one of the 288 receive inputs over a
nanosecond of hold delay.

Clocking
--------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 22 12 66

   * - Clock
     - Period (ns)
     - Relation
   * - ``core_clk``
     - 7.142
     - grid reference, top and partitions
   * - ``axi_clk``
     - 14.284
     - same source as ``core_clk``, edge-aligned 2:1, timed both ways
   * - ``line_clk0`` to ``line_clk3``
     - 12.5
     - one per partition (``line_clk`` there), asynchronous
   * - ``rx_clk_a``, ``rx_clk_b``
     - 7.142
     - forwarded with their plane, mesochronous, treated as asynchronous
   * - ``scan_clk``
     - 40
     - shift only, reaches every tree through the test muxes

.. list-table:: Clock tree targets
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - In a partition
     - Top and through the hierarchy
   * - ``core_clk`` insertion delay (target)
     - 2.7 ns from the partition pin
     - 5.1 ns from the top pin to every register and SRAM pin
   * - other clocks, ``scan_clk`` included (ceiling)
     - 2.7 ns
     - 2.7 ns at the top, 4.6 ns in all
   * - skew
     - 0.6 ns in a domain
     - 0.8 ns through the hierarchy

``core_clk`` is balanced with the neighbouring slices, so its insertion delay is
a target and not a ceiling. ``scan_clk`` reaches the functional trees through
the test muxes, and a mux at the ``core_clk`` root would give it the full
5.1 ns. The ``core_clk`` test muxes therefore sit after a balance delay that
only ``core_clk`` passes through: one for each region of the top's own
registers (``u_core_mux_north``, ``u_core_mux_middle``, ``u_core_mux_south``)
and one for each partition (``u_core_mux_port0`` to ``u_core_mux_port3``),
which stands beside that partition's clock pin in the row stage of the spine.
Inside the partition the same holds one level down. The partition's own tree
takes about 1.5 to 1.8 ns, and the rest of its 2.7 ns is a root balance delay
that keeps ``core_clk`` balanced with the neighbouring slices. A test mux
behind the clock pin (``u_core_clock_mux``, selected by ``scan_mode``) takes
the pin past that delay in ``shift``, and the delay drives the mux's
functional input alone. The partition's shift views carry this shorter
latency, and the top's shift stages and its sign-off in ``shift`` read them.

In ``shift``, ``scan_clk`` is one clock over every register and SRAM clock
pin of both levels. Its skew limits (0.6 ns in a partition domain, 0.8 ns
through the hierarchy) and its ceilings (2.7 ns per level, 4.6 ns in all)
count over all of those sinks, so every tree must land in one window 0.8 ns
wide that ends by 2.7 ns. A tree here is the set of sinks behind one test
mux, with a partition's registers counted at its pin's arrival plus the
latency of its shift view. ``scan_clk`` enters at the spine's foot and runs up
the spine as a trunk of ``sg13g2_buf_16`` repeaters in one column between two
TopMetal1 strap pairs. The repeaters stand at the levels of the test muxes
(muxes within 300 um share a level), each drives the TopMetal1 run to the
next level, and each level's muxes hang on a tap buffer of their own. The runs
have double width and spacing, and their guides are placed on TopMetal1 after
global routing, since the global router keeps clock nets on Metal2 to Metal5.

After the trees are built, every test mux gets a chain of buffers on its scan
input alone, which brings the centre of its tree's window to the latest
centre of all trees. Placement estimates give the TopMetal1 runs the clock
layers' resistance, so that stage counts each run as one buffer delay
(0.15 ns), and the chains are sized again on extracted wires after the repair
on extracted wires (``flow/sar_slice/scan_trim.tcl``), where every chain gains
or loses stages until its centre is within 50 ps of the latest. Hold in
``shift`` is then repaired again, because the paths between trees that moved
change. The window follows from the trees' own spreads at the slow corner. On
the routed top of slice-final-2 the widest top tree (the middle region) spanned
0.677 ns, and a partition domain 0.622 ns with its SRAM clock pins. With every
tree centred on one time the window is as wide as the widest tree, so each
tree must first fit its own limit: a partition domain within 0.6 ns with its
SRAM pins counted (the partition aims at 0.55 ns routed), and every top tree
within 0.8 ns. The window's end is the latest centre plus half the widest
tree. The north end sets the latest centre: the trunk reaches it in about
0.7 ns, and its tap, mux and receive tree must then bring the receive
registers to about 2.3 ns, which is why the receive trees must come down from
1.9 ns to about 1.4 ns behind their muxes. Centring every tree on one time
does not keep a wide tree under the ceiling: on slice-final-4a the window
was 0.711 ns wide and ended at 2.949 ns, with the two synchronizers behind
``line0`` and ``line2`` and the 0.567 ns middle tree the latest (design
review row 47). The trim therefore places each tree by its earliest and
latest sink. For every candidate end of the window, in 5 ps steps, each chain
keeps its stage count where the tree then lies inside the window and under
its ceilings, and otherwise takes the nearest count that does; the end with
the widest margin wins, and then the one that changes fewest stages. The
partitions count with their pins' arrivals plus the earliest and latest
register of their own clock report in ``shift`` (1.324 and 1.832 ns for
``core_clk``'s branch on port-final-13). This runs once more on the closed
top, as its last stage (6_4). On slice-final-4a the window could not be met
this way by chain stages alone, because the middle tree (0.567 ns, from its
early SRAM clock pins to its latest register) and the latest partitions, at
2.957 ns, left the middle tree no place that ends by 2.7 ns. The closing
stage therefore trims the SRAM pins' lead to about 0.1 to 0.15 ns over the
middle tree's earliest register (design review row 49), and where the window
and the ceiling still cannot both be met the trim keeps the window.

The ``core_clk`` balance chains in front of the test muxes are sized on
placement estimates when the trees are built, and set again on the routed
top by the closing stage (``flow/sar_slice/close.tcl``), which takes whole
stages out of the partitions' and the regions' branches while that brings
the mean over every sink of the slice, and over the top's own registers,
nearer the middle of the 4.95 to 5.10 ns window and keeps the spread over
every sink within 0.75 ns. A partition counts there with its pin's arrival
plus the mean, earliest and latest sink of its own clock report.

The partitions' core reset stages are clocked by the north region's tree,
which also clocks the row stages around them, so in ``shift`` they land in
the window with the other registers and need no exception. The paths from
the receive FIFOs' entries to their read registers cross from the receive
trees to the north region. They are excepted for hold in ``func`` (a crossing)
but timed in ``shift``, where the two trees share the window, so the shift
stages repair their hold and the hold-buffer share counts those buffers.

The receive clocks' test muxes and reset synchronizers sit at the spine's north
end beside their pins, and ``scan_clk``, ``rst_rx_a_n`` and ``rst_rx_b_n`` run
up the spine to them. An SRAM's clock pin sits on an early branch with a sharp
edge, as derived under SRAM timing.

``axi_clk`` stays under its 2.7 ns ceiling, so it runs up to 2.4 ns ahead of
``core_clk`` in the top. With the 5% derate on the unshared clock paths the
axi-to-core hold gap is about 3 ns (2.9 to 3.7 ns per bit), which is taken as
hold delay on the 60 to 80 data bits of the bridge. A toggle register
``axi_phase`` in the ``axi_clk`` domain gives the core side the phase of the
slow clock. Paths between the two are ordinary timed paths, and only the
resets cross through synchronizers. The core reset reaches the AXI side
through a two-stage synchronizer of ``core_active`` in the ``axi_clk``
domain, and the core-side registers that the AXI side reads take no
asynchronous reset. An AXI reset reaches the core side through
``axi_phase``, which passes two more stages before use, and through
``request_valid``, which one core register samples a whole cycle before it is
used. The request registers that the core copies take no reset.

Crossings between asynchronous domains use Gray-coded pointers or two-stage
synchronizers behind wrappers, bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``. In the ``shift`` mode
only ``scan_clk`` is defined, so functional paths into the unscanned
synchronizers become timed paths between trees about 2 ns apart. They carry
written exceptions in the ``shift`` constraints.

Timing is closed for setup at the slow corner (1.08 V, 125 C) with 5% OCV and
for hold at the slow and fast corners, in both modes. Setup uncertainty is 3% of
the period and hold uncertainty 50 ps. Hold buffers may take at most 10% of the
standard-cell area of each level.

Power
-----

The static IR-drop limit of 3% per rail is shared as 2% inside a partition and
1% in the top, because the drops of the two levels add. TopMetal2 is the kit's
top layer and runs horizontally, so the chip grid feeds the slice at both ends
of every TopMetal2 strap, on the west and east die edges. These points are the
power sources given to sign-off. The slice is estimated at 110 to 200 mW, and
straps fed from both ends keep the top's own drop near 0.5%.

Scan
----

Scan is full scan with clock gating, in the modes ``func`` and ``shift``. Each
chain stays inside one clock tree of one level, so no chain link crosses domains
or partitions and no lockup latch is needed. A partition has two chains
(``core_clk`` and ``line_clk``). The top gives each partition chain and each of
its own four trees (``core_clk``, ``axi_clk``, ``rx_clk_a``, ``rx_clk_b``) a
port pair, which makes 12 chains. Synchronizer flip-flops are not scanned.
Clock gates are ``sg13g2_slgcp_1`` with ``SCE`` tied to ``scan_en``, behind the
``clock_gate`` wrapper.

Port budgets
------------

Budgets count from the mean clock arrival at the registers, except the plane
receive budget, which counts from ``rx_clk`` at the pin. Top inputs are driven
by ``sg13g2_buf_4`` and top outputs see 20 fF.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Min (ns)
     - Max (ns)
   * - ``rx_a_*``, ``rx_b_*``
     - ``rx_clk_a``, ``rx_clk_b``
     - 0.4
     - 3.6
   * - ``tx_a_*``, ``tx_b_*``
     - ``core_clk``
     - 0.0
     - 3.2
   * - ``line<n>_in_*``
     - ``line_clk<n>``
     - 0.0
     - 5.0
   * - ``line<n>_out_*``
     - ``line_clk<n>``
     - 0.0
     - 5.6
   * - ``frame_pulse``
     - ``core_clk``
     - 0.0
     - 2.9
   * - ``s_axi_*``, ``irq``
     - ``axi_clk``
     - 0.0
     - 7.8 each way

The partition budgets follow from the top's. Every partition input goes into a
register near its pin and every output leaves from a register, so the top's
side of each boundary path is one register stage, its wire and the skew.

For ``core_clk`` the period less the 0.215 ns setup uncertainty leaves
6.93 ns. Every partition input goes into a register near its pin and every
output leaves a register, so the partition needs under 1.5 ns of either
budget. The top's side of each boundary path is a spine register stage beside
the partition row, its wire and the skew: about 0.45 ns of clock-to-output,
up to 1.2 ns of wire and 0.8 ns of boundary skew. The top gets 2.5 ns of
the period and leave the rest inside the partition, where the ``core_clk``
outputs and the hold delay on the inputs live. The core reset would need about
4.0 ns from the south band, so the top retimes it in a register beside each
partition (see Resets) and it gets the same 2.5 ns.

For hold, a spine register clocked 0.8 ns before the partition's mean arrival,
less its 0.1 ns fast-corner clock-to-output, can change a partition input
0.7 ns before that arrival, so the input minimum is -0.7 ns. The partition
carries this margin. Its roughly 320 ``core_clk`` inputs need about two
``sg13g2_dlygate4sd3_1`` each at the fast corner, about 10,000 um2. Carried in
the top, the same margin would cost about 48,000 um2 in front of the four
partitions. Outputs are held from 0 ns. The top's timing reads the partition's output
arrivals from its Liberty view, so hold on those paths is repaired in the top,
and flat timing across the hierarchy checks the sum.

The line ports have no top register on their path, so no boundary skew applies
to the data. The top's side is its port buffer and up to 300 um of wire to the
partition pin, budgeted at 1.0 ns and added to the top's 5.0 ns in and
5.6 ns out.

.. list-table:: ``sar_port`` port budgets
   :header-rows: 1
   :widths: 40 14 11 11 11 13

   * - Ports
     - Clock
     - Dir
     - Min (ns)
     - Max (ns)
     - Left inside (ns)
   * - ``cell_rx_a_*``, ``cell_rx_b_*``, ``cal_*``, ``port_id``,
       ``grid_read_start``, ``sel_plane``, ``reg_request``, ``reg_write``,
       ``reg_address``, ``reg_write_data``, ``rst_core_n``
     - ``core_clk``
     - in
     - -0.7
     - 2.5
     - 4.43
   * - ``cell_tx_data``, ``cell_tx_side``, ``reg_read_data``, ``reg_ack``,
       ``port_event``
     - ``core_clk``
     - out
     - 0.0
     - 2.5
     - 4.43
   * - ``line_in_data``, ``line_in_valid``
     - ``line_clk``
     - in
     - 0.0
     - 6.0
     - 6.13
   * - ``line_out_data``, ``line_out_valid``
     - ``line_clk``
     - out
     - 0.0
     - 6.6
     - 5.53
   * - ``rst_line_n``
     - ``line_clk``
     - in
     - -0.7
     - 6.0
     - 6.13
   * - ``scan_in``
     - ``scan_clk``
     - in
     - -0.7
     - 10.0
     - 28.8
   * - ``scan_out``
     - ``scan_clk``
     - out
     - 0.0
     - 10.0
     - 28.8

``rst_line_n`` leaves a register of the top's clocking unit, so it sees the
same boundary skew as the spine. ``scan_mode`` and ``scan_en`` are held by
case analysis in each mode, so they have no budget.

Verification plan
-----------------

A Python reference model and a self-checking testbench of the whole slice are
written from this document and the interface document, the testbench by someone
other than the RTL's author. The partitions are tested where they stand. Each
run is selected by a plusarg, and the finding numbers refer to the design review
table.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 15 65 20

   * - Run
     - Content
     - Findings
   * - ``+test=workload``
     - Every port on 48 slots, one of them at the minimum spacing, clients at
       the full line rate of 2,560 Mb/s, planes looped back through a skew
       model. Every word is checked and every owned slot must carry a cell on
       both planes. It prints ``FIGURE port_mbps``, the lowest client rate
       delivered end to end over whole frames after the first delivered cell,
       which must be at least 2,499. Its activity is the power workload.
     - 2
   * - ``+test=odu1``
     - An ODU1 client at +20 ppm on 36 slots four apart, with no word lost
       in either direction.
     - 1
   * - ``+test=phase``
     - The ``rx_clk`` phase swept across a core period, with no beat lost or
       repeated.
     - 3
   * - ``+test=swap``
     - Calendar swaps in traffic with the planes at both edges of the deskew
       window, writes to a page in use answered SLVERR, a core reset alone
       after which the calendar must load again, and a page rewritten while
       another slice swaps.
     - 4, 11, 17, 18, 19
   * - ``+test=resets``
     - Each of the eight reset ports alone in mid-traffic, and all of them
       together, with an access on every port in the first cycle after each
       reset ends.
     - 5, 15, 17
   * - ``+test=failover``
     - Plane failure by alignment loss and by header errors, both planes
       failing and one recovering, failure while the other plane is unaligned,
       and host force and clear.
     - 6
   * - ``+test=errors``
     - Ingress and output overflows with ``IN_LOST`` predicted to the word,
       illegal calendar spacing on both sides, missing and misplaced frame
       pulses, and host access with its error responses.
     - 1, 4, 18, 26
   * - ``+test=window_exit``
     - A plane leaving and re-entering its deskew window through
       ``READ_OFFSET`` in traffic, with the other plane usable and without it,
       a plane aligning outside its window, and force onto a plane outside.
       The worked cases of Deskew window and Planes outside the window run to
       the cycles given there: 144 written back in cycle 20 of ``F + 2``, a
       change cancelled in cycle 600 of ``F``, planes with ``delta`` 120 and
       1000, and the shortest and longest loss (1,029 and 3,075 cycles of
       headers). A late first frame pulse with ``READ_OFFSET`` at 600 and 150
       written in cycle 5 of frame 0 checks the rule before the first read
       start. Every word is checked against the rules of Planes outside the
       window, and no cell may be written while the grid's offset in use
       differs from the offset of the current read frame.
     - 25, 38 to 41

The switch rule, including both planes failing and one recovering, is also
model-checked in Murphi (``make model``) before its RTL is written. The
findings on clocks, power, floorplan and timing (7 to 10 and 12 to 16) are
covered by the flow's reports and by sign-off, as listed in the design review.

RTL freeze
----------

The RTL was frozen at commit 60d654d. The first full pass called for no RTL
change: the partition closed timing by repair after routing and signed off,
and the top routed with the partitions as blocks. Coverage (90% of lines and branches)
is part of ``make ci`` from then on, so every landing runs it. A later RTL
change needs a reason from a report, a review finding or a failing test, and
is recorded in the design review with that reason.

The outlines that the frozen netlist gives under the floorplan rules above
(52% utilization in a partition) are a partition die of 957.60 by 1,338.12 um with a core of 937.44
by 1,315.44 um, and a top die of 2,415.36 by 3,020.22 um with a core of
2,414.40 by 3,012.66 um.

Timing exceptions
-----------------

Every exception in the constraints is listed here by mode, with its reason,
which is also written beside it in the constraints. Neither level has a
multicycle path, a minimum delay, a disabled arc or a clock group. In both signed-off modes each false
path removes only the hold check. The setup side
stays timed, and where the path crosses between clocks a maximum delay
without clock latency bounds it. A false path inside one clock needs a proof
that the path cannot matter. A false path between clocks is a crossing, which
sign-off's crossings check judges against the schemes in each level's
configuration. The stage scripts add a hold exception on ``scan_en`` for
their own repair, which sign-off does not read.

.. list-table:: Exceptions in ``func``
   :header-rows: 1
   :widths: 10 30 32 28

   * - Level
     - Exception
     - Reason
     - Covered by
   * - top
     - ``scan_mode`` held at 0
     - test muxes pass the mission clocks and the reset synchronizers
     - case analysis, no path removed
   * - top
     - ``scan_en`` held at 0
     - scan flip-flops take their functional input
     - case analysis, no path removed
   * - top
     - maximum delay of one period of the reset's domain, without clock
       latency, from each of the eight reset pins
     - asynchronous input, its release bounded by one period
     - sign-off's timing
   * - top
     - no hold check from each reset pin
     - asserted asynchronously, released through the domain's synchronizer
     - unclocked input, not inside one clock. Reset scheme of the crossings
       check, ``+test=resets`` and ``make xcheck``
   * - top
     - maximum delay of 7.142 ns, without clock latency, from ``rx_clk_a``
       and ``rx_clk_b`` into the FIFO's pointer and reset synchronizers and
       its read register
     - one receive period keeps an entry settled before the synchronized
       pointer that releases it
     - sign-off's timing
   * - top
     - no hold check on the same paths
     - asynchronous crossing into synchronizers and pointer-qualified data
     - between clocks. Synchronizer and qualified schemes of the crossings
       check, ``+test=phase``
   * - partition
     - ``scan_mode`` held at 0
     - each FIFO side waits for the other domain's start flag
     - case analysis, no path removed
   * - partition
     - ``scan_en`` held at 0
     - scan flip-flops take their functional input
     - case analysis, no path removed
   * - partition
     - maximum delay of 7.0 ns, without clock latency, from ``line_clk`` into
       the ``core_clk`` synchronizers' first stages, and from ``core_clk``
       into the ``line_clk`` ones
     - Gray pointers, toggles and start flags need only a skew bound under
       one ``core_clk`` period
     - sign-off's timing
   * - partition
     - no hold check on the same paths, both ways
     - asynchronous crossing into two-stage synchronizers
     - between clocks. Synchronizer scheme of the crossings check, and
       ``line_clk`` at 80 MHz against ``core_clk`` at 140 MHz in every
       testbench run

.. list-table:: Exceptions in ``shift``
   :header-rows: 1
   :widths: 10 30 32 28

   * - Level
     - Exception
     - Reason
     - Covered by
   * - top
     - ``scan_mode`` held at 1
     - test muxes select ``scan_clk`` and bypass the reset synchronizers
     - case analysis, no path removed
   * - top
     - ``scan_en`` held at 1
     - scan flip-flops take their chain input
     - case analysis, no path removed
   * - top
     - no hold check into the first stages of the receive FIFOs' pointer and
       reset synchronizers
     - the stages are on no chain, and their outputs reach only functional
       D pins, which no scan flip-flop samples while ``scan_en`` is high
       (design review row 16)
     - inside ``scan_clk``. ``make check-floorplan-slice`` shows the stages
       on no chain (scan-sync). That their outputs reach only functional
       inputs has no proof or assertion: uncovered
   * - partition
     - ``scan_mode`` held at 1
     - the FIFO sides run without the other domain's start flag, whose
       synchronizer is not scanned
     - case analysis, no path removed
   * - partition
     - ``scan_en`` held at 1
     - scan flip-flops take their chain input
     - case analysis, no path removed
   * - partition
     - ``rst_core_n`` and ``rst_line_n`` held at 1
     - the tester holds both resets released while it shifts
     - case analysis, no path removed
   * - partition
     - maximum delay of 7.0 ns, without clock latency, between the two trees
       into the synchronizers' first stages, both ways
     - the functional bound kept for the inputs of unscanned synchronizers
     - sign-off's timing
   * - partition
     - no hold check on the same paths, both ways
     - the synchronizers are not scanned, so what they capture in shift is
       never observed, and the two trees differ by a few nanoseconds
       (design review row 16)
     - ``scan_clk_core`` and ``scan_clk_line`` are both ``scan_clk`` at the
       top, so this is inside one clock. ``make check-floorplan-port`` shows
       the stages on no chain (scan-sync). That nothing they capture is
       observed has no proof or assertion: uncovered

The partition's implementation constraints, which the flow reads from
floorplan to routing and sign-off does not, add two more.

.. list-table:: Exceptions of the partition's flow only
   :header-rows: 1
   :widths: 10 30 32 28

   * - Level
     - Exception
     - Reason
     - Covered by
   * - partition
     - ``scan_en`` released from its case analysis, with an input budget on
       ``core_clk``
     - every chain link is timed and hold-repaired against its functional
       clock
     - the shift mode's sign-off
   * - partition
     - false path from ``scan_en`` to ``line_clk``
     - the enable is steady while ``line_clk`` runs, and timed against
       ``core_clk`` it would be an unsynchronized crossing
     - between clocks. The same paths are timed in ``shift`` against
       ``scan_clk_line``
