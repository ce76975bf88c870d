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
