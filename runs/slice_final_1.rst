Top to GDS and its first full sign-off
======================================

The top was taken from the partitions' routed views (port-final-3's layout,
whose pins and outline the later repair rounds kept) through placement, the
clock trees, global routing and detailed routing to GDS, and ``signoff run
signoff/sar_slice.toml`` was run on it in full, with the signed-off partition
of port-final-5 as its block (run slice-final-1, flow of 2b6327b). Global routing had no overflow, with 40.8% of
Metal2 and 33.6% of Metal4 in use and Metal5 almost idle (3.2%)::

    Layer         Resource        Demand        Usage (%)
    Metal2          382471        156080           40.81%
    Metal3          481641        122640           25.46%
    Metal4          525583        176610           33.60%
    Metal5          612189         19644            3.21%

Timing after the clock trees and after global routing, on estimated wires::

    cts, slow: setup worst 0.065 ns; hold worst 0.068 ns
    cts, fast: hold worst 0.050 ns
    global route, slow: setup worst 0.021 ns; hold worst 0.054 ns
    global route, fast: hold worst 0.048 ns

Detailed routing
----------------

Detailed routing on eight threads ended clean after 19 iterations and 79
minutes. Most of the time went to one tile at the end:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 24,797
     - 5:09
   * - 3
     - 2,101
     - 4:42
   * - 9
     - 621
     - 9:07
   * - 12
     - 65
     - 2:39
   * - 13 (guides tiles)
     - 63
     - 22:44
   * - 14 to 18
     - 3 to 1
     - under 2 minutes each
   * - 19 (stubborn tiles)
     - 0
     - 0:57

Every marker after iteration 10 lay in one box of about 150 x 50 um at
x 1,050 to 1,200 um, y 1,950 to 2,000 um, where the spine meets the receive
pins of ``u_port0``. The partition's 270 ``cell_rx`` pins stand 0.84 um apart
on Metal3 over 226 um of its east edge, because the partition's pin constraint
keeps the group contiguous. At the top each of them also has its antenna cell
(404 ``partition_diode`` cells in that box), and the spine's register stage
for the receive beats is placed right against them. The router then has
every Metal3 track and most Metal2 access points in use there.

The fix is in the partition floorplan: spread the receive pins over the whole
south band of the east edge (about 500 um, so about 1.9 um apart), which
needs the partition and then the top to be run again from the floorplan. It
was not made in this run.

Antennas
--------

After routing, 219 nets broke an antenna rule. The first round of repair
added diodes and rerouted the whole top, which again spent its time in the
same tile (25 markers after 45 minutes in one thread). That round was stopped,
and the layout was finished with no antenna round
(``SLICE_ANTENNA_ROUNDS=0``, fill and GDS only), so sign-off sees the 219
nets.

Sign-off
--------

::

    PASS  bench        19 of 19 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  antenna      0 of 1 items passed   219 nets
    OPEN  drc          3 of 4 items passed   4 markers of NW.b1
    OPEN  slack        37 of 42 items passed setup -2.452 ns, hold -0.108 ns
    OPEN  clocks       17 of 19 items passed port skew in shift 1.941 ns
    OPEN  electrical   13 of 19 items passed 9 pins over capacitance
    OPEN  gatesim      0 of 16 items passed
    OPEN  mutants      1 of 2 items passed   24 of 30 caught

The checks of placement, macros, grid, routing, power, IR drop, LVS,
equivalence, RTL, crossings, corners and parasitics passed their items and
failed only on the pending rows that had stood for them before the top was
routed, and those rows are gone. Constraints, exceptions and SDC passed. The structure check failed on
ten AXI inputs that the interface ignores (address bits 1 and 0, AxPROT),
which are now listed under ``[[allow]]``. Figures of the run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - slice-final-1
   * - Setup, slow, func
     - 0 or better
     - -2.452 ns (117 endpoints)
   * - Hold, func, slow / typical / fast
     - 0 or better
     - -0.108 / -0.078 / -0.087 ns
   * - Hold, shift, worst
     - 0 or better
     - +0.024 ns (fast)
   * - Static IR drop
     - 1%
     - 0.37% (4.4 mV)
   * - DRC markers, router markers
     - 0, 0
     - 4, 0
   * - Utilization of the core
     - none
     - 80.5% with the partitions and SRAMs
   * - Power on the workload, typical
     - none
     - 216.1 mW, each partition at its own 37.8 mW
   * - core_clk to the top's registers, slow
     - 4.95 to 5.10 ns
     - 4.835 ns mean (clock report)
   * - scan_clk to the top's registers, slow
     - at most 2.7 ns
     - 2.822 ns mean, 0.97 to 3.41 ns
   * - Hold buffers, top
     - at most 10% of cell area
     - 4.93%

The worst setup path runs from ``u_host_if/u_top_registers/err_window[3]`` to
``u_plane_monitor/u_health_b/pair_sum[18]`` and carries six hold-delay cells
(about 3.3 ns) that the shift-mode hold repair put in. In ``shift``,
``scan_clk`` reaches the south region about 2 ns before the middle one,
because the trunk taps the south muxes at its foot, so every functional path
between regions became a hold path to repair. The cure is to balance
``scan_clk`` over the top's test muxes (row 8 of the design review), after
which those cells are not needed. The hold misses are scan inputs (SCD) of
``u_host_if`` registers, fed from the calendar in the south band, and the
capacitance misses are long nets of the calendar grants and plane checks
that the estimate read short. The top has no repair on extracted wires yet,
which took the partition from -0.554 ns to +0.050 ns.

The NW.b1 markers lie on the top edges of the four calendar SRAMs
(y = 127.35 um), where the 2 um row halo lets cells' NWells come within 1.8 um
of the SRAMs' own. A wider halo above the SRAMs removes them.

Gate-level simulation failed in all 16 runs at 4 ns on an assertion of
``deskew_writer`` in ``u_port1``. The partition's reset comes from the top's
retiming register, which starts at a random value with no falling edge, so the
assertion sampled the partition's random state at the first clock edge. The
partition's assertions now wait for ``rst_core_n`` (design review row 23), and
a later run of the ``gatesim`` check alone passed all 16 runs. Scan shift on
both routed netlists (``make scan-shift-final``) passed all 12 chains of the
top and both of the partition.

Not done in this run: antenna repair after routing, repair on extracted
wires, and a second full run after the fixes above.
