Third release run (rel-3): the clock pre-route in the flow
=========================================================

``make signoff NUM_CORES=12`` was started at 21:09 on a clean clone of c2d393b, the first commit
whose route stage routes the clock network before the signal nets (flow/alwar_rx/clock_preroute.tcl,
runs/alwar_rx/release2.rst, third attempt), with build/ an empty folder on a new machine. The same
clone was pulled to each fix below and ``make signoff NUM_CORES=12`` run again in it; scripts/stage.py
kept every stage whose inputs were unchanged, so each database is what a clean clone of that commit
gives at 12 threads.

Partition and top up to the tree
--------------------------------

The partition was built from RTL through its two closing rounds and its timing views by 22:05 and the
top through the tree by 22:06 (stage keys in the run's log: rx_channel abstract 5feeeced03f4, alwar_rx
cts f429757eafa9). The project's tree-stage report (``4_cts_clock_func_slow.txt``, placement
parasitics for the signal nets) reads: worst setup -1.123 ns (total -3.925 ns), hold +0.103 ns; core_clk
flops 4.093 to 4.581 ns, partition clock pins 2.327 to 2.334 ns. At fast: setup +0.947 ns, hold
+0.092 ns.

Route stage, first attempt (c2d393b)
------------------------------------

From ``5_1_grt.log``:

- clock pre-route: 1,497 clock nets, 45,243 signal nets held back; clock global route without overflow
  (281,656 um), detailed route 0 violations (208,820 um of wire, 20,785 vias); all 1,497 clock nets'
  sections kept in the clock parasitics file; 217 s for the hook;
- signal global route: no overflow after the congestion rounds, 5,123,080 um of wire, 317 s;
- repair_design: 353 buffers, 134 cells resized (438 s);
- repair_timing on global-route parasitics with the clock wires read back: ``No setup violations
  found``; hold on 720 endpoints from -0.670 ns to -0.048 ns against a margin of 0.1 ns, so every
  hold check met with at least 0.052 ns (241 s);
- antenna repair: 338 diodes and one jumper; the stage took 24 min 08 s.

The detailed route (``5_2_route.log``) then stopped at its first iteration with ``[ERROR DRT-1231]
Pin ... does not have access point`` on 33 pins: scan inputs of flops, outputs of logic cells and 7
clock buffer outputs (sg13g2_buf_16). The stage's database held wires on 39,880 signal nets (short
Metal1 to Metal3 pieces with vias), where only the clock nets should have had any. A trial that ran
the hook alone on the tree database and then the signal global route found no signal net with a wire
after either step; the counts in 35ec760's log (below) place their origin between the start of the
timing repair and the end of the antenna check. Which step makes them was not traced.

Route stage, second attempt (35ec760)
-------------------------------------

35ec760 removes the signal nets' wires before each global-route parasitics estimate. Its log shows 0
wires removed after the global route and after repair_design, and 39,882 after the antenna repair
(``FLW-0618``); the repair figures came out as in the first attempt. The detailed route stopped again
with DRT-1231, now only on the 7 clock buffer outputs (``clkbuf_7_3_0_clock_trunk_net8_regs/X`` and
six more). A trial on the first attempt's database at 3 threads, with the signal wires removed, gave
the same three of those errors in its first iteration.

Route stage, third attempt (160c601)
------------------------------------

A trial on the second attempt's database with the clock wires removed as well, keeping the guides of
the clock-only global route, passed the first tenth of the first iteration with no error and no
violation (3 threads; stopped there). 160c601 removes the clock wires as the global-route stage ends,
after its last parasitics estimate and before it writes its guides (``FLW-0619``). The clock nets are
then routed by the detailed router along their own guides together with the signal nets.

The stage's log reads ``Clock wires removed from 1395 nets; 1497 of 1497 clock nets keep their
guides``: 102 of the clock nets that left the hook with wires had none at the end, which fits the
incremental global route rerouting the nets whose cells the stage's placement legalization moved (not
traced further). The repair figures came out as in the first attempt.

The stage was started at 00:16.
It ran until the machine was shut down during the detailed route's first iteration, which had
reached 60% with 9,529 violations and no DRT-1231 error after six minutes. Its outcome was not seen,
and the build folder went with the machine.

Fourth attempt: the whole run again (2d9cc12, rel-3d)
-----------------------------------------------------

``make signoff NUM_CORES=12`` was started at 01:16 on a clean clone of 2d9cc12 (the flow of
160c601; the commits after it change records only) with an empty build folder on a new machine.

- The partition was built through its closing rounds and timing views, and the top's flow started,
  by about 02:10; the top was through the tree at 02:50.
- The top's tree-stage report came out as in the first attempt, figure for figure: worst setup
  -1.123 ns (total -3.925 ns), hold +0.103 ns, core_clk flops 4.093 to 4.581 ns, partition clock pins
  2.327 to 2.334 ns. The placement report (``3_place_bank_wires.txt``) gives bank 1's longest read
  data net as 1,484.8 um (``A_DOUT[36]``), bank 0's 478.6 um.
- The route stage's global route (``5_1_grt.log``, 30 min 03 s) gave the same lines as the third
  attempt: ``Clock pre-route: 1497 clock nets, 45243 signal nets held back``, ``0 violations, 0 clock
  nets without wire``, ``No setup violations found``, signal wires removed from 0, 0 and 39,882 nets,
  ``Clock wires removed from 1395 nets; 1497 of 1497 clock nets keep their guides``.
- The detailed route (``5_2_route.log``) started at about 03:05 and passed its first iteration with
  no DRT-1231 error. Violations after each iteration, with the iteration's elapsed time at 12
  threads:

  ===========  ==========  =======
  Iteration    Violations  Elapsed
  ===========  ==========  =======
  0            27,791      11:26
  1            8,001       10:33
  2            7,151       8:40
  3            2,356       18:47
  4            1,697       11:25
  5            1,205       9:03
  6            887         6:16
  7            832         8:25
  8            723         11:00
  9            580         20:15
  10           186         19:19
  11           148         16:16
  12           72          9:50
  13           72          26:38
  14           1           15:28
  15           1           0:14
  16           0           9:10
  ===========  ==========  =======

  The route of rel-1's top (no pre-route) had 17,386 violations after its first iteration and none
  after eight (runs/alwar_rx/route.rst). Here the late iterations use few threads (iteration 9: 30
  min of processor time in 20 min), so a few regions hold the route up. The router's report after
  iteration 5 (``5_route_drc.rpt-5.rpt``, 1,205 violations; 983 shorts and 221 spacing errors on
  Metal2 to Metal5) places 656 of them in the 200 um square from x 2,000 to 2,200 and y 1,400 to
  1,600 um, between the map memory's north edge (y 1,424 um; the map spans x 2,066 to 2,303 um) and
  bank 2's pin row (y 1,486.8 um), where the column gap between banks 2 and 3 opens (x 2,164 to
  2,204 um), and 369 in the square from x 1,200 to 1,400 and y 1,200 to 1,400 um, at the west end of
  bank 0's pin row (y 1,242.4 um, the bank from x 1,379.9 um), on the bank read data nets. 11 of the
  1,205 name a clock net. The report after iteration 10 (``5_route_drc.rpt-10.rpt``, 186
  violations) has 138 in the 100 um square from x 1,300 and y 1,200 um (the west end of bank 0's
  pin row) and 46 in the one from x 2,000 and y 1,400 um (the map's north-west corner); the nets
  named most are unnamed repair nets and bank 0's and bank 1's read and sum data. Macro positions are
  from the placement DEF (``3_place.def``). Which nets' routes the clock's guides displace there was
  not traced.

Where the signal nets' wires come from
--------------------------------------

The OpenROAD source of the antenna repair was read for this (``src/grt/src/RepairAntennas.cpp`` and
the antenna checker's wire builder, in a recent public version; the source of the installed build was
not read). ``repair_antennas`` asks whether the nets it checks have detailed routes. If none has, it
builds each net a wire from its global route, checks it and destroys the wires again. If any has, it
takes the design for detailed-routed: it builds wires from the guides only for nets without a
detailed wire, checks them, and leaves every wire in place, and it holds every other cell fixed while
it legalizes the diodes. With the clock network pre-routed, the clock nets are such detailed routes,
so the antenna repair of the route stage runs in the second way and leaves a wire built from the
guides on every signal net. That fits the counts of the route attempts: no signal wire after the
global route or after repair_design, 39,882 after the antenna steps (``FLW-0618``), and the first
attempt's DRT-1231 on scan inputs and logic outputs, which such wires overlap. The removal before
each estimate (35ec760) takes them off, as it should. Why the seven clock buffer outputs had no
access point with the pre-routed clock wires kept (second attempt) is not explained by this; those
wires are the pre-route's own, which the wire builder skips.

Placement picture of this run: runs/alwar_rx/rel3_place.png, drawn by flow/alwar_rx/picture.py from
its ``3_place.def`` (the flow's placement rule makes it). The memories of the band's two rows and the
map memory between them are the dark blocks in the band; the update and gather logic fills the rest
of the band, most densely west of the memories.

Iteration 11 took 16 min 49 s of processor time in 16 min 16 s, and iteration 12 (72 violations)
9 min 50 s; iteration 13 ended with the same 72 violations after 26 min 38 s, again on one thread:
one worker, on one of the two congested places, holds each iteration. Iteration 14 (15 min 28 s,
12 threads) brought the count to 1, iteration 15 (14 s) left it at 1, and iteration 16 (9 min
10 s) ended with 0: the detailed route was clean after 3 h 32 min 57 s, with 4,059,425 um of wire
and 337,205 vias. The run's outer make had been stopped at 06:33, during iteration 15; the flow's
route step itself went on to its end.

The route step's antenna repair after the detailed route then found 88 antenna violations, inserted
186 diodes and, in the incremental global route that follows, stopped the stage::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: partition_clock_north_net
  [ERROR GRT-0183] Net net22808: heap underflow during 3D maze routing.
  Error: detail_route.tcl, 71 GRT-0183

So the stage wrote no routed database (``5_2_route.odb``), and the run has no routed layout, closing
round or sign-off. The stage took 3 h 37 min 28 s in all. The error follows the global router's
dropping the non-default rule of the partition clock's north branch; whether the non-default rules
of the tree's nets cause it here (as the tool notes for GRT-0183 in a repair step say they can) was
not tried.


Clock wires kept, on the same tree database (rel-3-route-4b)
------------------------------------------------------------

To see why the detailed router finds no access point on clock buffer outputs when the pre-routed
clock wires are kept, the route stage was run again on a copy of this run's tree database, at 3
threads, with the clock wires kept to the end of the stage (as in the second attempt) and one
addition: the hook records the master, location and orientation of every cell on a clock net after
the pre-route, and the stage's end compares them. The hook's script for this was a scratch copy, not
committed. The stage took 58 min 37 s. Its comparison found 56 of the 1,497 clock nets with a cell
moved, resized or added since the pre-route (44 of them still with a wire, 12 without), and 1,395
clock nets with a wire, as before.

The detailed route then stopped at once with ``[ERROR DRT-1231] Pin ... does not have access point``
on three clock buffer outputs, all sg13g2_buf_16: ``clkbuf_7_3_0_clock_trunk_net8_regs/X``,
``clkbuf_leaf_338_clock_trunk_net8_regs/X`` and ``clkbuf_leaf_7_u_gather.g_raw\[1\].data_clk/X``.
None of the three nets has a cell that moved or changed since the pre-route. Read from the stage's
database: each of the three buffers has another cell abutting it in its row (a gather data flop, a
tie cell, an a21oi and a nand3 gate), whose pin shapes lie next to the buffer's output. So removing
the wires of only the nets whose cells changed would not have avoided the error; what is left to try
is to remove the wires of the nets that the router names and route again, or to keep the clock
wires but cut them back from the buffer outputs. Neither was run.



Route stage, fifth attempt (64faa41, rel-3-route-5)
---------------------------------------------------

64faa41 moves the antenna repair after the detailed route into a hook of its own
(flow/alwar_rx/drt_antenna.tcl, POST_DETAIL_ROUTE_TCL with the flow's loop skipped): it writes the
routed database first (``5_2_route_drt.odb``), takes the non-default rules off the clock nets, as the
closing rounds already did before their incremental route, and then runs the flow's loop; should the
repair stop, the routed database from before it goes on as the stage's result. The machine of
rel-3-route-4 was still up with its build folder, so the clone was pulled to 64faa41 and ``make
signoff NUM_CORES=12`` run again in it at 07:21. The route stage had no stamp, so it ran in full from
its global route; every earlier stage kept its key (alwar_rx cts 79e098555b28).

- Global route and repair (47 min 47 s) as in the earlier attempts, figure for figure: 5,123,080 um
  after 34 extra rounds, no overflow, no setup violation, hold met with at least +0.052 ns, 1,395
  clock wires removed and 1,497 guides kept.
- Detailed route (``Took 10996 seconds``): violations after each iteration 27,727, 7,820, 6,949,
  2,211, 1,473, 948, 849, 827, 739, 613, 183, 101, 55, 53, 53, 53 and 0: clean after its seventeenth
  iteration, 2 h 58 min 43 s into the router's iterations, with 4,059,369 um of wire and 337,329 vias.
  The iterations after the tenth ran on one or two threads. The first iteration's count and the later
  ones differ from rel-3-route-4's (27,791, 8,001, ...), so the detailed router did not repeat its
  result exactly on the same global route at the same thread count.
- Antenna repair in the hook: ``FLW-0620 Antenna repair: non-default rule taken off 165 nets``, 80
  antenna violations, 185 diodes inserted, and no GRT-0183: the incremental global route after the
  insertion went through. The detailed route that follows started again from its first iteration
  and had 8,528 violations after it (6 min 46 s).

The run was stopped at 11:28 during that route, once the scratch trial of soft placement blockages
(place-7c, runs/alwar_rx/channels7.rst) had routed clean in 57 minutes, and the release run was
started again on 79c921e, which takes those blockages into the flow. The routed database from before
the antenna repair is kept outside the repository for reading; the run has no final layout, closing
round or sign-off.
