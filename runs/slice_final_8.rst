Host interface fix and boundary rules by ECO, runs slice-final-7 and -8
=======================================================================

The host interface fix of design review row 50 (6804831) changed the RTL
after slice-final-6 was built, so no top layout held it and sign-off failed
gate-level simulation and the RTL comparison. The full top flow was started
again from the fixed RTL (run slice-h, below), but detailed routing and its
antenna rounds alone took three hours, and the chain stopped in the repair
stage after it. slice-final-8 is therefore slice-final-6's final database
with two scripted ECO stages, run on this commit's flow:

- ``flow/sar_slice/rtl_eco.tcl`` puts the functional loads of the two ready
  registers behind an AND gate with ``core_active`` and leaves their scan
  loads on the register, which is the fix at gate level. Every read of those
  registers in the RTL was an output, a capture enable or ``accept_allowed``,
  which ``core_active`` gates too. A scan input that sat behind a buffer
  shared with functional loads comes back to the register through a delay
  cell of its own. Three cells were added, with no marker and no antenna
  violation.
- ``flow/sar_slice/boundary_eco.tcl`` applies the closing stage's boundary
  rules of design review row 52 on the extracted wires, with the flow's
  margins for the partitions' views: 6 buffers sized up for the transition
  at partition inputs, 17 hold delay cells taken out while hold kept its
  0.3 ns allowance at both corners, and one antenna round.

The first ECO alone failed sign-off's setup by 2.85 ns (run signoff_6e):
the ready outputs and 29 capture enables now start at ``core_active``, a
``core_clk`` register 2.8 ns later in the tree than the ``axi_clk`` ready
registers, and they still ran through the hold delay cells that the ready
registers' paths had gathered (eight on ``s_axi_arready``). Those cells were
surplus: sign-off of slice-final-6 read 1.93 ns of output hold slack on the
ready ports at the fast corner in ``shift`` and 1.95 ns in ``func``. The
second ECO took them out. Its first try cut the ``s_axi_arready`` port off
its driver, because taking out the buffer that drove a port destroyed the
port's net (sign-off's equiv failed on the missing port). The proc now keeps
a port's net and moves the driver onto it.

slice-final-7 was the same two stages before that last rule. Sign-off
passed it as it passed slice-final-8, but the project's scan shift failed
chain 9 (the ``axi_clk`` chain, 778 of 3,090 bits wrong): the write ready
register's next scan input, ``request_address[15]``, hung behind a fanout
buffer that the stage had moved behind the AND gate, so ``core_active``, which
shifts with the chain, gated the chain. Sign-off compares the netlist with
``scan_en`` at 0 and does not trace chains. slice-final-8 adds the rule
above, and its scan shift passes every chain.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - slice-final-6
     - slice-final-8
   * - RTL held
     - before the fix (85a2a1a)
     - with the fix (6804831)
   * - setup at slow, func (sign-off)
     - +0.055 ns
     - +0.057 ns
   * - hold, worst corner and mode (sign-off)
     - +0.057 ns (shift, fast)
     - +0.057 ns (shift, fast)
   * - setup through the hierarchy at slow (flat timing)
     - -0.179 ns, 6 endpoints
     - +0.057 ns; +0.073 ns across the boundary
   * - hold through the hierarchy, worst (flat timing)
     - +0.067 ns
     - +0.067 ns
   * - top's own core_clk mean and skew at slow (clock report)
     - 5.025 ns, 0.535 ns
     - 5.024 ns, 0.533 ns
   * - scan_clk at the top's latest sink, skew through the hierarchy
     - 2.679 ns, 0.753 ns
     - 2.682 ns, 0.753 ns
   * - hold buffers
     - 5.73%
     - 5.68%
   * - scan shift, chains passing (top, partition)
     - 12, 2
     - 12, 2
   * - cell area, power at the workload, IR drop
     - 559,198 um2, 214.7 mW, 0.376%
     - 559,060 um2, 214.7 mW, 0.376%

Sign-off of slice-final-8 (``signoff run signoff/sar_slice.toml -j 4``,
build/sar_slice/signoff_8, about 28 minutes, on c010221's constraints and
sources) ends SIGNOFF OPEN: 29 checks pass, among them setup and hold in both
modes, the electrical limits, antennas, every DRC deck, LVS, equiv against
the RTL resynthesized at 6d33cbd, gatesim, rtl, levels, IR drop, power, the
bench (22 of 22) and coverage (99.5% lines, 99.3% branches). Open: the
mutants (25 of 30, the same five survivors as before, argued in
``signoff/pending``) and the record. The top's clock report passes every
line in both modes, flat timing on port-final-13 and slice-final-8
(build/flat_8) passes all 91 lines in both modes at slow and fast, which
closes the boundary miss of slice-final-6, and ``make scan-shift-final``
passes every chain of both levels.

slice-final-7's sign-off (build/sar_slice/signoff_7) read the same figures,
with gatesim and rtl failing only on their stale pending rows (both passed
alone in signoff_7_recheck); its flat timing (build/flat_7) passed too, and
its scan shift failed chain 9 as described above.

Run slice-h: the top from the fixed RTL by make
-----------------------------------------------

``make`` of the top into an empty build folder, on ec6e7a3 and then bea0f9c
(its first clock tree read -4.78 ns on the ready outputs before their
multicycle path was written), reached detailed routing with +0.059 ns of
setup at global route and no overflow. Detailed routing ended clean, and its
three antenna rounds took until 02:24, the first of them single-threaded for
most of an hour at 50 to 90 markers. The repair stage on extracted wires then
stopped: ``rehang_slow_clock_pins`` found a clock pin
(``u_plane_tx/idle_header[5]``) with 0.198 ns of slew and no leaf within
100 um. The routed database read -7.6 ns of setup before repair, as
slice-final-6's chain did (-7.2 ns) at that point. With the stage's new
rule for such a pin (0ccd7bb, a sibling leaf buffer beside it) the repair
stage was run again by hand on the routed database: it gave the pin
``clock_pin_leaf_0``, buffered 37 SRAM outputs, repaired to +0.051 ns of
setup on its own estimate, and routed the 1,275 changed nets clean in 6
minutes. The chain has not been taken further, so the flow from RTL to a
closed top is not shown on this commit.

The partition rebuilt
---------------------

``make`` of the partition into an empty build folder (build/port_h, about 30
minutes) gave port-final-13 again exactly: the same synthesized netlist,
every stage database and DEF byte for byte, a GDS that ``strmcmp`` finds
identical, and the same Liberty views of both modes at the three corners
and the same LEF (``make abstract-port``).

Not done
--------

No ``make signoff`` from a clean checkout was run, and the ECO
stages are not part of ``make slice``: they were run by hand on
slice-final-6's database with the commands below, and ``make`` on this
commit builds a different top (run slice-h).

::

    RTL_ECO_INPUT=6_final_s6.odb SLICE_BUILD=... openroad -exit flow/sar_slice/rtl_eco.tcl
    EXTRACT_INPUT=6_final.odb EXTRACT_FOLDER=eco6 ... flow/sar_slice/extract.tcl
    BOUNDARY_ECO_INPUT=... BOUNDARY_ECO_SPEF=eco6 ... flow/sar_slice/boundary_eco.tcl

``make handoff`` was run on slice-final-7 and wrote the top's 14 files, but
refused the partition: a ``make`` started with another level's build folder
in its environment rebuilt the partition's last three stages and four of its
views in place at 02:44 to 03:07. They came out byte for byte as before
(checked against build/port_h), but the partition's typical views, GDS,
clock report and sign-off outputs are now older than its database, and the
hand-off's own check refuses them until they are written again.
