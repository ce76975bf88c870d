fill16: main's chip GDS steps and clock balance on rel-15's layout
==================================================================

Why
---

rel-15's chip GDS failed sign-off's global Activ and GatPoly densities (34.96% and 14.89% against
35% and 15%), its kit decks found fill 0.42 um apart or closer on Metal2 to Metal4 in one window, the
whole chip had not been checked with both kit decks, and its top registers reached 0.274 ns outside
the partitions' span of ``core_clk`` at slow (0.267 ns in rel-14, 0.25 ns in the specification).

Cause
-----

- Densities: the Activ and GatPoly fill keeps 11.2 um from every pad opening (the recommended rule
  Pad.d1R), which takes about 0.9 mm2 of fill away.
- Fill spacing: the metal fill opens each cut square (0.5 um in and out) to remove parts under 1 um.
  Where two parts of a square were joined by a short neck under 1 um wide, the opening removed the
  neck and kept both parts, as close as the neck was long. Example on Metal2:
  (1155.0, 2020.0; 1156.755, 2022.155) and (1155.885, 2022.455; 1157.72, 2023.65), 0.3 um apart.
  The same happened on every layer the fill draws.
- ``core_clk``: the tree stage balances the partitions' registers (pin latency plus the views'
  inner latency) against the mean of the top's ungated registers with placement parasitics. On
  rel-15's final database the placement estimate put the partitions' pins 0.947 ns behind the trunk's
  last buffer where sign-off's extraction has 0.656 ns: the branches' long wires carry a
  double-width rule that the estimate does not know. The stage saw the partitions 0.05 ns late and
  added no delay; routed and extracted they were 0.21 ns early against the mean (span 4.041 to
  4.289 ns, top registers 4.002 to 4.523 ns, mean 4.375 ns). Probing sta sessions on rel-15's final
  database, slow corner.

Change
------

- 7734a52, metal fill (flow/alwar_rx/metal_fill.py): pieces of a pass that break the 0.42 um
  spacing among themselves are dropped, and the tiles are 310 um, a multiple of every pass's pitch,
  so that no square crosses a tile's edge.
- 7734a52, Activ and GatPoly fill (flow/alwar_rx/chip_gds.py): a fill cell with 3.6 x 4.4 um Activ
  and a 4.1 x 3.0 um GatPoly bar, in place of 3.6 x 3.6 um and 4.1 x 2.0 um; the 11.2 um margin stays.
- 7734a52, clock balance (flow/alwar_rx/clock_balance.tcl): the partitions are aimed 0.11 ns before
  the top's ungated mean, which centres their span in the top's, with an allowance of 0.245 ns for
  the estimate of the branches, both taken from rel-15's extraction. A buffer of about 0.14 ns is
  the last step below 0.15 ns.
- 7734a52 and a8428a4, check: ``make chip-drc-selftest`` now also requires M2Fil.b on bad.gds, and
  the small die carries on each metal two wires that leave a fill square two parts joined by a short
  neck. fe5cad4's metal fill fails that die on M1Fil.b, M2Fil.b, M3Fil.b and M4Fil.b; the new fill
  passes it. chip_drc.py leaves a marker that reaches a cut's own edge inside the die to the
  neighbouring window, and checks bad.gds again in 60 um windows.
- 1151d3a, check: both decks run in flat mode (maximal deck 408 against 733 s, main deck 147
  against 296 s on rel-15's window w004 of 360 um with its halo, the same rules reporting).
- 7734a52, ``make signoff`` runs the chip DRC beside the top's sign-off.

Runs
----

Each on rel-15's ``6_final.gds`` (build of fe5cad4), outside the flow's build.

Chip GDS steps and the kit's density deck (density.drc, deep mode, one thread):

.. list-table::
   :header-rows: 1

   * - Chip GDS
     - Activ
     - GatPoly
     - Metal1 to Metal5
     - Markers
   * - rel-15 (sign-off's drc)
     - 34.96%
     - 14.89%
     - 43.73, 36.05, 49.34, 43.36, 42.75%
     - AFil.g, GFil.g
   * - fill cell 3.6 x 4.0 um, new metal fill
     - 35.24%
     - 15.68%
     - 43.73, 36.04, 49.34, 43.36, 42.75%
     - none
   * - fill cell 3.6 x 4.4 um (7734a52), new metal fill
     - 35.52%
     - 15.68%
     - 43.73, 36.04, 49.34, 43.36, 42.75%
     - none

Whole chip, both kit decks (``scripts/chip_drc.py`` of 7734a52 in deep mode, 40 windows of 600 um,
10 jobs, 119 minutes beside other runs), on the GDS with the 3.6 x 4.0 um fill cell; markers
counted again with a8428a4's rule for cut edges (``--tally``):

.. code-block:: text

   rule Pad.d1R: 59 markers at (361.28, 141.93); (324.46, 141.93); (324.46, 141.93); (443.00, 141.93)
   rule Pad.fR_M2: 575 markers at (145.00, 567.22); (145.00, 548.79); (145.00, 463.22); (327.79, 145.00)
   rule Pad.fR_M3: 121 markers at (145.00, 582.00); (145.00, 478.00); (145.00, 374.00); (525.00, 145.00)
   rule Pad.fR_M4: 121 markers (the same places)
   rule Pad.fR_M5: 121 markers (the same places)
   rule Pad.fR_TM1: 121 markers (the same places)
   rule Pad.fR_TM2: 143 markers at (145.00, 582.00); (145.00, 478.00); (145.00, 374.00); (525.00, 145.00)
   rule Pad.kR: 3960 markers at (129.02, 502.02); (118.34, 491.35); (107.67, 486.00); (129.02, 491.35)
   rule metal1_pin_Offgrid: 108 markers at (834.17, 441.52); (834.17, 440.92); (834.77, 440.92); (834.77, 441.52)
   108017 markers on a cut's edge inside the die, left to the neighbouring windows
   chip_drc: FAIL, 5329 markers in 40 windows

No fill, spacing, width, density or TopMetal2 rule reports a marker. Every marker left lies in the
kit's cells placed unchanged: Pad.kR (TopVia2 under the pad opening), Pad.fR (metal exit length) and
Pad.d1R (Activ within 11.2 um of the opening) where the bond pads sit on the I/O cells, and
metal1_pin_Offgrid in the memories' cell RM_IHPSG13_1P_BLDRV (pins 1 nm off the grid). Before
a8428a4 the run also counted Acute markers at (4196.00, 179.25) and (4196.00, 2550.74) um and 10 more
of the pad rules: the first are the acute corners that the cuts at 4,170 and 4,230 um leave in the
east corner cells (the same corner cell, whole in the south-west window, has none).

The 3.6 x 4.4 um cell was not run through the whole-chip check. The self-test die (Activ and GatPoly
fill over most of its 400 um, both decks) passes with it.

Tree stage on rel-15's placement (``make do-cts`` in a scratch build, 4 threads, with 7734a52's
clock_balance.tcl):

.. code-block:: text

   [INFO FLW-0521] Ungated registers 4.495 ns, partition inner latency 1.740 ns.
   [INFO FLW-0523] Partition pins at 2.801 to 2.807 ns, registers at 4.300 ns.
   [INFO FLW-0523] Partition pins at 2.945 to 2.951 ns, registers at 4.443 ns.
   [INFO FLW-0526] 1 cells ahead of the partition tree, -0.058 ns left.

With the allowances the stage now adds a buffer of 0.144 ns ahead of the partitions' tree, where
rel-15's stage added none. If the routed layout moves as rel-15's did, the partitions' span would
lie 0.144 ns later (4.185 to 4.433 ns against the top's 4.002 to 4.523 ns, 0.183 ns outside). That
is an estimate; the figure that counts is the report on the next routed layout.

Not run
-------

- Sign-off on any of these GDS files; the densities above are the kit's density deck run alone.
- The whole-chip check on the 3.6 x 4.4 um fill cell, and in flat mode.
- Routing, extraction and the clock report after the new clock balance.

rel-16 after routing
--------------------

rel-16, the layout now being built from an empty build folder at 1151d3a's flow, reached its first
closing check before this record was written. The project's clock report on its routed top
(before any closing round) with sign-off's extraction from that check (top_close1, slow) and the
partition's extraction from its views step: the top's registers lie 0.2365 ns outside the
partitions' span (0.187 ns early, 0.049 ns late), against rel-15's 0.274 ns; skew 0.504 ns,
insertion 4.453 ns (runs/alwar_rx/rel16_route_clock_slow.txt). The same check reads setup
-1.148 ns and hold -0.198 ns before the rounds (rel-15: -0.818 ns). The closing rounds, sign-off and
the report on the final layout have not run.
