rel-8: the first run with the arithmetic mapped module by module and the global route timed with wire
======================================================================================================

Run
---

``make signoff NUM_CORES=11 RX_NUM_CORES=12`` on b288508, in the clone of rel-7 (a clean checkout of
2516594, pulled to b288508), from 03:14. scripts/stage.py kept the partition's stages, whose inputs
are unchanged since that clean clone built them (rel-7, 65 min at 12 threads). The top ran from
synthesis, since 46d7b60 and b288508 change its synthesis script and its tree and route hooks.

Stage times (11 threads)
------------------------

=========================  ==========  ===============================================================
Stage                      Time        Notes
=========================  ==========  ===============================================================
synthesis to tree          about 11 m  the same databases as exp13 at 4 threads (cell area 691,958 um2
                                       after placement repair, 919 hold cells at the tree); core_clk
                                       setup +0.05 ns after the tree
route                      about 60 m  global route 14 m 53 s (18 setup misses repaired, no hold
                                       miss, as exp13 try3); detailed route and antenna hook 44 m 30 s,
                                       0 violations, 3,351,304 um, 314,784 vias, antenna hook one
                                       round, 0 violations after it
final                      about 12 m  flow database: core_clk setup -0.99 ns (the rotation's
                                       ``first_q[33]``), rel-6 -2.00 ns (bank 2 ``A_DIN[54]``)
first closing sign-off     8 m         see below
=========================  ==========  ===============================================================

The detailed route took 45 min against rel-6's 2 h 20 min with its antenna reroutes: the global
route's repair no longer adds hundreds of delay cells to the bank paths.

Partition sign-off
------------------

``signoff run signoff/rx_channel.toml -j 4``, run beside the top's flow as 46d7b60 has it:
**SIGNOFF PASS**, 29 checks, the same figures as rel-3 (setup +0.292 ns, hold +0.031 ns, 54.76 mW).

First closing sign-off run (top_close1, before any round)
---------------------------------------------------------

=================================  ==============================  ==============================
Figure                             rel-6                           rel-8
=================================  ==============================  ==============================
setup, func, slow                  -2.357 ns, 245 endpoints,       -1.489 ns, 153 endpoints,
                                   TNS -173.5 ns                   TNS -60.1 ns
worst class                        bank write data (152 of 245)    the rotation's sum (9), the
                                                                   gather's raw-entry registers
                                                                   (66), bank write data (33)
hold                               shift -0.361 ns                 func fast -0.077 ns (51
                                                                   endpoints, partition bin data
                                                                   into the receive registers),
                                                                   shift slow -0.486 ns (scan_in
                                                                   to the SPI pin synchronizer)
clock pin slew at typical          156.2 ps (2 pins)               207.5 ps (23 pins, the result
                                                                   FIFO's gated clocks)
=================================  ==============================  ==============================

The rotation's worst path is ``u_multiplier.product[14]`` to ``first_q[33]``: the register drives
228 fF (1.27 ns), then a ripple of about 30 gates (runs/alwar_rx/synth_timed.rst, after rel-8's
route). The raw-entry registers take ``u_gather.state[2]`` through a decode whose two nets carry
87 fF and 63 fF (0.88 ns and 1.16 ns). The first closing round buffers such loads. The result FIFO's
gated clocks are where the clock pre-route's own global route reported vertical congestion (usage
315 against 30 on one edge).

After the first closing round (top_close2, sign-off's timing check)
-------------------------------------------------------------------

``signoff run signoff/alwar_rx.toml --only timing -j 4`` on the first round's layout (eco1 from
04:49, the check done at 05:38):

=================================  ==============================  ==============================
Figure                             rel-6 after round 1             rel-8 after round 1
=================================  ==============================  ==============================
setup, func, slow                  -0.332 ns, 45 endpoints,        **-0.002 ns, 1 endpoint**
                                   TNS -5.65 ns                    (TNS -0.002 ns)
hold                               met                             met, +0.040 ns at fast in both
                                                                   modes
clocks                             pass                            pass (the 23 clock pins over
                                                                   150 ps are fixed)
electrical                         slew on two partition input     slew on 8 partition input diodes
                                   diodes                          (partition_diode142/A 3.891 ns
                                                                   at slow against 2.507 ns)
=================================  ==============================  ==============================

The one failing endpoint is the rotation's ``first_q[33]`` from ``u_multiplier.product[15]``
(-0.002 ns; ``first_q[32]`` +0.005 ns, then ``u_correction.first_y[0]`` +0.029 ns and bank 2
``A_DIN[50]`` +0.039 ns). The second round found that endpoint alone failing and put four repeaters
on its 1,099 um net from ``product[15]`` and one on a 240 um net after it. In rel-6 the second round
also cleared the partition input diodes' slew.

After the second round (top_close3, the round's own parasitics and timing check, 06:03):

=================================  ==============================  ==============================
Figure                             rel-6 after round 2             rel-8 after round 2
=================================  ==============================  ==============================
setup, func, slow                  -0.190 ns, 16 endpoints,        -0.246 ns, 4 endpoints,
                                   TNS -0.95 ns                    TNS -0.73 ns
=================================  ==============================  ==============================

The second round made the rotation's sum worse: ``first_q[33]`` from -0.002 to -0.246 ns, with
``first_q[32]`` and ``first_q[31]`` joining it, after the four repeaters on the 1,099 um net of
``product[15]``; the fourth endpoint is bank 1 ``A_DIN[25]`` (-0.088 ns). The round's parasitics
check passed, so its layout stands and the third round starts from it. The product register lies
1.1 mm from the adder that it feeds, and the adder itself is a ripple of about 30 gates (mapped
with the rest of the top, runs/alwar_rx/synth_timed.rst). A closing round cannot shorten that
logic, so the rotation module is the next one to map on its own.

The third round, the top's full sign-off, the reports and the views were not reached before the
stop. The build folder keeps every finished stage; the same command in the same clone goes on from
the third round.
