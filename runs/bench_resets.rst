Resets in traffic
=================

The first complete testbench run (bench-1, commit 7218be0) passed seven of its
eight runs with ``FIGURE port_mbps 2559.8``. ``+test=resets`` failed twice in
the partition.

* After each ``rst_line<n>_n`` pulse the port took client words again 31 words
  late (port 0 resumed at word 2040, expected 2009, at 137.67 us). The
  partition held both FIFO sides for 32 cycles after either reset, which was
  longer than the interface allows.
* After ``rst_rx_a_n`` pulsed for 10 cycles with plane A selected, port 0
  delivered port 3's words 10704 to 10719 a second time (245.26 us). The cell
  of slot 93 was arriving when the reset hit, its occupied flag was already set
  at the word-0 write, and the reader later copied the position with words
  left from an older cell.

Clearing the flag when the receive strobe stops early cannot work at the
window's early edge, where word 0 is read one cycle after it is written. The
deskew writer now sets a complete flag when beat 3 arrives, and the reader
reads it with word 2 of the group, before word 0 reaches the output buffer. A
commit at the end of the group was considered and rejected, because the output
buffer already holds 247 words when word 0 of a cell arrives in the ODU1
36-slot case, and holding cells back 17 cycles more would overflow it.

The line side now takes words from its third edge after a line reset, and the
core side's hold after a core reset is 11 edges, derived in the plan's FIFO
restart section. The partition's own unit runs (25 cases, outside the
repository) pass with cells cut after beats 0, 1 and 2 at window positions 13
and 255, and fail on the old RTL.

.. list-table::
   :header-rows: 1

   * - Commit
     - ``+test=resets``
     - Other runs
   * - 7218be0
     - fail: line reset resume 31 words late, one cell repeated
     - pass
   * - 1e7cb12
     - fail: core reset alone, words 12530 to 12532 called early by the bench
     - pass

The remaining failure sits where the bench's core-reset expectation predates
the 11-edge rule. It stays a listed miss until the bench is brought to the
interface document.
