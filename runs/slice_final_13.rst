port-final-17 and slice-final-13: both levels from a clean checkout
==================================================================

This is the first ``make signoff`` of both levels from a fresh checkout with
an empty ``build/`` folder. It also carries the fix of design review row 58:
on slice-final-12 the strict antenna reading failed on the hold delay cell
``u_plane_tx/hold10500``, which the shift stage's hold repair after global
routing had put on the partition output ``cell_tx_data[1][61]`` about 140 um
from that net's only diode. Commit 93eb3ca moves such a stray diode beside
the gate it should serve, or adds one, in every repair stage after global
routing (``restore_partition_gate_diodes`` in
``flow/sar_slice/partition_diodes.tcl``).

How it ran
----------

``git worktree add`` made a fresh checkout of 8b7d1f1 with ``build`` linked
to a new, empty folder, and ``make signoff`` started there at 12:14. While
the partition was being built, the checkout was moved to 93eb3ca, which
changes only the top's flow scripts and ``flow/sar_slice.mk`` against
8b7d1f1 (``git diff --stat``: five files, all the top's). Every partition
target was therefore built from files whose content is the same at both
commits, and ``make signoff`` started the top's own ``make slice`` at 12:47
on 93eb3ca. So every target of this build is what a clean ``make signoff`` at
93eb3ca builds. Later commits change only documents, the integration
figures' scripts and the project's checks' reports.

Partition, port-final-17
------------------------

The partition took 33 minutes from RTL to GDS and its six timing views
(12:14 to 12:47). Its inputs are the same as port-final-16's (4449cd1), and
so is the result: the DEF written from this build's final database equals
port-final-16's line for line (360,781 lines; only the header's date
differs). The GDS's SHA-256 differs, since a GDS holds its date of writing.

::

    SIGNOFF PASS sar_port: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.048378 ns, hold +0.063563 ns, 37.52 mW, cell area 350,100 um2, the
same figures as port-final-16, in the run of ``make signoff`` (four jobs,
beside the top's flow) and in ``signoff run signoff/sar_port.toml --release
-j 3`` on the same build from the clean checkout (12:47 to 13:10, SIGNOFF
PASS, 30 passed). ``runs/signoff.csv`` already holds these figures from
port-final-16's ``--record`` run and was not written again.

Top, slice-final-13
-------------------

``make slice`` started at 12:47 on port-final-17's views and reached global
routing at 13:07 with no overflow, setup +0.012 ns and hold +0.042 ns (fast)
on routed estimates, as on slice-final-12. The shift stage's hold repair
after global routing then moved 141 partition diodes beside the hold cells
it had put on partition output nets, and added none (design review row 58).
Detailed routing took 2 h 9 min (13:08 to 15:17): its first pass 22 min,
clean, then three antenna rounds with 315, 71 and 5 violations, the last
two ending in guides-tiles passes of about 7.5 minutes each on one thread
(slice-final-12: 1 h 18 min, rounds of 387, 58 and 18). The scan trim
stage put 8 diodes back at partition inputs and none beside gates. The
finish stage took 17 minutes (16:10 to 16:27), and the closing stage's
first round started at 16:28 and guided 24 long nets on TopMetal1 columns in
its first antenna round.

The closing stage's first round ended at 17:24. To fit the top's sign-off
and the project's checks into the working session, ``make signoff``'s own
shell was stopped at 17:25 while its ``make slice`` ran on to the GDS; the
top's sign-off and the checks were then started by hand with the commands
of ``make signoff``, the sign-off with eight jobs in place of four and the
checks beside it. The results follow below.
