rel-13: both levels from a clean clone in one command
=====================================================

Run
---

A clean clone of commit 1e4bb1a with an empty build folder, ``make signoff NUM_CORES=11 RX_NUM_CORES=6
SIGNOFF_RX_JOBS=3`` from 20:57. The target runs the partition's flow and closing rounds, then the
partition's full sign-off beside the top's flow and closing rounds, then the top's full sign-off, the
project's reports and the hand-off views. The design, constraints and flow scripts at 1e4bb1a are those
of rel-11 and rel-12, so the run tells whether those layouts come back from the committed files alone.

They do, figure for figure. Every stage ran at the thread count of rel-11 and rel-12, and every figure
compared below is the same to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Figure
     - rel-11 and rel-12
     - rel-13
   * - partition, repair at global route
     - -0.278 ns, 826 buffers
     - the same
   * - partition, second closing check (setup, hold)
     - +0.179566 ns, -0.001022 ns
     - the same
   * - partition sign-off
     - SIGNOFF PASS (setup +0.17957 ns, hold +0.005202 ns, 54.821 mW)
     - SIGNOFF PASS, 29 passed, the same figures
   * - top, first closing check (setup, hold)
     - -0.729392 ns, -0.241923 ns
     - the same
   * - top, after rounds 1 and 2 (setup)
     - +0.012673 ns, -0.010876 ns
     - the same
   * - top sign-off
     - SIGNOFF OPEN (setup +0.020584 ns, hold +0.057492 ns, 281.43 mW, 790,452 um2)
     - SIGNOFF OPEN, 30 passed, only routing open, the same figures

The top's count of passed checks is 30 here against 29 in rel-12's full sign-off, because ``record``
passed here and was not applicable in rel-12's run. Every other check has the same outcome. The open
routing row is the 'tool:' row of signoff/pending (the 103 bond pads on TopMetal2).

Stage times
-----------

=========================  =============  ======================================================
Stage                      Time           Notes
=========================  =============  ======================================================
partition flow             20:57 - 21:54  synthesis to GDS, two closing rounds, views one corner
                                          a session
partition sign-off         21:54 - 22:23  3 jobs, beside the top's flow
top flow to GDS            21:54 - 22:44  11 threads
top closing                22:44 - 00:04  three rounds, each with its check run
top sign-off               00:04 - 00:59  11 jobs
reports and views          00:59 - 01:35  reports fail on flat timing only (below)
=========================  =============  ======================================================

The earlier estimate of about five hours came from runs that shared the machine with others; this one
shared it with CI trials and bench runs of four to eight threads and took four hours to the top's
sign-off.

Not checked
-----------

The layout picture of rel-12 stands for this run. The GDS was not compared with rel-12's byte for
byte; every figure of both sign-offs was.

Project reports
---------------

``make reports`` ran inside ``make signoff`` on sign-off's layout netlists and sign-off's extraction at
each corner. Every partition report passes (flat timing inside the partition, lane window, core_clk
tree, floorplan, IR, scan). At the top, flat timing over both levels misses setup in functional mode
at slow on one endpoint, which no earlier report had shown, because those read the flow's single
extraction (rel-12: +0.0848 ns on the same layout):

.. code-block:: text

   flat_timing: parasitics build/signoff_runs/alwar_rx/parasitics/slow_1p08V_125C.spef build/signoff_runs/rx_channel/parasitics/slow_1p08V_125C.spef
   FAIL setup_wns_alwar_rx_func_slow_ns -0.1194 (limit 0)
     setup   -0.119  u_reset_sync.stage2_q$_DFF_PN0_/Q -> u_chan3/u_fft.u_gate.u_cell/GATE
     setup    0.021  u_accumulator.u_bank1.u_sram.u_sram/A_DOUT[10] -> u_accumulator.u_bank1.read_data[10]$_DFF_P_/D
   PASS hold_wns_alwar_rx_func_fast_ns 0.0052 (limit 0)
   PASS setup_wns_alwar_rx_shift_slow_ns 3.5926 (limit 0)

The miss is the chip reset's release into the FFT clock gate of the north-east partition. Sign-off's
top timing, which reads the partition's timing views, meets it. The path was not traced further in
this run; the item is in signoff/pending. Every other top report passes (flat hold and the shift mode,
lane window, core_clk tree, floorplan, IR split, scan shift), and ``make views`` read back all 20
hand-off views (``VIEWS PASS: 20 of 20``).
