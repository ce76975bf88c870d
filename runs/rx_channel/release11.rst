Partition run rel-11
====================

rel-11 lays out the partition with the repairs since rel-10: ``fifo_ovf`` high while the lane side
drops samples, restart tags of frames in flight cancelled by a restart pop, and the cell grid's Metal5
straps (runs/rx_channel/metal5_grid.rst). A clean clone of a013e1d with an empty build folder ran
``make rx_channel-abstract NUM_CORES=6 RX_NUM_CORES=6`` (07:37 to 09:22, route 25 min). Global
route had no overflow (Metal5 4.6% used).

Closing rounds
--------------

The first closing sign-off read setup -0.014 ns on one lane input (``adc_data[2]`` to
``capture_q[2]``) and hold -0.050 ns at fast on 12 write data pins of the 64-word delay memory. The
first round (hold margin 0.08 ns) changed 341 nets. Its sign-off read hold -0.001 ns at fast on one
pin, ``u_fft.u_delay64.u_sram.u_sram/A_DIN[15]``, which the second round did not repair at a hold
margin of 0 nor of 0.02 ns: repair_timing ends on its own parasitic estimates, which read that pin at
+0.025 ns, and changed nothing.

eco.tcl now reads sign-off's parasitics again after repair_timing and puts a delay cell in front of
each pin that still misses (53c63b7). Its first delay cell sat beside the driver and broke
the memory pin's slew limit in the next sign-off run (0.712 ns against 0.595 ns), so at a memory pin
driven by a buffer the delay cell now goes in front of that buffer (b5a6b02). The
second round was run again by hand on the first round's database with its sign-off parasitics
(``make rx_channel-eco2-run`` and ``make rx_channel-abstract-run``, 10:32 to 10:46):

.. code-block:: text

   worst slack min -0.001
   eco: delay cell in front of place7564/A for u_fft.u_delay64.u_sram.u_sram/A_DIN[15]
   eco: 8 nets changed, wires of 3 removed

The checkout was pulled to f837f72, with the eco.tcl of b5a6b02, before the second round was run again, for the partition bench
of that commit. Its bench description changed, which scripts/stage.py counts among the synthesis
stage's inputs, so an attempt to rerun the round through make began to redo synthesis and was stopped.
The stage stamps are gone, and the rounds after that ran through the make targets that the stages
call.

runs/rx_channel/rel11_route.png shows the routed partition.

Sign-off
--------

The full run (``signoff run signoff/rx_channel.toml -j 4 --record``, 10:52 to 11:42) passed 25
checks, every layout, timing and function check among them, and failed size, equiv and gatesim
with an error: the synthesized netlist ``1_2_yosys.v`` was missing, because the stopped rerun of
synthesis had deleted it. Synthesis was run again alone (``make rx_channel-synth``, the same RTL,
33,956 cells), and ``--only size,equiv,gatesim`` then passed all three (equiv 6 of 6, gatesim 20 of
20). A second full run on the restored folder (``-j 12 --record``, own output folder, from 11:49)
ended with **SIGNOFF PASS, 28 checks passed** once its drc had passed (1,994 s). A third full run
(``-j 4 --record``, into ``build/signoff_runs/rx_channel``, where the top's levels check reads it,
13:51 to 14:32, checkout at 4b96378, whose partition sources, settings and scripts are those of
the layout) gave the same verdict and figures.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 374 s
   PASS  electrical   19 of 19 items passed, 373 s
   PASS  lvs          10 of 10 items passed, 780 s
   PASS  ir           2 of 2 items passed, 2248 s
   PASS  mutants      3 of 3 items passed, 2544 s
   PASS  drc          3 of 3 items passed, 2957 s
   ERROR gatesim      10 of 11 items passed, 2293 s
           error synth/build: files.synth: there is no file build/rx_channel/results/ihp-sg13g2/rx_channel/base/1_2_yosys.v
   figures: ... cell_area_um2=5.4826e+05 ... power_mw=54.821 period_ns=7.5 setup_slack_ns=0.17957 hold_slack_ns=0.005202 ...
   SIGNOFF FAIL rx_channel (not signed off): 25 passed; failed: gatesim, size, equiv; ...

   PASS  equiv        6 of 6 items passed, 42 s
   PASS  gatesim      20 of 20 items passed, 120 s
   figures: synth_cells=33956

   (third full run)
   PASS  slack        42 of 42 items passed, 251 s
   PASS  electrical   19 of 19 items passed, 248 s
   PASS  lvs          10 of 10 items passed, 770 s
   PASS  gatesim      20 of 20 items passed, 2429 s
   PASS  drc          3 of 3 items passed, 2552 s
   PASS  mutants      3 of 3 items passed, 2604 s
   figures: synth_cells=33956 ... power_mw=54.821 period_ns=7.5 setup_slack_ns=0.17957 hold_slack_ns=0.005202 ...
   SIGNOFF PASS rx_channel: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Against rel-10 (commit dbf282c): setup +0.180 ns (rel-10 +0.292 ns), hold +0.005 ns at fast
(+0.031 ns), 54.821 mW (54.761 mW), cell area 548,260 um2 (544,350 um2).
