Sixth route of the top (route-6)
================================

Built from a clean clone of commit 75939d2 (RTL batch ffd21af, clock plan 43aec09, grid 1f61232) with
``make alwar_rx-closed NUM_CORES=8``, on the partition views of the routed partition (rx-full-5's
database). The partition was signed off again under the lock of this session (rx-full-6, ``signoff run
signoff/rx_channel.toml -j 4 --record``, 17 minutes): SIGNOFF PASS with rx-eco-4's figures.

Flow
----

The flow took 66 minutes to the final database. Global routing ended without overflow, and the
placement reports no failing bank path: the worst placed paths are the CORDIC's tone to angle
(-0.190 ns) and bank 3's read data to write data (-0.148 ns) before the post-placement repair, -0.117
ns after it. The rotation's sums and the interval control no longer appear among the failing groups
(fifth route: -1.610 ns at placement on the rotation).

At the clock tree the partition tree brought the four partition pins to 2.701 to 2.706 ns at slow (5 ps
apart), with the partitions' registers at 4.466 ns against the top's ungated registers at 4.424 ns,
so no balancing cells were added. Each lane clock got its three cells below its pin. pdngen gave no
PDN-0110 warning with the new grid.

Sign-off subset on the flow database (top-close6-1, timing and layout checks):

=====================================  ==========================================================
setup, func, slow                      -4.118 ns on 176 endpoints (TNS -92.4 ns), u_gather.engine_step to
                                       select_q through _39955_ (sg13g2_nand2b_1 driving 705 fF, 6.6 ns slew)
hold, fast                             -0.356 ns (result FIFO scan paths)
electrical                             50 slew and 27 capacitance pins over at slow
grid                                   56 supply pins on no net: the trunk, partition tree and lane clock
                                       cells
=====================================  ==========================================================

Two faults of the flow showed here and were fixed (21962f4, 1e84805):

- ``global_connect`` skips cells under ``set_dont_touch``, so the 28 cells kept out of repair (trunk,
  partition tree, lane clock cells) had no supply pins (``before: VDD=none`` in a test session, tied
  once the flag was cleared). They are now tied before they are kept, and the closing round frees every
  kept cell around its own ``global_connect``.
- The first closing round stopped in its incremental detailed route: ``[ERROR DRT-0206]
  checkConnectivity error`` on ``clock_trunk_net7``, a trunk net under the double-width rule, after
  ``eco: 899 nets without wires taken up again``. With the rule taken off every net before a round, the
  same round read ``eco: 0 nets without wires taken up again`` and routed.

A third fault was of this run's handling: after the second fix was pulled into the clone, ``make
alwar_rx-closed`` saw the functional constraints changed (a comment about the lane clock cells, 760617a)
and began the synthesis stage again, which removed the stage stamps and the floorplan databases
before it was stopped. The routed database, the flow's final database and the first sign-off run were
untouched, and the synthesized netlist was written again from the same RTL. The closing rounds were
then run by their ``-run`` targets (alwar_rx-eco1-run, alwar_rx-signoff2-run, alwar_rx-eco2-run) rather
than through the stage keys.

First closing round and full sign-off
-------------------------------------

The first round (clearance, shift pass, functional pass with repair_design, setup and hold repair)
buffered the 705 fF net behind ``_39955_`` and put clock buffers in front of five registers whose clock
slew was over 150 ps at typical. Its own session read ``worst slack max -0.826`` and ``worst slack min
0.051``. ``signoff run signoff/alwar_rx.toml -j 7 --record`` on a copy of that database (top-full-6):

=============  ==========================================================================================
Check          Result
=============  ==========================================================================================
slack          setup -1.218 ns at slow (38 endpoints, TNS -8.70 ns), bank 3 read_data[37] to A_DIN[63];
               shift-mode hold -0.038 ns at slow (scan_in[6] to bank 0 stage2_addr[3]); functional
               hold met at every corner
electrical     8 slew pins at slow (worst _65674_/A1 3.234 ns against 2.507), 3 memory read data pins
               over 64 fF (bank 2 A_DOUT[19] 66.7 fF)
routing        the bond pads counted as TopMetal2 routing ('tool:' row); 0 um of signal wire on TopMetal2
grid, lvs      pass (the supply pins of the kept cells are tied by the round's global_connect)
ir, power      pass: VDD 1.480%, VSS 1.456% against the top's 2.5% (1.599% and 1.578% with the
               partition); 281.7 mW with the four partitions
drc            pass (main rules; the kit's extra rules are not run above 10,000 cells)
levels, goals  pass (die area 11,924,640 um2 at its bound)
=============  ==========================================================================================

The project's reports on the same database and parasitics (``make reports-alwar_rx`` with sign-off's
layout netlists and per-corner parasitics of both levels, build/reports6):

- lane capture: every lane passes at both corners; at slow setup +0.867 to +0.881 ns and hold +0.793 to
  +0.821 ns, at fast +1.104 to +1.111 and +1.163 to +1.173 ns; the four lanes lie within 14 ps (setup)
  and 28 ps (hold) of each other; spread at most 0.393 ns, insertion at most 2.335 ns
  (runs/reports/lane_capture6.txt; fifth route: setup -0.097 ns on lane 0);
- core clock: inside a partition 0.325 ns, between the partition pins 0.064 ns (fifth route 0.565 ns),
  the top's registers up to 1.527 ns after the partitions' latest; skew 1.913 ns and insertion 6.008 ns
  at slow, 1.064 and 2.890 ns at fast (runs/reports/core_clock6.txt);
- flat timing equal to sign-off's: setup -1.218 ns, shift hold -0.038 ns at slow;
- scan shift through all eight chains, result pin spread 0.547 / 0.477 ns, channels and die ratio pass.

The top's own tree is now the skew's cause. The partitions' registers sit at 4.095 to 4.481 ns, and the
top's ungated mean was aimed at their middle, but the gated result FIFO registers, balanced with delay
cells at the clock tree stage, arrive up to 6.008 ns after routing and the round's clock slew buffers.

Second closing round
--------------------

The second round (repeaters at 300 um on long nets of failing paths, timed with the parasitics of a
timing run on the first round's database) ran to its end. A sign-off subset on its database
(top-close6-3: timing, electrical, clocks, grid, parasitics and the layout checks) read setup -1.393 ns
on 18 endpoints (TNS -5.00 ns), the same bank 3 path, every electrical item met, and hold met in both
modes. But its parasitics check failed: ``1 of 48809 loaded nets have no or partial parasitics
(unrouted or open?): partition_clock_root_net``, the net from the partition tree's root to its two
middle buffers. The round left the partition clock open, so its database is not used and the figures
of this route are the first round's (top-full-6). The cause was not looked into in this session.
