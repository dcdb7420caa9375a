Basilica-SAR interface
======================

The slice (``sar_slice``) connects four line ports to two fabric planes and is
configured through an AXI4-Lite port. Its four partitions (``sar_port``) are
copies of one hardened block and talk to the top over the spine. This document
lists every port of both levels and every register, with the timing that can be
seen at the ports and the outcome wherever two requests meet on one address or
resource. The rules behind them (grid, cell header, calendars, monitor, resets)
are in the Basilica-SAR slice plan, and this document refers to its sections by
title.

Cycles are ``core_clk`` cycles unless stated. The local cycle is the grid
timer's count from 0 to 1023 (Basilica-SAR slice plan, Grid). An edge is a
rising edge of ``core_clk``, and "after edge E" means the value that a register
loaded at E holds until the next edge.

Slice ports
-----------

All top ports are scalars or packed vectors. Resets are active low and
asserted asynchronously. The reset value is the value while the logic behind
the port is in reset.

.. list-table:: ``sar_slice`` ports
   :header-rows: 1
   :widths: 24 7 8 13 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - 140 MHz grid clock
   * - ``axi_clk``
     - in
     - 1
     -
     -
     - 70 MHz host clock, edge-aligned with ``core_clk``
   * - ``line_clk0`` to ``line_clk3``
     - in
     - 1 each
     -
     -
     - 80 MHz clock of line port n
   * - ``rx_clk_a``, ``rx_clk_b``
     - in
     - 1 each
     -
     -
     - receive clock forwarded with plane A or B, 140 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - shift clock, 25 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - reset of all ``core_clk`` logic, top and partitions
   * - ``rst_axi_n``
     - in
     - 1
     - async
     -
     - reset of the AXI slave
   * - ``rst_line0_n`` to ``rst_line3_n``
     - in
     - 1 each
     - async
     -
     - reset of line side n
   * - ``rst_rx_a_n``, ``rst_rx_b_n``
     - in
     - 1 each
     - async
     -
     - reset of the receive write side of plane A or B
   * - ``frame_pulse``
     - in
     - 1
     - ``core_clk``
     -
     - grid pulse, one cycle high every 1,024 cycles
   * - ``rx_a_data``, ``rx_b_data``
     - in
     - 128 each
     - ``rx_clk_a``, ``rx_clk_b``
     -
     - received beat
   * - ``rx_a_side``, ``rx_b_side``
     - in
     - 16 each
     - ``rx_clk_a``, ``rx_clk_b``
     -
     - received sideband (header or parity)
   * - ``tx_a_data``, ``tx_b_data``
     - out
     - 128 each
     - ``core_clk``
     - 0
     - transmitted beat, the same on both planes
   * - ``tx_a_side``, ``tx_b_side``
     - out
     - 16 each
     - ``core_clk``
     - 0
     - transmitted sideband, the same on both planes
   * - ``line<n>_in_data``
     - in
     - 32
     - ``line_clk<n>``
     -
     - client word
   * - ``line<n>_in_valid``
     - in
     - 1
     - ``line_clk<n>``
     -
     - ``line<n>_in_data`` holds a word
   * - ``line<n>_out_data``
     - out
     - 32
     - ``line_clk<n>``
     - not defined
     - delivered word, defined only while valid
   * - ``line<n>_out_valid``
     - out
     - 1
     - ``line_clk<n>``
     - 0
     - ``line<n>_out_data`` holds a word
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16 each
     - ``axi_clk``
     -
     - byte address, bits 1:0 ignored
   * - ``s_axi_awprot``, ``s_axi_arprot``
     - in
     - 3 each
     - ``axi_clk``
     -
     - ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``
     - in
     - 1 each
     - ``axi_clk``
     -
     - AXI4-Lite valid
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - out
     - 1 each
     - ``axi_clk``
     - 0
     - AXI4-Lite ready, low while ``rst_axi_n`` is asserted and as given under
       AXI transactions after ``rst_core_n`` falls
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     -
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     -
     - write strobes, all four must be set
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``axi_clk``
     - 0
     - OKAY (00), SLVERR (10) or DECERR (11)
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``axi_clk``
     - 0
     - response valid
   * - ``s_axi_bready``, ``s_axi_rready``
     - in
     - 1 each
     - ``axi_clk``
     -
     - response ready
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - 0
     - read data
   * - ``irq``
     - out
     - 1
     - ``axi_clk``
     - 0
     - registered OR of ``EVENT_STATUS & EVENT_ENABLE``
   * - ``scan_mode``
     - in
     - 1
     - static
     -
     - test mode, selects ``scan_clk`` in every test clock mux
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - shift enable
   * - ``scan_in``
     - in
     - 12
     - ``scan_clk``
     -
     - chain inputs, see below
   * - ``scan_out``
     - out
     - 12
     - ``scan_clk``
     -
     - chain outputs, same order

Bits ``2n`` and ``2n+1`` of ``scan_in`` and ``scan_out`` carry the ``core_clk``
and ``line_clk`` chains of partition n. Bits 8 to 11 carry the top's
``core_clk``, ``axi_clk``, ``rx_clk_a`` and ``rx_clk_b`` chains.

Cell timing at the plane ports
------------------------------

A cell takes four consecutive cycles, beat 0 first. Beat 0 carries the header
in its sideband (Basilica-SAR slice plan, Cells), and beats 1 to 3 carry byte
parity. The payload is 16 words ``w0`` to ``w15`` in client order, ``w0`` being
the earliest word taken from the line port. Beat ``j`` carries
``{w(4j+3), w(4j+2), w(4j+1), w(4j)}``, so ``w(4j)`` is in bits 31:0. The frame
marker (header bit 14) is set in the header of slot 0 only, on every cell there.

Transmit timing
~~~~~~~~~~~~~~~

Let P be the edge that registers a frame pulse, either the first after a core
reset or an expected one in a running grid. After edge ``P + 4s + 6 + b`` the
transmit pins carry beat ``b`` of slot ``s``, so ``T_TX`` is 6 edges and the
header of slot 0 is on ``tx_*_side`` right after edge P+6. In local cycles,
beat ``b`` of slot ``s`` is on the pins in cycle ``(4s + 5 + b) mod 1024``. Both
planes carry the same beats.

While the grid runs, ``frame_pulse`` must be high at the pin in local cycle
1022 and in no other cycle. Until the first pulse after a core reset the
transmit pins are all zero. Slot 0 of the first frame is an idle cell with the
marker. A slot without a grant carries an idle cell from the top (occupied 0,
port 0, ``SLICE_ID``, active ingress page, zero payload, zero parity).

Receive timing
~~~~~~~~~~~~~~

Each plane must deliver one beat at every ``rx_clk`` edge in the format above,
1,024 beats per frame, at the ``core_clk`` frequency and at any phase to it.
The data and sideband are sampled at every rising edge of the plane's clock.
Beats carry no valid, so an unaligned plane is found again from its frame
marker. The arrival offset that the plane must meet is given in the Basilica-SAR
slice plan, Deskew window.

Line timing
~~~~~~~~~~~

A word is taken at every ``line_clk<n>`` edge at which ``line<n>_in_valid`` is
1. The port has no backpressure. A word that finds the ingress buffer full is
dropped and counted in ``IN_LOST`` (see Ingress overflow). Words offered while
the line side or the core is in reset are dropped and not counted.
``line<n>_out_valid`` marks each delivered word, one per ``line_clk<n>`` cycle
while the output buffer holds words. Words come out in the order they were
offered at the source port. The delay through the fabric is not fixed at the
line ports. A word that reaches the output buffer in core cycle ``c`` is dropped
and counted in ``OUT_LOST`` when the words written before it, less the words
read out as seen from the core side in cycle ``c``, come to 256. A word
delivered on ``line<n>_out_data`` after ``line_clk<n>`` edge ``l`` counts as
read out from the third ``core_clk`` edge after ``line_clk<n>`` edge ``l - 1``.

After ``rst_line<n>_n`` rises, the line side leaves reset at the second
``line_clk<n>`` edge, and a word offered at the third edge or later is taken.
The line side needs no answer from the core side first, because both sides
restart the ingress buffer from address 0 and the core side reads again only
after it has seen the line side start. The output buffer is emptied, and
``line<n>_out_valid`` is 0 until after the tenth ``line_clk<n>`` edge after
``rst_line<n>_n`` rises. The port's own delivery resumes with whole cells, from
the first cell whose word 0 is read from deskew in or after the cycle that
starts at the ``core_clk`` edge at which the core side sees the line side
start. That edge is the second or third ``core_clk`` edge after the third
``line_clk<n>`` edge.

After ``rst_core_n`` rises, the top's core logic leaves reset at the second
``core_clk`` edge and the partitions at the third, and the partition FIFOs
wait 11 edges more, to the 14th edge. In that time every line side sees the
core reset, clears its pointers and passes the cleared pointers back to the
core (Basilica-SAR slice plan, FIFO restart). A line side takes the words
offered from the second ``line_clk<n>`` edge after that 14th ``core_clk``
edge, or from the third when its synchronizer resolves late. Words offered before then, and words taken before the line side saw the
reset (up to its third edge after ``rst_core_n`` falls), are dropped and not
counted.

After any reset the delivered stream resumes with a contiguous run of offered
words, with nothing repeated or reordered.

Ingress overflow
~~~~~~~~~~~~~~~~

A partition holds up to 288 words of its client, 256 in the ingress buffer and
16 in each of its two cell registers. Whether a word fits is decided on the
line side, from its count of words written and a synchronized copy of the
count of words that the core side has taken, so ``IN_LOST`` follows from the
edges of both clocks by the rules below. Core cycle ``c`` starts at
``core_clk`` edge ``c``. A register that samples a signal of the other clock at
the same instant as that signal changes takes the old value.

* The core side takes a word into the cell register being filled in every core
  cycle in which the buffer holds a word, as seen from the core side, and that
  register is free. A word offered at ``line_clk`` edge ``e`` is counted in the
  Gray copy of the write count from ``line_clk`` edge ``e + 2`` on, and seen
  from the core side from the third ``core_clk`` edge after that edge. The two
  registers are filled in turn, 16 words each. A register is free again only
  once the last beat of its cell has left, so when ``cal_grant`` is high in
  cycle ``g`` while both registers and the buffer are full, the next 16 words
  are taken in cycles ``g + 5`` to ``g + 20``. Beat 3 of the cell is on
  ``cell_tx_data`` in cycle ``g + 5``.
* A word taken in core cycle ``c`` is counted in the Gray copy of the read
  count from edge ``c + 2`` on. The line side samples the copy at every
  ``line_clk`` edge.
* A word offered at ``line_clk`` edge ``e`` is dropped when the words written
  before it, less the words taken as sampled at line edge ``e - 2``, come to
  exactly 256, and is written otherwise. So a word taken in core cycle ``c``
  makes room for the word offered at the second ``line_clk`` edge after the
  first one that follows core edge ``c + 2``, and for no earlier word.
* Each word dropped while both sides run is counted once, unless the line
  side is reset soon after (next point). ``IN_LOST`` holds the new count after
  the fifth ``core_clk`` edge that follows ``line_clk`` edge ``e + 1``, and
  saturates at 0xFFFF.
* The core side counts drops only while its run flag is high, which keeps the
  line reset itself from being counted as a drop. A line reset clears the
  flag at the second ``core_clk`` edge after ``rst_line<n>_n`` falls, and a
  word dropped at ``line_clk`` edge ``e`` is therefore counted only if
  ``rst_line<n>_n`` is still high at the second ``core_clk`` edge that follows
  ``line_clk`` edge ``e + 1``. For example, with ``line_clk`` edge ``e + 1`` at
  0 ns, ``core_clk`` edges at 1.0, 8.14 and 15.28 ns and ``rst_line<n>_n``
  falling at 5 ns, the drop is not counted.

For example, a port whose buffer is full is granted a cell in cycle ``g``. Its
first refill word is taken in cycle ``g + 5`` and counted in the copy from edge
``g + 7``. If ``line_clk`` edge ``L`` is the first after that, the words offered
at ``L`` and ``L + 1`` are dropped and the word offered at ``L + 2`` is written.

Partition ports
---------------

The partition's ``core_clk``, ``line_clk`` and resets come from the top already
muxed and synchronized.

.. list-table:: ``sar_port`` ports
   :header-rows: 1
   :widths: 24 7 8 12 12 37

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - grid clock from ``u_core_mux_ports``
   * - ``line_clk``
     - in
     - 1
     -
     -
     - this port's line clock
   * - ``rst_core_n``
     - in
     - 1
     - ``core_clk``
     -
     - synchronized core reset, retimed once more beside the partition, so
       the partitions leave reset one core cycle after the top
   * - ``rst_line_n``
     - in
     - 1
     - ``line_clk``
     -
     - synchronized line reset
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - static
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - ``scan_clk``
     -
     - bit 0 the ``core_clk`` chain, bit 1 the ``line_clk`` chain
   * - ``port_id``
     - in
     - 2
     - static
     -
     - partition number, tied at the top
   * - ``line_in_data``, ``line_in_valid``
     - in
     - 32, 1
     - ``line_clk``
     -
     - as ``line<n>_in_*``
   * - ``line_out_data``, ``line_out_valid``
     - out
     - 32, 1
     - ``line_clk``
     - not defined, 0
     - as ``line<n>_out_*``
   * - ``cal_grant``
     - in
     - 1
     - ``core_clk``
     -
     - one cycle, send a cell in the coming slot
   * - ``cal_page``
     - in
     - 1
     - ``core_clk``
     -
     - page for the header, with ``cal_grant``
   * - ``cal_marker``
     - in
     - 1
     - ``core_clk``
     -
     - the granted slot is slot 0, with ``cal_grant``
   * - ``cal_slice``
     - in
     - 3
     - ``core_clk``
     -
     - ``SLICE_ID``, changes only by host write
   * - ``cell_tx_data``
     - out
     - 128
     - ``core_clk``
     - 0
     - transmitted beat, 0 when not sending
   * - ``cell_tx_side``
     - out
     - 16
     - ``core_clk``
     - 0
     - header or parity, 0 when not sending
   * - ``cell_rx_a_data``, ``cell_rx_b_data``
     - in
     - 128 each
     - ``core_clk``
     -
     - received beat of plane A or B, sent to all partitions
   * - ``cell_rx_a_beat``, ``cell_rx_b_beat``
     - in
     - 2 each
     - ``core_clk``
     -
     - beat number of that beat
   * - ``cell_rx_a_group``, ``cell_rx_b_group``
     - in
     - 4 each
     - ``core_clk``
     -
     - deskew position, ``slot[5:2]`` of the cell
   * - ``cell_rx_a_write``, ``cell_rx_b_write``
     - in
     - 1 each
     - ``core_clk``
     -
     - high for the four beats of a cell for this partition
   * - ``grid_read_start``
     - in
     - 1
     - ``core_clk``
     -
     - one cycle, the read-side frame boundary
   * - ``sel_plane``
     - in
     - 1
     - ``core_clk``
     -
     - 0 plane A, 1 plane B, taken with ``grid_read_start``
   * - ``reg_request``
     - in
     - 1
     - ``core_clk``
     -
     - one cycle, this partition is accessed
   * - ``reg_write``
     - in
     - 1
     - ``core_clk``
     -
     - the access is a write, with ``reg_request``
   * - ``reg_address``
     - in
     - 6
     - ``core_clk``
     -
     - word address (byte address bits 7:2), with ``reg_request``
   * - ``reg_write_data``
     - in
     - 32
     - ``core_clk``
     -
     - write data, with ``reg_request``
   * - ``reg_read_data``
     - out
     - 32
     - ``core_clk``
     - 0
     - read data in the ``reg_ack`` cycle, 0 otherwise
   * - ``reg_ack``
     - out
     - 1
     - ``core_clk``
     - 0
     - high exactly 2 cycles after ``reg_request``
   * - ``port_event``
     - out
     - 1
     - ``core_clk``
     - 0
     - level, an overflow bit of ``PORT_STATUS`` is set

Partition timing
~~~~~~~~~~~~~~~~

All cycles below are at the partition pins.

* Grant. ``cal_grant`` is high in cycle ``g``. ``cell_tx_side`` holds the header
  in cycle ``g+2`` and ``cell_tx_data`` beat 0 with it. Beats 1 to 3 follow in
  ``g+3`` to ``g+5``. A cell counts as whole at a grant in cycle ``g`` when
  its 16th word was taken in cycle ``g-3`` or earlier. If the partition holds
  no whole cell when the grant arrives, it sends an idle cell (occupied 0,
  its ``port_id``, ``cal_page``, ``cal_marker``, ``cal_slice``, zero payload
  and zero parity). Outside its four cycles both buses are 0, so the top can
  OR the four partitions.
* Receive. When ``cell_rx_x_write`` is high with beat 0 in cycle ``r``, beats 1
  to 3 follow in ``r+1`` to ``r+3`` with the same group. Word ``k`` of the cell
  is written to the plane's deskew SRAM at ``{group, k}`` in cycle ``r+2+k``.
  Beat 0 is at the partition pin two cycles after it left the plane's FIFO,
  which gives ``Lw`` = 4. A cell whose ``cell_rx_x_write`` falls before beat 3
  is never delivered from that plane.
* Read. While the grid runs, the top drives ``grid_read_start`` high in local
  cycle ``(D - 2) mod 1024``, with ``sel_plane``, where ``D`` is the read
  offset in use (Basilica-SAR slice plan, Deskew window). The partition
  presents word ``k`` of group ``g`` to both deskew SRAMs in local cycle
  ``D + 16g + k`` and uses that ``sel_plane`` for all 64 groups of the read
  frame. The reader starts at the first ``grid_read_start`` after a core reset.
* Register bus. ``reg_write``, ``reg_address`` and ``reg_write_data`` are valid
  with ``reg_request``. A write takes effect by the ``reg_ack`` cycle, and a read
  returns its data there.

Registers
---------

The host sees one 16-bit byte address space of 32-bit registers. Reserved bits
read 0 and ignore writes. Every register is reset by ``rst_core_n``.
``rst_axi_n`` resets no register.

.. list-table:: Top registers
   :header-rows: 1
   :widths: 9 17 8 11 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A520100
     - design identifier
   * - 0x004
     - ``SLICE_ID``
     - RW
     - 0
     - [2:0] this slice's number, sent in every header
   * - 0x008
     - ``CAL_CONTROL``
     - RW
     - 0
     - [0] requested ingress page
   * - 0x00C
     - ``CAL_STATUS``
     - RO
     - 0
     - [0] active ingress page, [1] swap pending, [4] to [7] valid bits of
       ingress 0, ingress 1, egress 0, egress 1, [8] to [11] in-use bits in the
       same order
   * - 0x010
     - ``READ_OFFSET``
     - RW
     - 144
     - [9:0] read offset ``D``. The grid takes up a new value, and deskew
       writes stop and resume, as given in the Basilica-SAR slice plan, Deskew
       window.
   * - 0x014
     - ``MON_CONTROL``
     - RW
     - 0
     - [0] force enable, [1] forced plane (0 A, 1 B), [8] clear fail of A,
       [9] clear fail of B (write 1 to clear, read 0)
   * - 0x018
     - ``MON_STATUS``
     - RO
     - 0
     - [0] selected plane, [1] A failed, [2] B failed, [3] A aligned,
       [4] B aligned (aligned means in ALIGNED and inside the deskew window
       for the value in ``READ_OFFSET``, not for the grid's offset in use)
   * - 0x01C
     - ``LOSS_FRAMES``
     - RW
     - 4
     - [7:0] alignment-loss time in frames
   * - 0x020
     - ``ERR_WINDOW``
     - RW
     - 8
     - [3:0] error window in frames, 0 acts as 1 and values above 8 as 8
   * - 0x024
     - ``ERR_LIMIT``
     - RW
     - 16
     - [7:0] error sum that fails a plane, 0 disables
   * - 0x028
     - ``PLANE_A_STATUS``
     - RO
     - 0
     - [9:0] arrival offset ``delta``, [16] in deskew window for the value
       in ``READ_OFFSET``, [17] aligner in ALIGNED. Bits [9:0] and [16] mean
       nothing until the plane has aligned with the grid running.
   * - 0x02C
     - ``PLANE_B_STATUS``
     - RO
     - 0
     - as ``PLANE_A_STATUS``
   * - 0x030
     - ``PLANE_A_ERRORS``
     - RO, write clears
     - 0
     - [15:0] header errors, [31:16] parity errors, both saturating. Any write
       clears both.
   * - 0x034
     - ``PLANE_B_ERRORS``
     - RO, write clears
     - 0
     - as ``PLANE_A_ERRORS``
   * - 0x038
     - ``EVENT_STATUS``
     - W1C
     - 0
     - [0] misplaced pulse, [1] missing pulse, [2] ingress spacing error,
       [3] egress spacing error, [4] plane A failed, [5] plane B failed,
       [6] plane switched, [7] calendar write refused, [8] port event (RO, OR
       of the partitions' ``port_event``)
   * - 0x03C
     - ``EVENT_ENABLE``
     - RW
     - 0
     - [8:0] interrupt enables, bit for bit
   * - 0x040
     - ``GRID_STATUS``
     - RO
     - 0
     - [0] grid running, [15:8] misplaced pulses, [23:16] missing pulses, both
       saturating
   * - 0x044
     - ``FIFO_DEPTH``
     - RO
     - 4
     - [3:0] elastic FIFO depth, the parameter's value

``ERR_WINDOW`` reads back the value written. ``EVENT_STATUS[7]`` is set only by a
calendar write refused because its page is in use.

.. list-table:: Calendar pages
   :header-rows: 1
   :widths: 20 20 60

   * - Address
     - Page
     - Entry
   * - 0x1000 + 4n
     - ingress 0
     - slot n, format in the Basilica-SAR slice plan, Calendars
   * - 0x1400 + 4n
     - ingress 1
     - slot n
   * - 0x1800 + 4n
     - egress 0
     - slot n
   * - 0x1C00 + 4n
     - egress 1
     - slot n

The calendar SRAMs have no reset. A page reads back what was last written to
it. The rules for valid bits, pages in use and swaps, including the largest
gap a port may see across a swap, are in the Basilica-SAR slice plan,
Calendars. Partition n's registers are at ``0x2000 + 0x100*n`` plus the offset below,
and ``reg_address`` is the offset divided by 4.

.. list-table:: Partition registers
   :header-rows: 1
   :widths: 9 17 8 11 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``PORT_STATUS``
     - RO
     - 0
     - [0] ingress overflow seen, [1] output overflow seen, [2] plane in use
       for the current read frame, [8] line reset active (synchronized)
   * - 0x04
     - ``PORT_CLEAR``
     - WO
     - 0
     - [0] clear ingress overflow, [1] clear output overflow, reads 0
   * - 0x08
     - ``IN_LOST``
     - RO
     - 0
     - [15:0] ingress words dropped, saturating
   * - 0x0C
     - ``OUT_LOST``
     - RO
     - 0
     - [15:0] output words dropped, saturating
   * - 0x10
     - ``CELLS_SENT``
     - RO
     - 0
     - [31:0] occupied cells sent, wrapping
   * - 0x14
     - ``CELLS_RECEIVED``
     - RO
     - 0
     - [31:0] cells written to the output buffer, wrapping
   * - 0x18
     - ``IN_LEVEL``
     - RO
     - 0
     - [8:0] words held in the ingress SRAM

Writes to read-only registers are answered OKAY and change nothing. Every
address not listed in these three tables, including offsets 0x1C to 0xFC of a
partition window, is unmapped.

AXI transactions
----------------

The slave serves one transaction at a time, and its access latency is not
fixed.

* A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both
  high. ``s_axi_awready`` and ``s_axi_wready`` are then high together for one
  cycle. The response follows on the B channel and is held until
  ``s_axi_bready``. No other transaction is accepted before that handshake.
* A read is accepted with ``s_axi_arready``, and data and response are held on
  the R channel until ``s_axi_rready``. No other transaction is accepted before
  that handshake.
* Only full-word writes are supported. A write with ``s_axi_wstrb`` other than
  0xF to a mapped address is answered SLVERR and ignored.
* A calendar access waits for the next phase-3 cycle of the grid (Basilica-SAR
  slice plan, Calendars). A partition register access takes the two cycles of
  the register bus.
* The ready outputs change only just after rising ``axi_clk`` edges. They are
  low while ``rst_axi_n`` is asserted, and at every ``axi_clk`` edge from the
  fourth after ``rst_core_n`` falls until the core has left reset and the
  ``axi_clk`` side has seen it through its synchronizer.
* A transaction in flight when ``rst_axi_n`` asserts is abandoned. A write that
  had already reached the core takes effect as it was sent, and no other
  register changes.
* A transaction in flight when the core reset asserts, or accepted at one of
  the first three ``axi_clk`` edges after ``rst_core_n`` falls, is still
  answered, exactly once. Its response code and read data are not checked, and
  every register holds its reset value once the core leaves reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Host access and grid lookups on a calendar SRAM
     - The host waits for phase 3. Lookups are never delayed.
   * - Host write to a page in use
     - SLVERR, with no change to entry, valid bit or fill index.
       ``EVENT_STATUS[7]`` is set.
   * - Host write to a page and a cell of that page checked in the same cycle
     - The page's in-use state at the start of that cycle decides. An accepted
       write makes the page invalid, and later cells of that page are dropped
       without being counted.
   * - Host write to the requested ingress page in the cycle before the
       boundary that would swap to it
     - Order free. Either the swap waits, or it happens and the slice sends
       idle cells until the page is valid again.
   * - Swap request while another is pending
     - ``CAL_CONTROL`` holds the newest value. Writing the active page cancels
       the pending swap, and writing the same value again has no effect.
   * - Swap request toward an invalid page
     - The swap waits until the page is valid.
   * - Fail clear and a new fail of the same plane at one boundary
     - The plane stays failed (the fail wins). Its error history and loss
       counter are still emptied.
   * - Write to ``READ_OFFSET`` while the grid runs
     - Neither plane writes a cell whose header leaves its FIFO after the cycle
       in which the register changes. The grid takes up the new value at local
       cycle 0 of the second frame after the change, and writes resume at the
       first read on the new value. A write back to the grid's offset in use
       before the grid takes up the change cancels it, and writes resume in
       the cycle after. A value written later, the old one included, is a new
       change (Basilica-SAR slice plan, Deskew window).
   * - Write to ``MON_CONTROL`` and a read-side frame boundary
     - A new force setting applies from the first read-side boundary after it
       reaches the core.
   * - AXI write and read arriving in the same cycle
     - The write is served first.
   * - Write with partial strobes
     - SLVERR, nothing written and no event bit set, also on a calendar page
       in use.
   * - Access to an unmapped address
     - DECERR, whatever the strobes. A read returns 0.
   * - W1C write to ``EVENT_STATUS`` or ``PORT_CLEAR`` and a new event of the
       same bit in the same cycle
     - The bit stays set.
   * - Write to ``PLANE_x_ERRORS`` and an error counted in the same cycle
     - Order free. The counter after the clear holds 0 or 1.
