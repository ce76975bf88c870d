rel-14: the top laid out again against timing views that hold at the top's edges
================================================================================

Why
---

rel-13's project reports timed both levels flat with sign-off's extraction at each corner and missed
setup at slow by 0.119 ns on one endpoint, ``u_reset_sync.stage2_q`` to
``u_chan3/u_fft.u_gate.u_cell/GATE``, while sign-off's top timing through the partition's views met
it. The path in rel-13's layout (flat, slow, sign-off's extraction) reaches ``u_chan3/core_rst_n``
at 7.359 ns with a 0.391 ns transition and the gate at 9.539 ns; the slow view's setup arc of
``core_rst_n`` was 1.915 ns. The views had been written from the flow's one extraction and with sharp
input edges. On the same partition layout (probing ``write_timing_model`` sessions, files not in the
repository) the arc reads:

=============================================  ============
View written with                              setup arc
=============================================  ============
flow's extraction, sharp edge (rel-13)         1.915 ns
flow's extraction, 0.4 ns input transition     2.080 ns
sign-off's slow extraction, sharp edge         2.009 ns
sign-off's slow extraction, 0.4 ns             2.174 ns
=============================================  ============

``write_timing_model`` takes setup arcs at the ``-max`` input transition and hold arcs at the
``-min`` one (the same session with ``-max 0.4 -min 0`` gave 2.080 ns for setup and rel-13's
0.921 ns for hold).

Change
------

Commit c095356: ``rx_channel-abstract`` first runs ``signoff run signoff/rx_channel.toml --only
parasitics`` on the final partition (build/signoff_runs/rx_views, 80 s), and each corner's view reads
that run's extraction of its corner. Setup arcs are taken at an input transition of 0.6 ns and hold
arcs at a sharp edge, and every data input of the views states ``max_transition : 0.6``, so that the
top's repair and sign-off's electrical check hold the top's wires to the transition that the arcs
assume. The session fails when a loaded driver has no parasitics (seen to fail on a copy of the slow
extraction cut after half its nets: "abstract: FAIL 17563 loaded drivers without full parasitics",
run abstract-negative-14). The check that every data input got its ``max_transition`` was not seen to
fail. The new slow view's ``core_rst_n`` setup arc is 2.255 ns, and rel-13's top timed with it (a
probing sta session with rel-13's layout netlist and extraction) reads -0.112 ns on the path, within
0.007 ns of the flat figure; nine partition pins of rel-13 (``scan_en`` of all four, ``lane_pop`` and
``scan_in`` of ``u_chan1``, ``lane_rst`` and ``scan_mode`` of ``u_chan2``) were over the new limit,
by up to 0.81 ns.

With the limit on the pins, the timing-driven global placement put one to four repeaters on each
chip ``scan_in`` net before its partition pin, and the scan stitching stopped with FLW-0403
("u_chan0/scan_in[0] is not fed by scan_in[0]"). ``flow/alwar_rx/scan_chains.tcl`` now walks back
from the pin through such repeaters to the pad's net and removes them when the pin moves onto its
chain's lockup latch (FLW-0405 lists them: 1 to 4 a chain in this run).

Run
---

In a checkout of the views branch at the path of rel-13's clone, with a copy of rel-13's build folder,
so that the stage keys of the partition matched and its flow, closing rounds and layout were kept
(scripts/stage.py counts the absolute paths of the memory views among a stage's inputs, so a checkout
elsewhere would have redone the partition). ``make signoff NUM_CORES=11 RX_NUM_CORES=6
SIGNOFF_RX_JOBS=3`` wrote the new views, ran the partition's full sign-off and stopped at the top's
placement on FLW-0403. After the scan fix, ``make alwar_rx-closed NUM_CORES=11`` laid out the top, and
the rest of the ``signoff`` target ran by hand in its order: the top's full sign-off, ``make reports``
with sign-off's extraction at each corner, ``make views`` and ``make reports-selftest
reports-xcheck``. The top's synthesis ran again (the design description's bench list changed since
rel-13); its netlist feeds the same layout flow.

=========================  =============  ======================================================
Stage                      Time           Notes
=========================  =============  ======================================================
partition views            03:20 - 03:22  sign-off extraction (80 s), three corners
partition sign-off         03:25 - 03:57  3 jobs, beside the top's flow, same layout as rel-11
top synthesis and place    03:25 - 03:42  the first placement stopped on FLW-0403 at 03:37
top flow to GDS            03:38 - 04:53  11 threads, beside bench builds of 1 to 4 threads
top closing                04:53 - 05:34  one round; the check after it left nothing to repair
top sign-off               05:35 - 06:27  11 jobs
reports and views          06:27 - 06:57  reports fail on the core_clk budget only (below)
self-tests                 06:57 - 07:08  ``make reports-selftest reports-xcheck`` pass
=========================  =============  ======================================================

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - rel-13 (rel-12's layout)
     - rel-14
   * - top, placement repair (setup)
     - +0.055 ns
     - -0.042 ns at ``u_chan2/adc_data[0]`` (lane data; the views' lane setup arcs grew by 0.24 ns)
   * - top, global route repair
     - +0.014 ns
     - +0.006 ns
   * - top, first closing check (setup, hold)
     - -0.729392 ns, -0.241923 ns
     - -0.937874 ns (46 endpoints, ``u_interval.outstanding`` to ``u_gather.gather_slot``),
       -0.201983 ns
   * - top, after round 1 (setup, hold)
     - +0.012673 ns (diodes over slew)
     - +0.013113 ns, +0.057359 ns, nothing left to repair; rounds 2 and 3 not run
   * - partition sign-off
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 29 passed (the same layout and figures)
   * - top sign-off
     - SIGNOFF OPEN, 30 passed, only routing open (setup +0.020584 ns, hold +0.057492 ns, 281.43 mW,
       790,452 um2)
     - SIGNOFF OPEN, 30 passed, only routing open (setup +0.013113 ns, hold +0.057359 ns, 281.67 mW,
       791,420 um2; gatesim 24 of 24 with ``catch_up``, drc 3 of 3, lvs 28 of 28, record within 2%)
   * - flat timing over both levels, func slow
     - setup -0.1194 ns (the reset into ``u_chan3``'s clock gate)
     - setup +0.0131 ns (``u_bank1`` read data); the reset into ``u_chan3``'s clock gate +0.786 ns
   * - flat hold, fast; shift setup and hold
     - +0.0052 ns; +3.5926 ns, +0.0052 ns
     - +0.0052 ns; +3.5929 ns, +0.0052 ns
   * - core_clk, top outside the partitions' span (slow, limit 0.25 ns)
     - 0.200 ns
     - **0.267 ns, over** (0.043 ns early, 0.223 ns late)
   * - lane window at slow (setup, hold)
     - from rel-12's report: +0.792 to +0.942 ns, +0.819 to +0.943 ns
     - +0.901 to +1.000 ns, +0.787 to +0.833 ns

The top's sign-off verdict lines are in runs/alwar_rx/rel14_signoff.txt and runs/alwar_rx/rel14_route.png
shows the routed top after its closing round. The record check compared this run's figures with
runs/signoff.csv, which holds rel-12's, and found them within 2%; the file was not rewritten.

Project reports
---------------

``make reports`` read sign-off's layout netlists and sign-off's extraction at each corner. Every
partition report passes. At the top, flat timing passes in both modes at both corners:

.. code-block:: text

   FIGURE setup_wns_alwar_rx_func_slow_ns 0.0131
   FIGURE hold_wns_alwar_rx_func_fast_ns 0.0052
   FIGURE setup_wns_alwar_rx_shift_slow_ns 3.5929
   FIGURE hold_wns_alwar_rx_shift_fast_ns 0.0052
   FAIL core_clk_top_outside_alwar_rx_func_slow_ns 0.2666 (limit 0.25, 0.043 early and 0.223 late)
   PASS core_clk_skew_alwar_rx_func_slow_ns 0.5097 (limit 0.7, flops only)

The core clock report fails one budget: the top's registers span 3.981 to 4.491 ns and the
partitions' registers 4.025 to 4.268 ns at slow (rel-13's report on rel-12's layout: 4.026 to 4.490
and 4.041 to 4.306 ns). The partitions' registers come up to 0.038 ns earlier while the top's latest
stays at 4.49 ns. A probing sta session on both layouts (flat, slow, sign-off's extraction) reads the
partitions' clock pins at 2.298 to 2.312 ns against rel-12's 2.314 to 2.351 ns, each buffer of the
branch (``partition_clock_root``, ``_north``, ``_south``, ``partition_clock_u_chanN``) passing its edge
0.01 to 0.03 ns sooner; the tree stage's balancing put no delay cells on the branches in either run. At fast the
part is 0.065 ns, and the whole tree's skew meets its 0.7 ns at both corners. It is listed in
signoff/pending. Every other top report passes: lane window, result pin spread (0.538 ns slow), the
partitions' spread and branch mismatch, floorplan, IR split (totals 1.506% VDD, 1.601% VSS) and scan
shift. ``make views`` read back all 20 hand-off views (``VIEWS PASS: 20 of 20``, clean tree at
1148c07).

Not checked
-----------

rel-14 was not rebuilt from a clean clone; rel-13 showed that one command rebuilds a layout figure for
figure at these thread counts, and the flow scripts changed since then only in the views and the scan
stitching. The GDS was not compared with any earlier one.
