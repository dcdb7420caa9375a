Partition to GDS and its first full sign-off
============================================

The partition was taken from placement through the clock tree, global and
detailed routing, antenna repair and fill to GDS, and ``signoff run
signoff/sar_port.toml`` was run on the result in full (run port-final-1). The
layout carries the partition RTL of commit 1aa65d9; the RTL has changed since
(the complete-flag write of fda9eb0), so the layout is older than the RTL.

Most of the layout checks passed their own items. The router and the kit's
KLayout deck found nothing, LVS matched every pin, and the static drop was
small::

    drc_violations 0
    router_violations 0
    ir_drop_pct 0.0924
    clock_latency_ns 2.632   clock_skew_ns 0.366   clock_slew_ps 75.2
    power_mw 36.81

Timing did not close::

    fail setup/func/slow_1p08V_125C: -0.67879 ns, cell_rx_a_data[92] to
         u_deskew_a.rx_data[92]; 60 of 6742 endpoints miss
    fail recovery/func/slow_1p08V_125C: -0.12106 ns, rst_core_n to
         u_port_regs.cells_received[6]/RESET_B; 18 of 668 endpoints miss
    fail hold/func/slow_1p08V_125C: -0.14104 ns, u_deskew_b.write_data[14]
         to the deskew SRAM's A_DIN[14]
    fail hold/shift/fast_1p32V_m40C: -0.63917 ns, line_in_data[7] to
         u_ingress.in_data[7]; 51 endpoints miss

The setup misses are the receive buses from the spine edge to the deskew
staging registers. Their inputs carry the hold delay that the -0.7 ns input
minimum asks for, and the staging registers sit in the deskew logic band
several hundred um from the pins, so wire and delay cells add up past the
4.4 ns left inside. The fix is a register stage at the pins for the
``cell_rx`` buses, ahead of the hold delay, or a shorter route by moving the
pins toward the deskew band. The shift-mode hold misses are line inputs, which
the flow's hold repair saw only in the functional mode. The SRAM input holds
at the slow corner are the ones the plan warns about (up to 1.38 ns at 0.6 ns
of clock slew). One SRAM output pin (``u_output`` B_DOUT[12]) drives
65.4 fF against its 64 fF limit.

The run also failed where the configuration was behind: the calendar SRAM was
missing from the partition design's macro list (fixed in 52be212), every
pending row for a check that now passes had to go, and the bench's errors run
failed on a test being rewritten at the time. Gate-level runs failed on an RTL
assertion that saw random state at the first clock edge, because the bench's
resets had no falling edge (fixed in 2bb7e24; the partition's gate runs then
passed from every start).

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - port-final-1
   * - Setup, slow, func
     - 0 or better
     - -0.679 ns
   * - Hold, worst (shift, fast)
     - 0 or better
     - -0.639 ns
   * - core_clk insertion delay in the partition
     - 2.7 ns
     - 2.632 ns
   * - core_clk skew
     - 0.6 ns
     - 0.366 ns
   * - Static IR drop
     - 2%
     - 0.092%
   * - DRC, router markers
     - 0
     - 0, 0
   * - Utilization (cells, taps, macros)
     - 52% at floorplan
     - 59.3% routed
   * - Power on the workload
     - none
     - 36.8 mW (typical corner)

Not run after this: the routed partition's hold-buffer share, an ECO round
on the routed database, and a second full sign-off on the current RTL.
