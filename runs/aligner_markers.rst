Aligner false markers
=====================

In HUNT the aligner took any beat whose sideband was a header with a correct
check code and the marker set. A data beat carries its byte parity in the
sideband, and about one in 512 random payloads gives a parity that passes as a
marker header. Each false candidate cost a frame in SYNC, so realignment took
a random and sometimes long time, and one testbench run waited over five frames.

The aligner now also requires that the sideband differs from the byte parity
of the beat's own data, which no data beat can satisfy. The parity logic was
moved one stage earlier so that one copy serves both uses. A directed run of
``plane_rx`` alone (outside the repository: 1,000 core resets at random points,
random payload in 75% of slots, one parity fault every 61 cells) measured the
frames from the first beat out of the FIFO to ALIGNED.

.. list-table::
   :header-rows: 1

   * - Commit
     - Mean (frames)
     - Worst
     - Aligned within 2 frames
   * - 1e7cb12
     - 2.26
     - 10
     - 590 of 1,000
   * - af75a99
     - 1.52
     - 3
     - 990 of 1,000

ALIGNED keeps the plain marker test, because it only looks at header
positions, and a true marker that happens to equal its beat's parity (about
one in 65,536) would otherwise read as a missing marker.
