A third closing round on rel-5's layout (round3-trial)
======================================================

Question
--------

rel-5's full sign-off after both closing rounds left 27 setup endpoints at slow, worst -0.268 ns,
TNS -2.57 ns (runs/alwar_rx/release5.rst). Does one more round of the same kind, timed with the
parasitics of that full sign-off run, close them?

Run
---

Scratch clone of 5f96d91 with rel-5's results copied in (the layout after round 2, 6_final.odb).
``make alwar_rx-eco`` with the second round's settings (hold margin 0.05 ns, repeater spacing 300 um),
``ALWAR_RX_ECO_SOURCE`` = rel-5's 6_final.odb and ``ALWAR_RX_ECO_PARASITICS`` = the parasitics and
timing reports of rel-5's full sign-off run; 6 threads, 26 min. Then
``signoff run signoff/alwar_rx.toml --only timing -j 6`` on the result (3 min).

What the round did (its log, 6_0_eco_func.log)
----------------------------------------------

- 27 failing endpoints at the start, as sign-off had them.
- Ten hold delay cells on failing paths went from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_buf_2``, hold
  slack staying at +0.141 ns or more; among them ``hold23833`` on bank 1's write data path (0.674 ns
  at slow in rel-5).
- Two repeater chains: bank 2's ``read_data[4]`` (347 um) and the rotation multiplier's
  ``product[28]`` input (338 um).
- ``repair_timing``: 5 cells sized up, pins swapped on 28 cells; its own figure after the pass
  +0.005 ns (sign-off's parasitics on the unchanged nets, wire loads on the new ones).

Result (sign-off timing on the trial's layout)
----------------------------------------------

============================  =====================  =====================
                              rel-5 (after round 2)  round3-trial
============================  =====================  =====================
setup WNS, func, slow         -0.268 ns              -0.350 ns
failing endpoints             27                     19
TNS                           -2.57 ns               -1.72 ns
hold WNS, func                +0.050 ns              +0.050 ns
parasitics, electrical        pass                   pass
============================  =====================  =====================

Failing endpoints after the trial: the gather's angle register (angle_q[14] -0.350, [15] -0.137,
[13] -0.075 ns, all from phase_q[4]), bank 1 write data (A_DIN[24] -0.190 ns and 7 more), bank 0
write data (A_DIN[31] -0.169 ns and 2 more), CORDIC unit 0's step counter to its x, y and z registers
(-0.073 ns and 4 more), the rotation multiplier (product[32] -0.032 ns), bank 1 A_DIN[60]
(-0.012 ns).

Diagnosis
---------

The round helps where a wire or a delay cell costs the time (bank write data: bank 1's worst from
-0.238 to -0.190 ns, twelve bank endpoints against seventeen), but the angle path got 0.08 ns worse:
its delay is logic, a 15 x 16 bit product in one cycle (12 XOR stages and a carry chain, about
6.5 ns at slow, runs/alwar_rx/rel5_setup_paths.txt). The round can only size cells and swap pins on
it (``RSZ-0075``: no buffering on nets with extracted parasitics), the XOR cells have no larger
size in the library, and the pin swaps that looked better on estimated wires came out slower after
the reroute.

Consequence
-----------

- The product is formed over two cycles in the RTL (rtl/gather.sv, runs/alwar_rx/angle_pipeline.rst).
- The flow gets the third round (flow/alwar_rx/rules.mk: ``signoff3`` times the layout after round 2
  with sign-off's timing check, ``eco3`` runs the second round's settings on it, and stands only
  where sign-off's parasitics check passes after it), for the bank write data paths.
