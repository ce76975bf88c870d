Top clock tree detours round the memories (clock-detour-1, clock-preroute-1)
============================================================================

After the closing round's gated-branch trim (top-full-7, a copy of rel-1's routed database), core_clk
skew at slow was still 1.328 ns over both levels. The partitions' registers lie between 4.090 and
4.477 ns, and the top's registers from 4.283 to 5.418 ns. Of 5,431 top clock pins, 4,811 arrive
between 4.35 and 4.85 ns, and a tail of about 400 between 4.9 and 5.42 ns. The tail consists of whole
leaf groups of eight in the correction, the rotation, the register file and, less late, the banks'
read data registers (``arrivals.tcl`` on sign-off's slow parasitics of top-full-7).

Tracing the latest pins back to the clock port (``trace.tcl``) shows where the time goes. Every stage
of the tree is a buf_16 and takes 0.11 to 0.16 ns, except a few that take three to four times that::

    u_correction.term_q[0][15] (5.400 ns)
      clkbuf_2_2_2 3.105 -> clkbuf_2_2_3 3.412     0.307 ns
      clkbuf_4_8_0 3.937 -> clkbuf_4_8_1 4.319     0.382 ns
      clkbuf_5_16_0 4.459 -> clkbuf_5_16_1 4.956   0.497 ns
    u_accumulator.u_bank3.read_data[15] (4.983 ns)
      clkbuf_5_27_0 3.947 -> clkbuf_5_27_1 4.269   0.322 ns
      clkbuf_7_110_0 4.527 -> leaf 4.983           0.456 ns

Those are the nets whose parent and child buffers sit on either side of a memory row. The router takes
them round the memory's end instead of over it. ``clknet_4_8_0`` joins two buffers 204 um apart
(3,088, 1,307 and 3,085, 1,103 um) across correction memory 0, and its wire runs east on Metal5 to the
memory's far end at x = 3,823 um, down Metal4 and back, 1,662 um in all. The earliest registers' branch,
in the west, has no such stage (clkbuf_4_0_0 to 4_0_1: 179 um of wire for 170 um). ``detours.tcl``
finds 23 clock nets of the top whose routed length is over twice their pins' half perimeter plus
100 um:

====================================  =====  ============  ==========
Net                                   sinks  pins (um)     routed (um)
====================================  =====  ============  ==========
clknet_1_0_2 (partition branches)     3      1,325.7       3,641.1
clknet_1_1_1 (partition branches)     1      117.4         1,738.3
clknet_5_16_0                         1      206.1         1,777.6
clknet_4_8_0                          1      207.5         1,661.8
clknet_5_27_0                         1      193.2         1,212.1
clknet_2_2_2                          1      240.2         1,003.9
clknet_7_99_0                         6      303.5         1,789.8
clknet_7_110_0                        5      432.0         1,436.0
16 other leaf-level nets              5-7    295 to 639    794 to 1,685
====================================  =====  ============  ==========

The memories obstruct Metal1 to Metal4 only. Over a memory the one vertical layer left is TopMetal1,
which the clock may use (``-clock Metal3-TopMetal1``) and which the global route left at 0.55% use
(rel-1, ``5_1_grt.log``), with no overflow on any layer at the end.

The clock nets routed alone go straight. ``clock_only.tcl`` holds every other signal net back as
special and runs the global router on rel-1's tree database (``4_cts.odb``, 1,384 clock nets, same
settings as the flow's route stage). ``guide_length.py`` on its guides:

====================  ===============  ================
Net                   with all nets    clock nets alone
====================  ===============  ================
clknet_4_8_0          1,663 um         338 um
clknet_5_16_0         1,771 um         259 um
clknet_2_2_2          1,001 um         252 um
clknet_1_1_1          1,764 um         122 um
clknet_7_99_0         1,836 um         338 um
clknet_7_110_0        1,462 um         756 um
====================  ===============  ================

So the detours come from the signal nets, which take the few paths across a memory row (the 40 um
channels between memories and the partly free Metal4 over a memory's edge) during the router's early
iterations, while a clock net gets no priority. Once the overflow is gone nothing routes the clock
back. Two ways to route the clock first were tried in a scratch session on the same database. An
incremental route of the held-back signal nets after the clock-only route stops the router with a
segmentation fault in ``GlobalRouter::addDirtyNet``, because those nets were never in its net list.
Rerouting the 23 nets incrementally on the routed database left them without guides. Neither decided
anything.

What a fix must do: the tree's stages across a memory row must be routed before the signal nets and
kept. One way is a clock pre-route in the route stage's first hook (global and detailed route of the
clock nets alone, which then stay fixed while the signal nets are routed), another is a tree that
keeps every stage on one side of a row and crosses only in planned channels. Either is a change of
the tree or route stage and needs a new top run. It is not in rel-2.

A clock pre-route was then tried in scratch sessions on the same tree database (rel-1's
``4_cts.odb``), with the scripts kept here:

1. ``special_nets.tcl`` lists the nets that the flow itself holds as special (the 103 pad nets).
2. ``preroute_clock.tcl`` holds every other signal net back as special and runs pin access, global and
   detailed route of the 1,384 clock nets alone (four minutes at 2 threads).
3. ``preroute_signals.tcl`` releases the signal nets (not the pad nets), runs pin access, holds the
   routed clock nets as special through a global route of the signal nets with the route stage's
   settings (Metal3 at 0.40, up to 100 rounds), releases them and runs the detailed route of all
   (12 threads).
4. ``extract.tcl`` extracts the routed top with the platform's rules and writes its netlist, and
   ``scripts/reports/core_clock.tcl`` reports the clock with the partition of rel-1.

The signal route reached no overflow after 17 rounds (3.97 m of signal wire), and the detailed route
ended with no violation (3.37 m of wire in all). Four clock nets are still over twice their pins' half
perimeter, and milder (the longest clknet_7_109_0, 1,604 um for 635 um), against 23. For comparison,
rel-1's own routed database from the same tree (``5_route.odb``, the flow's route with its repair)
went through the same extraction and report:

===============================  ==================  ==================  ==========
core_clk at slow (flat, flops)   flow route (rel-1)   clock pre-routed    limit
===============================  ==================  ==================  ==========
top registers                    4.146 to 5.656 ns    3.685 to 4.450 ns
partition registers              3.980 to 4.364 ns    3.818 to 4.182 ns
skew                             1.676 ns             0.764 ns            0.7 ns
insertion                        5.656 ns             4.450 ns            6.0 ns
top outside the partitions       1.292 ns             0.400 ns            0.25 ns
branch mismatch                  0.062 ns             0.038 ns            0.10 ns
===============================  ==================  ==================  ==========

Neither has the closing round's gated-branch trim, whose target (the result FIFO's gated registers)
is the latest on the flow's route and no longer on the pre-routed one, where the latest is ungated
(``u_accumulator.u_pop.frame_position[3]``). The trial leaves out what the route stage does besides
routing (rails cut at the macros, the ``scan_mode`` repair, antenna diodes, the repair on global-route
parasitics), so it shows the clock, not timing or sign-off. Pin access with the clock nets already
special stops with DRT-0300, so the clock nets are made special only after it. Releasing the pad nets
with the others put 703 edges over in the pad ring, which is why step 1 keeps their list.

The pre-route is the fix for the tree's detours, and it goes into the route stage's first hook next.
