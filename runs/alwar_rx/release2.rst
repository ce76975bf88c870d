Second release run (rel-2)
==========================

``make signoff NUM_CORES=12`` was started on a clean clone of a778b4e (the conditional-sum banks of
bank-add-1 on top of Release 1.0 and the gated-branch trim), with build/ an empty folder, at 15:15.
The partition was built again and came out as in rel-1 (same stage keys as a run from scratch, its
closing rounds and views in 31 minutes).

Top, first attempt
------------------

The banks' new adder shows at the tree stage. After the tree and its repair, setup was met (+0.031 ns,
no failing endpoint, worst the read path into bank 1's ``read_data[43]``), where rel-1 had -0.570 ns on
44 endpoints there (``4_1_cts.log``). Synthesis gave 40,651 cells against 40,307 (``synth_stat.txt``).

Global route then stopped with congestion (GRT-0116)::

    Metal3          647126        196772           30.41%             1 /  0 / 11
    Metal4          975013        120753           12.38%             0 /  2 /  5
    Metal5         1223549        285384           23.32%             2 /  0 / 73
    Total          3346121        685820           20.50%             3 /  2 / 89
    [INFO GRT-0018] Total wirelength: 6003914 um

rel-1's route had ended with no overflow and 4.61 m of wire. The overflow was on horizontal edges at
the west ends of the bank rows (x = 1,350 to 1,450 um), beside the map memory and at the gap between
bank 1 and the correction memories, and it was still moving at every fifth round (316, 320, 302, 269,
331, 114, 89). The placement behind it is no denser than rel-1's: the middle band holds 56 to 66% of
cell area in the same boxes on both, and global placement ended the same way on both, reverting to an
earlier snapshot after a divergence that follows the second timing-driven step (overflow 0.192 here,
0.158 in rel-1). Moving that step to 35% overflow (``-timing_driven_net_reweight_overflow {64 35}``, a
scratch variant) still diverged and reverted at 0.149, so the placement setting was left alone.

Top, resumed
------------

The route stage now gives Metal3 an adjustment of 0.40 in place of 0.45 and the router 100 rounds
(c7748ad). ``make signoff NUM_CORES=12`` was run again in the same clone after pulling that commit;
every stage before the route kept its key, so the layout is what a clean clone of c7748ad gives at 12
threads. Global route reached no overflow after 56 rounds, with 5.47 m of wire::

    Metal5         1223549        249970           20.43%             0 /  0 /  0
    TopMetal1         161100           915            0.57%             0 /  0 /  0
    Total          3419787        626104           18.31%             0 /  0 /  0

The repair on global-route parasitics then met a far later clock than rel-1 did. Hold started at
-2.624 ns with a total of -415 ns on 1,526 endpoints (rel-1: -0.480 ns, -58 ns on 929), and setup after
repair was -4.938 ns on 640 endpoints at bank 1's write pins (rel-1: -0.944 ns on 11).

The hold repair then ran for over 50 minutes on global-route parasitics, 1,520 rounds with the worst
endpoint stuck at -2.211 ns (scan input of bank 0's ``read_data[58]``) and the total down to -90 ns.
The run was stopped at 17:56, since the rest of the flow and sign-off (about three hours) could not end
within the session. No routed top exists on the conditional-sum RTL, and Release 1.0 stands.

At the tree stage the clock was as in rel-1 (flops 4.093 to 4.581 ns against 4.019 to 4.570 ns,
``4_cts_clock_func_slow.txt``), so the hold misses of two and more nanoseconds come from the global
route's clock wires. Every round of congestion repair can move a clock net as well as a signal net,
and the clock-detour-1 analysis shows what that does to the tree's stages that span a memory row. The
longer the router fought congestion (56 rounds here, against fewer in rel-1), the further the clock
went round.

What was learnt, and what the next run needs:

- The conditional-sum adder closes the bank write path where it counts first: setup was met after the
  tree. It has not been carried through to a routed database.
- The route stage cannot be judged without the clock tree's routing in hand. The tree's crossings of the
  memory rows must be routed before the signal nets (clock-detour-1), which would also keep the
  congestion rounds from moving them.
- The read data flops still sit up to 1.5 mm from their memory's pins after placement (bank 1,
  ``3_6_place_repair_timing_bank_wires.txt``), pulled by the gather.

Top, third attempt: clock pre-route (rel-2-route-3)
---------------------------------------------------

The route stage now routes the clock network before the signal nets (43adfcb, with 62b5e7c and
c2d393b; flow/alwar_rx/clock_preroute.tcl, sourced at the end of the route stage's pre-route hook). It
takes the nets that timing sees as clock nets, holds every other signal net aside, routes the clock
nets global and detailed, releases the others, extracts the clock wires and reads that parasitics
file back after every global-route parasitics estimate, so that repair sees the routed clock and not
a zero-capacitance net. The clone of rel-2 was pulled to these commits and
``make alwar_rx-route NUM_CORES=12`` run again at 20:49; every stage up to the tree kept its key.

The first pass of this attempt (62b5e7c) wrote the clock parasitics for 1,106 of the 1,497 clock nets,
since 391 names carry escaped brackets in the database and not in the list; c2d393b compares the names
without the escapes and the restarted stage logged ``1497 clock nets kept, 0 other nets left out``.
From the first pass's log (``5_1_grt.log``):

- clock pre-route: 1,497 nets, detailed route with 0 violations, 83 s for the hook;
- signal global route: no overflow, 5.227 m of wire, 150 s (rel-2-route-2: 56 rounds and 5.47 m;
  rel-1: 4.61 m, 697 s);
- repair_design: 426 buffers;
- repair_timing on global-route parasitics started at setup WNS -0.510 ns on 2 endpoints (bank 2's
  ``read_data[60]``), against -4.938 ns on 640 in rel-2-route-2.

The second pass had reached the repair when the machine was shut down at 21:05; the run and its build
folder ended with it. What it gives at detailed route and sign-off comes from the next clean-clone run
(runs/alwar_rx/release3.rst).
