Flat timing of both routed levels
=================================

``scripts/flat_timing.sh`` timed the top of slice-final-1 with the four
partitions of port-final-5 as their own netlists, each level extracted as
sign-off extracts it, in both modes at the slow and fast corners (run
flat-timing-1, scripts of ef86bbf). It ends with status 1, since several
targets are missed. In ``func`` it reads the top's worst paths exactly as
sign-off does::

    FAIL setup func slow: WNS -2.452 ns, TNS -63.057 ns, 123 violating endpoints
    FAIL hold func slow: WNS -0.108 ns, TNS -1.416 ns, 24 violating endpoints
    PASS func slow core_clk insertion delay 4.952 ns mean, target 4.95 to 5.10
    FAIL func slow core_clk skew through the hierarchy 0.946 ns, limit 0.8
    boundary setup func slow: worst -1.174 ns
    boundary hold func slow: worst 0.654 ns
    boundary hold func fast: worst 0.059 ns

.. list-table::
   :header-rows: 1

   * - core_clk at slow
     - Sinks
     - Mean (ns)
     - Spread (ns)
   * - top's registers and SRAMs
     - 2,851
     - 4.835
     - 4.228 to 4.935
   * - each partition
     - 3,072
     - 4.962 to 5.005
     - 0.529 inside
   * - all
     - 15,139
     - 4.952
     - 0.946
   * - partition reset stages (apart)
     - 4
     - 2.187
     - 0.005

Through the hierarchy, core_clk meets its 5.1 ns target on average, and the
skew of 0.946 ns comes from the top's own south region, whose earliest sinks
are 0.7 ns ahead of the partitions' mean. The worst boundary setup paths run
from the host's ``slice_id`` register to each partition's ``cell_builder``
(-1.174 ns), which the top's sign-off sees only through the partition's
view. Hold across the boundary is met in both modes at both corners.

In ``shift`` every path is timed against one ``scan_clk``, while each
partition receives it at both its ``core_clk`` and ``line_clk`` pins, whose
trees differ by about 2 ns. The flat run therefore counts 338 hold misses
(-0.714 ns worst at slow) on output ports and on paths between a partition's
two trees, and 2.2 ns of ``scan_clk`` skew inside a partition. The partition's
own sign-off times the two as separate scan clocks, and the top's as one at
the partition pins, so neither sees these paths. Whether any of them is a
chain link that can lose a bit in shift was not sorted out in this run. The
scan shift simulation of both routed netlists, which runs without delays,
passed every chain.
