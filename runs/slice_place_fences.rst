Top placement with unit fences
==============================

The first placement of ``sar_slice`` stopped in legalization::

    [ERROR DPL-0036] Detailed placement failed

The spine's units are fenced into five bands by instance name (plane
interfaces north, a register stage beside each partition row, monitor and grid
in the middle, calendar, host and clocking south). The placer kept every cell
that belonged to no band out of all of them, and repair then dropped its new
buffers wherever the nets ran, which was often on top of a partition or a
calendar SRAM. Neither kind of cell had a legal site to go to.

``flow/sar_slice/place.tcl`` now assigns port buffers, tie cells and glue logic
to the band they connect to, moves buffers off the macros, and assigns every
remaining free cell to the band it sits in before legalization. Timing-driven
global placement is off at the top, because its buffers belong to no band.
The next run legalized 310 cells with a largest move of 241 um::

    fences: 340 cells moved off macros
    fences: 3155 free cells joined a fence by location
    worst slack max -0.14
    tns max -0.14

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
   * - slice-place-0
     - legalization failed
     - n/a
     - n/a
   * - slice-place-1
     - detailed placement
     - -0.14
     - -0.14

The one failing endpoint is the core reset from the synchronizer in the south
band to ``u_port0/rst_core_n``, which arrives at 4.19 ns against 4.04 ns
because the partition's reset tree takes 2.88 ns behind its pin. Repair could
not fix a 2.3 mm wire, so the top retimes the reset in a register beside each
partition, and the partitions leave reset one cycle after the top. That run
has not been made yet. Clock trees, routing and sign-off were not run.
