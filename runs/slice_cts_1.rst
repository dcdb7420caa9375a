Top clock trees
===============

The top's clock trees were built by ``flow/sar_slice/cts.tcl`` on the placed
top with the partitions' placed views, then hold was repaired at both corners
in both modes (run slice-cts-1, flow scripts of 1471e44). The ``core_clk``
balance delay sits ahead of the four test muxes, so ``scan_clk`` enters after
it. The tree report, from the flow's own log::

    tree core_clk_ports   core_clk  slow     4 partition pins 2.814 2.855 2.896 ns
    tree core_clk_north   core_clk  slow  1983 sinks: 5.174 5.309 5.544 ns, skew 0.371 ns
    tree core_clk_middle  core_clk  slow   704 sinks: 5.188 5.376 5.732 ns, skew 0.544 ns
    tree core_clk_south   core_clk  slow   160 sinks: 5.245 5.259 5.274 ns, skew 0.029 ns
    tree axi_clk_tree     axi_clk   slow    91 sinks: 2.710 2.729 2.751 ns, skew 0.041 ns
    tree rx_clk_a_tree    rx_clk_a  slow   728 sinks: 2.098 2.222 2.316 ns, skew 0.218 ns
    slow: setup worst 0.035 ns, total 0.000 ns; hold worst 0.059 ns, total 0.000 ns
    fast: setup worst 2.937 ns, total 0.000 ns; hold worst 0.051 ns, total 0.000 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - slice-cts-1 (slow corner)
   * - core_clk to the top's registers
     - 5.1 ns
     - 5.26 to 5.38 ns mean by region
   * - core_clk to the partition pins, plus 2.60 ns inside (port-final-1)
     - 5.1 ns
     - 2.855 + 2.602 = 5.46 ns
   * - axi_clk insertion
     - at most 2.7 ns
     - 2.729 ns mean, 2.751 ns latest
   * - rx_clk_a, rx_clk_b insertion
     - at most 2.7 ns
     - 2.222 and 2.069 ns mean
   * - core_clk skew within a top region
     - 0.8 ns through the hierarchy
     - 0.544 ns worst (middle)

The top's ``core_clk`` runs about 0.2 ns long to its own registers and 0.36 ns
long through the partitions, and ``axi_clk`` is 0.03 to 0.05 ns over its
ceiling. These figures rest on estimated wires and the partitions' placed
views, so they are estimates until the routed top is extracted. The next run
shortens the balance delay by the measured excess and rebuilds the tree from
the partitions' routed views. The hold-buffer share, the insertion delay in
``shift`` and the figures through the hierarchy were not reported for this run.
