rel-12: the top of main's design on rel-11's partition
========================================================

Run
---

The checkout that built rel-11's partition (runs/rx_channel/release11.rst), pulled to 4b96378 with
its build folder kept, ``make alwar_rx-closed NUM_CORES=11`` from 13:47. The partition's sources,
settings and scripts at 4b96378 are those of rel-11's layout, so the top read rel-11's views
(written one corner a session from the routed partition). Against rel-11's first top run
(f837f72, which stopped in its global route) the top differs in:

- 2713c98 (merge), the gather: above queue depth 4 it queues walk pairs and holds the header until
  the queue and the raw entries are full. At the chip's depth of 2 the hardware is unchanged.
- 5e9cadd, pop control: the catch-up pop reads the previous cycle's lead from a register. rel-11's
  top had missed setup by 0.878 ns at placement on ``u_registers.lane_reset_q`` to
  ``u_accumulator.u_pop.credit``, 46 cells deep (membership, the fewest credit of the settled
  members, the lead compare, the catch-up pop and the credit update in one cycle).
- 4b96378, route stage: no buffer is removed inside an incremental global route. rel-11's top had
  stopped in the global-route stage's repair after removing ten buffers, with GRT-0013 (a net
  missing from FastRouteCore when the routes of the two nets a removed buffer joined were merged).

Stage times
-----------

=========================  ==========  ===============================================================
Stage                      Time        Notes
=========================  ==========  ===============================================================
synthesis                  1 min
floorplan to tree          16 min      11 threads
global route               12 min      setup repair on 2 endpoints (placement parasitics)
detailed route             49 min      with the pre-route repair and the antenna hook: 0 violations,
                                       3,199,573 um, 0 antenna violations after one round
final                      12 min      reports, GDS, chip GDS, clock reports
first closing sign-off     10 min      ``--only`` the closing checks, 4 jobs
closing rounds             43, 20, 18  minutes, each with its timing run or parasitics check
=========================  ==========  ===============================================================

Before the closing rounds
-------------------------

Placement: the worst paths before the flow's repair were reset recovery paths from
``u_reset_sync.stage2_q`` (-0.371 ns), none through the pop control; after the repair setup and
hold were met with ideal clocks. After the tree: setup +0.101 ns and hold +0.098 ns at slow (flow's
clock report, 4_cts_clock_func_slow), core_clk flops at 4.240 to 4.628 ns. The detailed route's
session, repairing with global-route parasitics (grt_repair.tcl), read:

.. code-block:: text

   [INFO FLW-0682] before repair: setup -0.767 ns, TNS -5.732 ns, hold -0.075 ns (global-route parasitics).
   [INFO FLW-0682] after design: setup -1.065 ns, TNS -34.302 ns, hold -0.075 ns (global-route parasitics).
   [INFO FLW-0682] after setup: setup 0.023 ns, TNS 0.000 ns, hold -0.075 ns (global-route parasitics).
   [INFO FLW-0682] after hold: setup 0.023 ns, TNS 0.000 ns, hold 0.051 ns (global-route parasitics).

Sign-off's closing checks on the routed top (top_close1, 4 jobs):

- setup -0.729 ns at slow on 30 of 11,739 endpoints (TNS -6.372 ns), the result FIFO's read
  pointer to its head register (rel-10: -1.115 ns on 60);
- hold -0.014 ns at fast on one scan data pin in the result FIFO, and in shift mode -0.242 ns at
  slow from ``scan_in[3]`` to the first SPI synchronizer stage's scan input (rel-10: -0.293 ns, the
  same pin);
- electrical: 10 pins over the slew limit at slow, the ``scan_mode`` pad's core output (3.438 ns
  against 1.2 ns) and antenna diodes at partition inputs (``partition_diode140/A`` 3.712 ns);
- crossings: 56 unlisted crossings in shift mode, from ``adc_data*`` into the partitions' lane
  inputs. scan_en is free in shift mode since 705d85e, so the capture path from the lane pins is
  live there. The partition's functional view hangs the lane capture flops on adc_clk, to which
  the shift constraints give core_clk's waveform. 4bf135a lists the path (scheme other, shift mode
  only, the reason in signoff/alwar_rx.toml), and ``--only crossings`` on the same layout passed.

Closing rounds
--------------

======================  ===========================  ===========================  ===========================
Sign-off timing run     setup, func, slow            hold                         electrical
======================  ===========================  ===========================  ===========================
routed (top_close1)     -0.729 ns, 30 endpoints      -0.242 ns (shift, slow)      10 pins over slew
round 1 (top_close2)    +0.0127 ns                   +0.0575 ns (fast)            22 pins over slew, all
                                                                                  antenna diodes
round 2 (top_close4)    -0.0109 ns, 1 endpoint       met                          19 of 19
======================  ===========================  ===========================  ===========================

The first round moved cells beside the memories, repaired shift-mode hold (12 buffers) and then
setup (29 cells upsized, 5 pin swaps; its own timer -0.729 to +0.018 ns). The second round put
22 repeaters on ``eco_drive023124``'s net to the partitions' pins and upsized its driver, which
cleared the diodes' slew, and its parasitics check passed, so its layout stands. Its one setup
miss is a bank write data pin (``u_accumulator.u_bank0.stage2_data[20]`` to the memory's
``A_DIN[55]``).

The third round repaired the one miss (its own timer -0.011 to +0.020 ns: two hold delay cells
swapped for buffers, two repeaters on long nets, 10 nets changed), and its parasitics check passed,
so its layout stands. The closing target ended with "the third round's layout stands" at 16:52.

Full sign-off
-------------

The checkout was pulled to 69b99db, whose RTL, constraints and flow are those of the layout and
whose sign-off description lists the lane data's capture crossing and whose top bench has the
reworked ``rejoin``. ``signoff run signoff/alwar_rx.toml -j 12 --record`` (16:52 to 17:46), with the
partition's third full run in ``build/signoff_runs/rx_channel``: **SIGNOFF OPEN**, 29 checks passed,
only the routing 'tool:' row open (the 103 bond pads on TopMetal2, 0 um of signal wire there).
runs/alwar_rx/rel12_signoff.txt holds the verdict lines and runs/signoff.csv the figures.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 143 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  crossings    9 of 9 items passed, 177 s
   PASS  gatesim      22 of 22 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1454 s
   PASS  mutants      3 of 3 items passed, 1753 s
   PASS  lvs          28 of 28 items passed, 1850 s
   PASS  drc          3 of 3 items passed, 3255 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=7.9045e+05 wire_length_um=3.207e+06 power_mw=281.43 period_ns=7.5 setup_slack_ns=0.020584 hold_slack_ns=0.057492 ...
   SIGNOFF OPEN alwar_rx (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

============================  ==============================  ==============================
Figure                        rel-10 (fce3673)                rel-12 (4b96378)
============================  ==============================  ==============================
setup, func, slow             +0.0098 ns                      +0.0206 ns
hold, fast                    +0.0528 ns                      +0.0575 ns
shift setup, slow             +3.593 ns                       +3.593 ns
cell area                     781,270 um2                     790,452 um2
power                         281.58 mW                       281.43 mW
closing rounds                two                             three
============================  ==============================  ==============================

runs/alwar_rx/rel12_route.png shows the routed top after the third round.

Project reports
---------------

``make reports`` on the final databases (the top's first pass with the flow's netlist, then again
with sign-off's layout netlist, which holds the antenna diodes that the flow's netlist leaves out and
the extraction has): flat timing over both levels met, setup +0.0848 ns at slow and hold +0.0453 ns
at fast in functional mode (+3.5935 and +0.0453 ns in shift); lane window, core_clk tree, result pin
spread, floorplan and scan shift pass. The static drop split by level (from sign-off's ir runs of both levels): top VDD 1.386% and VSS
1.448% against 2.5%, with the partition's 0.119% and 0.152% a total of 1.505% and 1.600% against 3%.
The summary of the second pass is runs/reports/rel12_top_summary.txt.

``make views`` on the same checkout read back all 20 hand-off views (``VIEWS PASS: 20 of 20``; the
manifest marks the tree dirty, for runs/signoff.csv, which the sign-off runs had written). Both
constraint files of the top read back at three corners without a warning (func setup 0.021 ns at slow,
hold 0.057 ns at fast). Not done: a run of both levels from a clean clone in one piece.
