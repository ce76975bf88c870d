Soft blockages over the channels between the map memory and the bank rows (place-7c)
===================================================================================

Cause
-----

With the conditional-sum banks and the clock pre-route, the top's detailed route took 3 h 33 min and
17 iterations (rel-3-route-4, runs/alwar_rx/release3.rst), the last iterations on one thread, where
Release 1.0's whole top flow took 52 minutes. The router's violation reports (``5_route_drc.rpt-5``
and ``-10``) put the late violations in two places: 138 of the 186 left after the tenth iteration at
bank 0's north-west corner (x = 1,370 to 1,392 um, y = 1,240 to 1,259 um), the rest around the map
memory's west end (x = 2,044 to 2,117 um, y = 1,240 to 1,462 um), shorts and spacing on Metal2 to
Metal5. The same places held rel-2's global-route overflow (runs/alwar_rx/release2.rst).

Read from the tree database of rel-3 (``4_cts.odb``): the map memory sits in the middle of the band
between the bank rows, leaving two strips of 62.8 um between it and the bank rows' pin sides, each
with a 10 um row halo at both memories. The global placer filled those strips (x = 2,006 to 2,363 um)
to 54% and 53% of their area, 60% after the tree (hold buffers, the banks' BIST tie cells, the interval
control), which is most of the rows that the halos leave; the 80 x 40 um at the west end of each bank
row's pin side to 54% and 58% (62% and 71% after the tree). At bank 0's corner, the drivers of the
memory's low write data bits (``A_DIN[0]`` to ``[8]``, ``[32]`` to ``[37]``) sit west of the memory,
at x = 1,263 to 1,366 um.

Change
------

flow/alwar_rx/channel_blockages.tcl (PRE_GLOBAL_PLACE_TCL) puts soft placement blockages over the two
strips, 60 um past each end of the map memory, and over 80 x 40 um at the west end of each bank row's
pin side. Soft blockages keep global placement out; repair buffers may still go there.

Trial (place-7c)
----------------

On rel-3's floorplan (the flow of 2d9cc12) in a scratch clone at 3 threads, with the hook given to
the global placement step only, then the flow's placement repair, the tree step with the shift-mode
hold pass, the project's clock report and the route stage's global-route step
(``do-3_3_place_gp`` to ``do-5_1_grt``). Baseline: rel-3's own databases (rel-3-route-4, rel-3-route-5).

==========================================  ===========================  ===========================
Figure                                      rel-3                        place-7c
==========================================  ===========================  ===========================
Strips between map and bank rows (cell      54% / 53% (placement),       20% / 21%
area in the box)                            60% / 60% (tree)
Bank row west ends                          54% / 58%, 62% / 71%         22% / 32%
Placement HPWL after the shift hold pass    3.12 m                       3.30 m
Setup after placement repair                met                          met
Setup after the tree (project report)       -1.123 ns (TNS -3.925)       +0.005 ns
Hold after the tree                         +0.103 ns                    +0.090 ns
core_clk flops after the tree               4.093 to 4.581 ns            3.982 to 4.544 ns
Result pin spread (latest, slow)            0.588 ns                     0.576 ns
Global route: extra rounds to no overflow   34                           23
Global route: wire                          5,123,080 um                 4,375,728 um
Global route: demand (all layers)           582,731                      486,989
Global route runtime                        8 min 41 s (12 threads)      3 min 03 s (3 threads)
Repair on global-route parasitics: setup    no violation                 no violation
Repair on global-route parasitics: hold     met (at least +0.052 ns)     -0.012 ns on one scan input
                                                                         (bank 3 entry_data[5]/SCD),
                                                                         repair stopped at 0.1 margin
==========================================  ===========================  ===========================

The blockages cost 6% of placement wire and take 16% of the global router's demand and 15% of its
wire away, with fewer congestion rounds. Taken into the flow (79c921e). The hold figure at global
route is met by the closing round's hold repair or not, and is listed until a routed database shows
it.

Detailed route of the trial
---------------------------

The same scratch clone then ran the route stage's detailed route step (``do-5_2_route``) at 8 threads,
with the antenna hook of 64faa41 (flow/alwar_rx/drt_antenna.tcl), while the release run's own detailed
route of rel-3's placement (rel-3-route-5, 12 threads) was in its late iterations.

=========================================  ==========================  ==========================
Figure                                     rel-3-route-5 (12 threads)  place-7c (8 threads)
=========================================  ==========================  ==========================
Violations after each iteration            27,727, 7,820, 6,949,       22,561, 5,898, 5,189,
                                           2,211, 1,473, 948, 849,     254, 17, 14, 14, 0
                                           827, 739, 613, 183, 101,
                                           55, 53, 53, 53, 0
Iterations to clean                        17                          8
detailed_route command (``Took``)          10,996 s (3 h 03 min)       3,445 s (57 min)
Wire, vias                                 4,059,369 um, 337,329       3,693,588 um, 333,912
Antenna repair in the hook                 80 violations, 185 diodes   39 violations, 107 diodes
=========================================  ==========================  ==========================

After the trial's detailed route, the antenna hook took two rounds: 39 antenna violations and 107
diodes, the detailed route after them clean after five iterations (3,226, 235, 176, 9, 0); then 2
violations and 2 diodes, clean after four (121, 4, 4, 0); no antenna violation left, 1,438 s for the
hook. The whole route step (``do-5_2_route``) took 1 h 21 min 35 s at 8 threads.

The detailed route with the blockages converges in under half the iterations and a third of the
time at two thirds of the threads, on 9% less wire. Its iterations are not a repeat of what the
release run gives at 12 threads; that figure comes from the release run of 79c921e.

runs/alwar_rx/place7c.png is the trial's placement (``3_place.def`` drawn by flow/alwar_rx/picture.py):
the strips around the map memory in the middle of the bank block are left nearly empty.

Flow database of the trial
--------------------------

The scratch clone then ran the route stage's fill step and the flow's final steps (``do-5_3_fillcell``
to ``do-6_report``, 2 threads) and the project's clock report (flow/alwar_rx/report_clock.tcl) on its
``6_final.odb`` with the flow's extracted parasitics. No closing round and no sign-off run were made
on it. Figures at slow unless named:

- Setup: -3.187 ns in the functional mode (TNS -176.2 ns), all on bank write data: bank 0
  ``A_DIN[31]`` -3.19, ``A_DIN[25]`` -2.70, bank 2 ``A_DIN[31]`` -2.55 ns; the asynchronous group
  -0.30 ns (reset of ``u_pop.pop_position``). At fast +0.937 ns.
- Hold: +0.067 ns (functional, slow), +0.017 ns (functional and shift, fast); shift mode at slow
  -0.423 ns on one scan input of the SPI pin synchroniser (``u_spi_slave.u_pin_sync.stage1_q[2]/SCD``).
- core_clk at the top's 5,431 flops: 3.719 to 4.429 ns (spread 0.710 ns) at slow, 1.693 to 2.118 ns
  (0.424 ns) at fast; the four partition clock pins at 2.084 to 2.087 ns (slow), 0.980 to 0.984 ns
  (fast); memories' clock pins 4.089 to 4.419 ns. Result pins spread 0.544 ns (latest) and 0.469 ns
  (earliest) at slow.

The worst path (runs/alwar_rx/place7c_path.txt) runs from bank 0's read data flop ``read_data[5]``
to ``A_DIN[31]`` in 9.80 ns of data path: the flop's output drives 160 fF (slew 1.01 ns, 1.03 ns of
delay), then the add's block carries ripple through about 30 gates, and three hold delay cells
(``sg13g2_dlygate4sd3_1``, 0.69 ns each, 2.07 ns in all) sit on the path, two of them in the carry
chain itself. The route stage's repair put them in on global-route parasitics, where it found no
setup violation; with the extracted wires that slack is gone. So the bank paths' miss after routing
has three parts that can each be worked on: hold cells placed on shared logic of a setup-critical
path, the read data flop's long output net, and the block carry chain's length.

Sign-off's routing check on the trial's flow database
-----------------------------------------------------

``signoff run signoff/alwar_rx.toml --only routing -j 2`` in the scratch clone (698 s): 4 of 7 items
pass. ``top_layer`` reads 103 nets on TopMetal2, the bond pads as before (the 'tool:' row, unchanged
on this layout). New against rel-1: four spacing violations on the partition clock trunk, which is
drawn at double width under its non-default rule: three on Metal2 on ``partition_clock_north_net``
at (1,291.7, 1,631.1) um and one on TopMetal1 on ``partition_clock_root_net`` at (2,168.6,
1,338.0) um. The router's own count was 0. The antenna hook takes the trunk's rule off before its
repair, so the router's later rounds no longer know the trunk's width-dependent spacing; whether
that or the router's skipped LEF58 rules (sign-off's note) causes them was not traced. Wire length
3.690 m by sign-off's count.
