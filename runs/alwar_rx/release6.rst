rel-6: the top from synthesis with the two-cycle angle (d5bc914), to full sign-off
==================================================================================

Run
---

``make signoff NUM_CORES=11`` on d5bc914 in rel-5's build folder, from 20:04. The partition's stages
were kept by scripts/stage.py (their inputs unchanged since rel-3, built at 12 threads); the top ran
from synthesis, since rtl/gather.sv changed. The run was stopped in the second closing round so that
the work could be committed, and went on from there with the same command the next day (below). It is
not a clean-clone run (see rel-7 in runs/README.rst for that).

Stage times (11 threads)
------------------------

=========================  ==========  ===============================================================
Stage                      Time        Notes
=========================  ==========  ===============================================================
synthesis to tree          about 10 m  placement repair meets setup with ideal clocks; after the tree
                                       the worst core_clk endpoints are the gather's raw-entry clock
                                       gates (-0.59 ns) and bank 2's ``A_DIN[63]`` (-0.30 ns)
route                      2 h 33 m    global route and repair 20 m 46 s (no setup miss found; hold
                                       repair from -0.685 ns on 565 endpoints, bank write data, to
                                       -0.079 ns, short of its 0.1 ns margin); detailed route clean after 12
                                       iterations in 1 h 37 m, of which the 5th took 48 m 30 s on one
                                       tile with one violation; 3,390,375 um, 322,219 vias; antenna
                                       hook: 26 nets and 46 diodes, then 2 nets and 3 diodes, each
                                       routed clean again (27 m and about 15 m)
final                      about 12 m  flow database: core_clk setup -2.00 ns (bank 2 ``A_DIN[54]``)
first closing sign-off     8 m 34 s    see below
=========================  ==========  ===============================================================

The route took 2 h 33 m against rel-5's 56 m (8 detailed route iterations in 33 m). The difference is
the 5th iteration's single slow tile and the two antenna rounds' reroutes; the placement is new
(new synthesis), so no two runs share their hard tiles.

First closing sign-off run (top_close1, before any round)
---------------------------------------------------------

``signoff run signoff/alwar_rx.toml --only timing,placement,macros,grid,routing,antenna,structure,crossings
-j 4`` (signoff 1.6d), on the final stage's layout:

=================================  ==============================  ==============================
Figure                             rel-5 (44f95ee)                 rel-6 (d5bc914)
=================================  ==============================  ==============================
setup, func, slow                  -3.794 ns, 479 endpoints,       -2.357 ns, 245 endpoints,
                                   TNS -325.7 ns                   TNS -173.5 ns
hold, shift, slow                  -0.400 ns                       -0.361 ns (2 endpoints, scan_in
                                                                   to the SPI pin synchronizer)
routing check                      4 same-net spacing violations   0 violations; only the
                                   on the clock trunk, and the     'tool:' top_layer row (the 103
                                   'tool:' top_layer row           bond pads)
wire length                        3,692,830 um                    3,390,576 um
electrical                         19 slew and 12 capacitance      slew and capacitance pins over
                                   pins                            at every corner (worst
                                                                   ``place18155/X`` 703 fF in
                                                                   shift at slow, a partition
                                                                   input diode at 4.045 ns slew)
clock pin slew                     218 ps                          156.2 ps at typical (2 pins)
=================================  ==============================  ==============================

Of the 245 failing endpoints, 152 are the four banks' write data pins (bank 1: 43, bank 3: 40, bank 0:
36, bank 2: 33), 19 the map table, 13 the pop logic. The gather's angle register has +2.787 ns. Its new
first step (``product_low_q``) misses by up to -1.366 ns here, and the path shows why: of its 7.77 ns
from the clock pin, three unbuffered nets take 3.1 ns (a ``buf_2`` driving 324 fF, 0.87 ns; an XNOR
driving 118 fF, 1.26 ns; a NAND driving 129 fF, 0.97 ns). The logic itself is six XOR stages and a
short carry; the first closing round buffers and sizes such nets (a scratch STA on the same layout and
parasitics, ``report_checks -to u_gather.product_low_q[15]``).

So before the rounds the trunk's spacing fault is gone at the route stage (6c2bd96) and the setup miss
is down by a third against rel-5 at the same point, bank write data leading.

After the first closing round (top_close2, sign-off's timing check)
-------------------------------------------------------------------

``signoff run signoff/alwar_rx.toml --only timing -j 4`` on the first round's layout (eco1: 23:32 to
00:25, including its report, GDS and fill):

=================================  ==============================  ==============================
Figure                             rel-5 after round 1             rel-6 after round 1
=================================  ==============================  ==============================
setup, func, slow                  -2.646 ns, 79 endpoints,        -0.332 ns, 45 endpoints,
                                   TNS -46.9 ns                    TNS -5.65 ns
hold, both modes, every corner     (shift hold met)                met (the slack check's only
                                                                   failing item is setup)
clocks                             pass                            pass
electrical                         10 slew pins (partition input   slew on two partition input
                                   diodes), 3 capacitance pins     diodes (partition_diode141 and
                                                                   284, 3.925 ns in shift at
                                                                   slow against 2.507 ns)
=================================  ==============================  ==============================

The 45 failing endpoints: 37 bank write data pins (bank 3: 16, bank 2: 10, bank 0: 9, bank 1: 2;
worst bank 0 ``A_DIN[63]`` -0.332 ns from ``read_data[33]``), the correction's second multiplier (3)
and its ``first_y`` / ``second_y`` registers, the gather's ``product_low_q[15]`` (-0.155 ns, from
``tone_q[0]``), one raw-entry register and one map table endpoint. In rel-5 the second round took
setup from -2.646 to -0.268 ns and cleared the diode slew pins.

Rounds 2 and 3 and the full sign-off runs (continued 26 December, 00:59 to 03:15)
---------------------------------------------------------------------------------

``make signoff NUM_CORES=11`` in the same build folder went on from the second round, the finished
stages kept. Sign-off's timing check after each round (top_close3 and top_close4 time the same
second-round layout, top_close5 the third round's, whose parasitics check passed so that it stands):

=================================  ==============================  ==============================
Figure                             after round 2                   after round 3
=================================  ==============================  ==============================
setup, func, slow                  -0.190 ns, 16 endpoints,        -0.153 ns, 5 endpoints,
                                   TNS -0.95 ns                    TNS -0.39 ns
hold, other corners, shift         met                             met
=================================  ==============================  ==============================

After round 3 the five failing endpoints are the correction's second multiplier (``second_x[1]`` to
``u_multiplier_second.low_q[18]``, -0.153 ns; ``low_q[20]`` -0.084; ``low_q[16]`` -0.035), the
gather's ``product_low_q[15]`` (-0.102 ns) and bank 2 ``A_DIN[54]`` (-0.014 ns). Rounds 2 and 3 took
the bank write data from 37 failing pins to one.

Full sign-off (signoff 1.6d), the two levels side by side as d5bc914 runs them:

- ``rx_channel``: **SIGNOFF PASS** (29 checks), as rel-3.
- ``alwar_rx``: **SIGNOFF FAIL**, 23 checks pass (electrical 19 of 19, every corner and both modes of
  hold among the timing items, clocks, antenna, structure, crossings, grid, equiv, gatesim, rtl,
  bench 15 of 15, coverage, mutants, macros, placement, size, goals). Open: slack (the setup figure
  above) and the routing check's 'tool:' row (103 bond-pad nets on TopMetal2, as before). Failed:
  drc, lvs, power, ir and levels stopped with "macro.report: there is no file
  build/signoff_runs/rx_channel/report.json": the top's run reached them while the partition's run
  beside it had not written its report yet. That ordering is a fault of d5bc914's sign-off recipe;
  46d7b60 runs the partition's sign-off beside the top's flow and starts the top's only after it.
  These five checks therefore have no result on rel-6. Record: the wire length, 3,409,600 um, is
  outside the recorded 3,646,900 um +/- 72,900, and power was not measured.

The five checks without result were run again on the same layout once the partition's report
existed, ``signoff run signoff/alwar_rx.toml --only drc,lvs,power,ir,levels -j 4 --out
build/signoff_runs/top_checks`` (03:47 to 04:53): all five pass. drc 3 of 3 (591 KLayout rules and
density, 0 markers), lvs 28 of 28 (126,493 instances, 48,071 nets, 107 ports, no open or short),
power 281.09 mW, static drop 1.388% (VDD) and 1.452% (VSS) against the top's 2.5%, and levels
(the partition's report says PASS). So on rel-6 every check of the top passes but setup and the
routing check's 'tool:' row, and the record.

The project's reports on rel-6 ran after the sign-off runs (runs/reports/rel6_top_summary.txt): all
pass but flat setup (as at sign-off) and the IR report, which found no ir result in the first run.
The hand-off views followed: 20 of 20 read back.
