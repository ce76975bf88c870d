Release 1.0 run (rel-1)
=======================

``make signoff NUM_CORES=12`` ran once on a clean clone of commit b9a949b, with build/ an empty folder,
on a machine that had no earlier results. It built the partition, its closing rounds and its three
timing views (31 minutes), the top's flow (52 minutes), the top's two closing rounds with their
sign-off subsets and the check of the second round (53 minutes), the full sign-off runs of both levels
(17 and 40 minutes), the project's reports and the hand-off views. It started at 06:50 and ended at
10:33, 3 hours 44 minutes in all, with exit status 2 because the top's sign-off and reports miss. An earlier start at eight threads was stopped after about a minute, in the
partition's synthesis, and the folder emptied, so that the release runs at one thread count.

Every stage repeated the sixth route's figures to the last digit (the same placement, the tree stage's
``Partition pins at 2.701 to 2.706 ns``, the flow database's -4.118 ns on 176 endpoints, the first
round's -1.218 ns on 38 endpoints), so the release's layout is the sixth route's first-round layout.

Results
-------

=========================  ======================================================================
Item                       Result
=========================  ======================================================================
partition                  SIGNOFF PASS, 29 checks (setup +0.292 ns, hold +0.031 ns, drc and lvs clean,
                           ir 0.122%, coverage 100/100, mutants 29 of 30 and 18 of 20 with the three
                           survivors that the formal proofs cover)
top                        SIGNOFF OPEN (not signed off): 28 checks pass, open under pending rows:
                           slack (setup -1.218 ns on 38 endpoints, TNS -8.70 ns, bank 3 write data;
                           shift hold -0.038 ns on one endpoint), electrical (8 slew pins, 3 memory
                           read data pins over 64 fF), routing (the bond pads, 'tool:' row)
top, passing               drc (main rules), lvs 28 of 28, ir VDD 1.480% (share 2.5%), grid, power
                           281.7 mW, equiv, gatesim, bench (2,056 cycles a record, no frame dropped),
                           coverage 99.2% lines and 98.6% branches, mutants 30 of 30 and 19 of 20
second closing round       left ``partition_clock_root_net`` open again (below); the first round stands
project reports            scan shift through 2 partition and 8 top chains, lane capture, floorplan
                           and ir pass; flat timing misses where sign-off does (setup -1.218 ns, TNS
                           -10.66 ns; shift hold -0.038 ns); core clock misses (skew 1.913 ns, insertion
                           6.008 ns, top registers 1.527 ns after the partitions' latest)
hand-off views             VIEWS PASS, 20 of 20 views read back (build/views/manifest.csv); the
                           reports' and the reset check's self-tests pass (20 of 20 bad cases rejected)
=========================  ======================================================================

The lane capture report (runs/reports/lane_capture_rel1.txt) and the core clock report
(runs/reports/core_clock_rel1.txt) equal the sixth route's. The top's mutant run drew a survivor that
the earlier runs caught, ``rtl/map_walk.sv:69`` (``in_flight == 2'd0`` stuck at 0). Since the RTL batch
every walk reads exactly 128 kept entries, which would make this mutant equivalent, but neither a proof
nor a catching run exists, so it stays listed (doc/verification.rst). The sign-off lines are in
runs/alwar_rx/release1_signoff.txt.

The second round's open net
---------------------------

The second round left ``partition_clock_root_net`` open again, as on the sixth route, and the round's
check put the first round's layout back (log line ``closing: NOTE the second round's layout fails
sign-off's parasitics check, so the first round's stands``). The net runs from the partition tree's
root buffer on Metal5 along the middle of the band, where the round placed repeaters on the failing
paths. Decoding its wire in the round's database (``6_1_fill.odb``) against the first round's shows a
new Metal5 jog between x = 2,121.9 and 2,167.2 um at y = 1,362.9 to 1,364.2 um, and the extracted
network of sign-off's parasitics run (top_close3) splits there::

    1 *49791:X *5144:12 47.9464
    2 *5144:12 *5144:17 40
    3 *5144:17 *5144:27 49.0248
    4 *49769:A *5144:35 40
    ...
    9 *5144:92 *49786:A 20

The root buffer's output reaches nodes 12, 17 and 27 only, and the two middle buffers of the tree
(nodes 35 to 99) hang on the rest of the wire. The router rebuilt a piece of this net beside the new
repeaters, and the piece joins the old wire, which was drawn at double width before the rule was taken
off, by overlap only. That is our reading of the decoded wire; it has not been confirmed in the
router's own logs. The check keeps the release on a connected layout; the cause in the round stays
open.

Bank write data
---------------

Bank 3's write data (-1.218 ns) was traced on the flow's database with sign-off's slow parasitics of
top_close1 (a session of our own, not kept as a script). The write path and the read path of every
bank memory are both short:

============  ===========================  ==========================  =======================
Memory        read data to its flops (ns)  into the memory (ns)        memory clock, late (ns)
============  ===========================  ==========================  =======================
bank 0        +0.297                       -0.302 (A_DIN[63])          4.430
bank 1        -0.554                       -0.842 (A_DIN[27])          4.419
bank 2        -0.274                       -0.728 (A_DIN[62])          4.736
bank 3        -0.417                       -1.106 (A_DIN[63])          4.469
============  ===========================  ==========================  =======================

On bank 3 the memory's clock arrives 0.57 ns before the read data flop's (early 3.991 ns against late
4.913 ns, less 0.351 ns of common path pessimism), so the read path gains that skew and the write path
loses it. Of the write path's 7.5 ns of data, 0.62 ns are the flop, 0.90 ns two wire buffers from
``read_data[37]`` to the adder, 5.81 ns the add and its select (about 35 cells), and 0.79 ns the
buffers from the adder back to the pin row. Both paths missing on three
banks means that skew cannot move the miss from one to the other. The read data flop and the adder
sit between the memory and the gather, which also takes the read data. Holding the flop and the add
at the pin row, with the gather fed one register later, is a change of the RTL and is left to the next
batch.

Gated branches trimmed on the routed database (top-trim-1, top-full-7)
-------------------------------------------------------------------------

The release's top tree was late at the result FIFO: its gated registers arrived up to 6.008 ns, 1.5 ns
after the ungated ones, because the tree stage counted 0.2 ns a delay cell on estimated wires. The
closing round now measures each gate's registers with sign-off's parasitics before anything else and
removes as many of the gate's delay cells as its registers lie late, at each cell's own delay
(0d91f51). On a copy of the release's database, from the same routed layout and first sign-off run,
the first round with this step (``make alwar_rx-eco1-run NUM_CORES=3``) removed 50 of the 83 cells::

    eco: u_result_fifo.g_entry\[13\].u_gate.u_cell registers at 5.857 ns, 5 of 5 delay cells removed
    eco: u_result_fifo.g_entry\[2\].u_gate.u_cell registers at 4.628 ns, 0 of 5 delay cells removed
    eco: 50 clock delay cells removed

(The run's log printed the arrivals a factor of 10^9 too large, since the property was converted twice;
the counts do not depend on the unit, and the committed script prints nanoseconds.)

======================================  =======================  =======================
Figure (slow unless stated)             release (rel-1)          trim round (top-full-7)
======================================  =======================  =======================
core_clk insertion                      6.008 ns                 5.418 ns
core_clk skew, flat, flops only         1.913 ns                 1.328 ns
core_clk skew at fast                   1.064 ns                 0.728 ns
top registers after partitions' latest  1.527 ns                 0.942 ns
partition spread, branch mismatch       0.325 ns, 0.064 ns       0.325 ns, 0.063 ns
setup                                   -1.218 ns, 38 endpoints  -1.216 ns, 26 endpoints
setup TNS                               -8.70 ns                 -7.81 ns
shift-mode hold                         -0.038 ns                -0.005 ns
functional hold at fast                 +0.032 ns                +0.041 ns
electrical                              8 slew, 3 capacitance    8 slew, 2 capacitance
sign-off verdict                        OPEN, 28 checks pass     OPEN, 28 checks pass
======================================  =======================  =======================

top-full-7 is ``signoff run signoff/alwar_rx.toml -j 8`` on that database (2,140 s, lines in
runs/alwar_rx/top_full7.txt), and the clock figures come from ``scripts/reports/run.sh alwar_rx clock``
on its layout netlist and parasitics (runs/reports/core_clock_trim1.txt). Insertion now meets its 6.0
ns. The latest top register is now ``u_accumulator.u_receive.head_data[33]`` at 5.418 ns, one of five
registers that the round gives a clock buffer of their own for clock slew, and the top's ungated
registers still lie up to 0.94 ns after the partitions' latest, against the 0.25 ns of the skew budget.
The trim is not in the release: it came after the release run had started, and a second release run
would not have ended in this session.

Second round after the trim (top-round2-7, top-full-8)
------------------------------------------------------

The second round (``make alwar_rx-signoff2-run`` and ``make alwar_rx-eco2-run NUM_CORES=8`` in the
same copy, 22 minutes) put repeaters on the failing paths as before, and this time its layout passed
the parasitics check (``closing: the second round's layout stands (parasitics pass)``), so the open
net of the sixth route and of rel-1 does not follow from every second round. ``signoff run
signoff/alwar_rx.toml -j 10`` on it (top-full-8, lines in runs/alwar_rx/top_full8.txt) and the core
clock report on its layout netlist and parasitics:

=====================================  ========================  =====================================================
Figure (slow unless stated)            first round (top-full-7)  second round (top-full-8)
=====================================  ========================  =====================================================
setup                                  -1.216 ns, 26 endpoints   -1.351 ns, 13 endpoints
setup TNS                              -7.81 ns                  -4.73 ns
shift-mode hold                        -0.005 ns                 met
electrical                             8 slew, 2 capacitance     1 slew pin (bank 0 A_DIN[15] 0.608 ns
                                                                 against 0.595 ns)
core_clk insertion, skew               5.418 ns, 1.328 ns        5.401 ns, 1.292 ns
core_clk skew at fast                  0.728 ns                  0.708 ns
sign-off verdict                       OPEN, 28 checks pass      FAIL (shift-hold row no longer fails), 28 checks pass
=====================================  ========================  =====================================================

The repeaters took bank 3's worst path from -1.216 to -1.351 ns while the number of failing endpoints
halved, as on the sixth route: the bank path's wire is not what limits it (see Bank write data above).
The second round's database is not the release's and is kept out of the README's targets except where
a row names it.
