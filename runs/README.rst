Runs
====

One row per run that decided something. Timing is at the slow corner (1.08 V, 125 C) with scan flops,
clock gates, 5% derates and the specification's uncertainty; "hold" is the fast corner. Figures before
the clock tree use ideal clocks. A dash means the stage did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - rx-place-1
     - rx_channel
     - state of 21:30 (between 77e70ba and 390bb40)
     - placement
     - -0.197
     - -2.767
     - -0.291 before repair
     - -
     - -
     - 505,000 (49.0%)
     - rx_channel/place.rst
   * - rx-cts-1
     - rx_channel
     - same
     - clock tree, shift balance
     - -0.095
     - -0.911
     - +0.081
     - -
     - -
     - 52.7% utilization
     - rx_channel/place.rst
   * - rx-ci-46d5ea4
     - rx_channel
     - 46d5ea4
     - placement (CI clone)
     - -0.203
     - -2.898
     - -
     - -
     - -
     - 51% (ORFS, macros included)
     - rx_channel/place.rst
   * - rx-route-1
     - rx_channel
     - same as rx-cts-1
     - detailed route (flow extraction)
     - -0.973
     - -4.87
     - -0.010
     - 0
     - 0 (router)
     - -
     - rx_channel/route1.rst
   * - top-place-1
     - alwar_rx
     - state of 22:15
     - placement
     - -3.97
     - -287
     - -
     - -
     - -
     - 660,000 (34.3%)
     - alwar_rx/place.rst
   * - top-place-2
     - alwar_rx
     - 46d5ea4
     - placement and post-placement repair
     - -3.969 (ports), -0.044 (registers)
     - -219.991
     - 0.000 before the tree
     - -
     - -
     - 667,059 (34.5%)
     - alwar_rx/place.rst
   * - rx-route-2
     - rx_channel
     - 0f99a38
     - detailed route, memories stacked (flow extraction)
     - -0.337
     - -0.771
     - +0.006
     - 0
     - 0 (router)
     - 548,537 (53.3%)
     - rx_channel/route.rst
   * - rx-grt-3
     - rx_channel
     - 0f99a38
     - global route, memories at opposite edges
     - -0.110 (-0.815 before repair)
     - -0.4
     - -
     - 0
     - -
     - -
     - rx_channel/route.rst
   * - rx-route-3
     - rx_channel
     - 0f99a38
     - detailed route (sign-off)
     - +0.362
     - 0
     - -0.010
     - 0
     - 0
     - 551,447 (53.2%)
     - rx_channel/route.rst
   * - rx-eco-3
     - rx_channel
     - 0f99a38
     - hold ECO (sign-off)
     - +0.361
     - 0
     - -0.002
     - 0
     - 0
     - 551,708
     - rx_channel/eco.rst
   * - rx-route-4
     - rx_channel
     - a2c8d35
     - detailed route (sign-off)
     - -0.009
     - -0.026
     - -0.057
     - 0
     - 0
     - 543,380 (52.4%)
     - rx_channel/route.rst
   * - rx-eco-4
     - rx_channel
     - a2c8d35
     - ECO, 3 rounds; full sign-off SIGNOFF PASS
     - +0.292
     - 0
     - +0.031
     - 0
     - 0 (router, kit deck)
     - 544,354 (52.5%)
     - rx_channel/route.rst, rx_channel/eco.rst
   * - top-place-3
     - alwar_rx
     - 82bce63 (top RTL as a2885a2)
     - placement and repair, routed partition views
     - -2.102 placed, -0.170 repaired
     - -14.54, -0.196
     - -0.009 before the tree
     - -
     - -
     - 674,028
     - alwar_rx/place.rst
   * - top-cts-1
     - alwar_rx
     - same
     - stock tree with trunk (flow figure)
     - -0.273
     - -
     - met, 596 buffers
     - -
     - -
     - -
     - alwar_rx/clock.rst
   * - top-cts-2
     - alwar_rx
     - same
     - balanced tree (flow figure)
     - -0.272
     - -0.7
     - met, 260 buffers
     - -
     - -
     - -
     - alwar_rx/clock.rst
   * - top-route-1
     - alwar_rx
     - same
     - route, sign-off without decks
     - -5.288
     - -828
     - -0.073
     - 0
     - 0 (router)
     - 767,168
     - alwar_rx/route.rst
   * - top-route-2
     - alwar_rx
     - same
     - route, chip GDS, sign-off without decks
     - -1.614
     - -219.8
     - -0.121
     - 0
     - 0 (router), decks not judged, LVS fails
     - 765,688
     - alwar_rx/route.rst
   * - top-place-4
     - alwar_rx
     - a2c8d35
     - placement with bank logic moved to its memories (abandoned)
     - -3.461
     - -
     - -
     - -
     - -
     - -
     - alwar_rx/route3.rst
   * - top-flow-3
     - alwar_rx
     - a2c8d35, flow 4ca7f88, partition views of rx-eco-4
     - route, chip GDS, sign-off without drc and lvs
     - -1.817
     - -134
     - -0.599 (shift, slow)
     - 0
     - 0 (router), decks not run
     - 770,490
     - alwar_rx/route3.rst
   * - top-eco-1
     - alwar_rx
     - same as top-flow-3
     - closing ECO round, sign-off timing checks only
     - -0.848
     - -14.1
     - met
     - 0
     - 0 (router), decks not run
     - -
     - alwar_rx/eco.rst
   * - top-eco-2a
     - alwar_rx
     - same as top-flow-3
     - second ECO round, repeaters on every long arc, sign-off timing checks only
     - -2.284
     - -18.5
     - met
     - 0
     - 0 (router), decks not run
     - -
     - alwar_rx/eco.rst
   * - top-eco-2b
     - alwar_rx
     - same
     - second round, antenna diodes moved with their loads, timing checks; drc and lvs on its chip GDS with the new metal fill
     - -1.386
     - -17.3
     - met
     - 0
     - 72 (M1.b, rail ends), every density rule met; LVS clean
     - -
     - alwar_rx/eco.rst
   * - top-eco-2c
     - alwar_rx
     - same
     - second round, nets of buf_8 and buf_16 left alone, timing checks only
     - -0.714
     - -10.3
     - met
     - 0
     - 0 (router), decks not run
     - -
     - alwar_rx/eco.rst
   * - top-close-1
     - alwar_rx
     - a2c8d35, flow of 392b5ed with supply pads in pairs
     - fourth route, flow database, sign-off subset (timing, layout checks)
     - -1.807
     - -133.3
     - -0.612 (shift, slow)
     - 0
     - 0 (router), decks not run
     - 770,500
     - alwar_rx/route4.rst
   * - top-close-2
     - alwar_rx
     - same
     - fourth route after the first closing round, timing checks
     - -0.830
     - -16.27
     - met
     - 0
     - 0 (router), decks not run
     - -
     - alwar_rx/route4.rst
   * - top-close-3
     - alwar_rx
     - same
     - fourth route after both closing rounds, timing checks
     - -0.625
     - -9.97
     - +0.048
     - 0
     - 0 (router)
     - -
     - alwar_rx/route4.rst
   * - top-full-4
     - alwar_rx
     - same
     - full sign-off with --record on the same database: SIGNOFF OPEN
     - -0.625
     - -9.97
     - +0.048
     - 0
     - 0 (drc passes), LVS clean
     - 777,229
     - alwar_rx/route4.rst, alwar_rx/top_full4.txt
   * - rx-full-5
     - rx_channel
     - a2c8d35
     - rebuilt from an empty build folder on a new machine; full sign-off with --record: SIGNOFF PASS
     - +0.292
     - 0
     - +0.031
     - 0
     - 0 (router, kit deck)
     - 544,354 (52.5%)
     - alwar_rx/route5.rst
   * - top5-ir
     - alwar_rx
     - a2c8d35, flow of 33ccbea (TopMetal2 straps 20 um)
     - fifth route, flow database, power and ir checks only; the partitions' power left out (VDD 0.848%, not comparable)
     - -
     - -
     - -
     - 0
     - -
     - -
     - alwar_rx/route5.rst
   * - top-close5-1
     - alwar_rx
     - same
     - fifth route from a clean clone, flow database, sign-off subset (timing, layout checks)
     - -1.999
     - -118.6
     - -0.813 (func, slow)
     - 0
     - 0 (router), decks not run
     - -
     - alwar_rx/route5.rst
   * - top-close5-2
     - alwar_rx
     - same
     - fifth route after the first closing round, timing checks
     - -0.998
     - -14.84
     - met
     - 0
     - 0 (router), decks not run
     - -
     - alwar_rx/route5.rst
   * - top-full-5
     - alwar_rx
     - same
     - fifth route after both closing rounds, full sign-off with --record (SIGNOFF FAIL: lvs, drc and levels lacked the partition's own run), then drc, lvs, levels, power and ir again (top-full-5b): drc, lvs, levels pass; open: slack, electrical, ir 4.764%, routing
     - -0.654
     - -11.16
     - +0.055
     - 0
     - 0 (drc passes, top-full-5b), LVS clean
     - 778,138
     - alwar_rx/route5.rst, alwar_rx/top_full5.txt
   * - grid-6
     - alwar_rx
     - a2c8d35 (fifth route's database)
     - sign-off's ir check on the fifth route's routed database with its supply wiring swapped for a
       floorplan-level grid: 20 um straps (reproduces top-full-5b), 8 um, and 12 um at 40 um with the VDD
       ring inside (taken): VDD 4.764%, 2.354%, 1.386%
     - -
     - -
     - -
     - -
     - not run
     - -
     - alwar_rx/grid6.rst
   * - rtl-batch-6
     - alwar_rx
     - ffd21af
     - synthesis with the flow's script and OpenSTA at slow without wires, top bench (8 of 8 runs pass,
       2,056 cycles a record, no frame dropped): rotation sums 5.09 to 2.88 ns, interval control 6.18 to
       3.66 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - alwar_rx/rtl_batch.rst
   * - place-6a, place-6b, place-6c
     - alwar_rx
     - between a6f6097 and ffd21af (RTL batch half done)
     - placement with bank update fences: along the pin row (bank paths -4.26 ns), before global
       placement (GPL-0305), compact after global placement (-6.41 ns); none taken
     - -
     - -
     - -
     - -
     - -
     - -
     - alwar_rx/bank_fence6.rst
   * - place-7a, place-7b
     - alwar_rx
     - 2d9cc12 (rel-3 floorplan), scratch clone, 3 threads
     - placement with each bank's cells in a fence along its pin row, with the conditional-sum adder;
       7b also takes out the 630 buffers on the banks' nets first: reach down to 239 to 297 um, but
       setup after the placement repair -1.095 ns (7a) and -2.749 ns (7b) against met; none taken
     - -2.749 (7b, after the placement repair)
     - -46.5 (7b)
     - -
     - -
     - -
     - 694,801 (7b)
     - alwar_rx/bank_fence6.rst
   * - place-7c
     - alwar_rx
     - 2d9cc12 (rel-3 floorplan), scratch clone, 3 threads
     - soft placement blockages over the strips between the map memory and the bank rows and at the
       bank rows' west ends: strips 20 to 32% full (54 to 71% before), setup met after the tree
       (+0.005 ns against -1.123 ns), global route without overflow after 23 rounds with 4.38 m of wire
       (5.12 m before); taken (channel_blockages.tcl)
     - +0.005 (tree); none at global route
     - 0.000
     - -0.012 (global route, one scan input)
     - 0
     - -
     - -
     - alwar_rx/channels7.rst
   * - cts-6t
     - alwar_rx
     - a2c8d35 (fifth placement), clock plan of 43aec09
     - clock tree and global route of the fifth placement with the partition tree, the wide rule and the
       lane clock cells: partition pins 2.735 to 2.740 ns at slow (5 ps apart), no balancing cells needed,
       global route without overflow
     - -
     - -
     - -
     - 0
     - -
     - -
     - this table
   * - rx-full-6
     - rx_channel
     - a2c8d35 (partition RTL), lock as copied at that time
     - full sign-off with --record on rx-full-5's database: SIGNOFF PASS
     - +0.292
     - 0
     - +0.031
     - 0
     - 0
     - 544,354
     - alwar_rx/route6.rst
   * - top-close6-1
     - alwar_rx
     - ffd21af, flow of 75939d2
     - sixth route from a clean clone, flow database, sign-off subset (timing, layout checks)
     - -4.118
     - -92.4
     - -0.356
     - 0
     - 0 (router)
     - 790,296
     - alwar_rx/route6.rst
   * - top-full-6
     - alwar_rx
     - same, first round fixed in 1e84805
     - sixth route after its first closing round, full sign-off with --record: SIGNOFF FAIL on slack
       and electrical, routing 'tool:' row; lvs, ir, grid pass
     - -1.218
     - -8.70
     - met (func); -0.038 shift slow
     - 0
     - 0 (drc passes), LVS clean
     - 799,020
     - alwar_rx/route6.rst
   * - top-close6-3
     - alwar_rx
     - same
     - sixth route after its second closing round, sign-off subset (timing, layout checks)
     - -1.393
     - -5.00
     - met (both modes); parasitics FAIL: partition_clock_root_net open
     - 0
     - not run
     - -
     - alwar_rx/route6.rst
   * - rel-1-rx
     - rx_channel
     - ffd21af (release commit b9a949b)
     - Release 1.0 run (``make signoff NUM_CORES=12``, clean clone): partition flow, closing rounds,
       views and full sign-off: SIGNOFF PASS
     - +0.292
     - 0
     - +0.031
     - 0
     - 0 (drc passes), LVS clean
     - 544,354
     - alwar_rx/release1.rst
   * - rel-1
     - alwar_rx
     - same
     - Release 1.0 run: top flow, two closing rounds (the second's layout fails the parasitics check, so
       the first round's stands), full sign-off: SIGNOFF OPEN on slack, electrical and the routing 'tool:'
       row; reports and views (20 of 20 read back)
     - -1.218
     - -8.70
     - met (func); -0.038 shift slow
     - 0
     - 0 (drc passes), LVS clean
     - 799,020
     - alwar_rx/release1.rst
   * - top-trim-1
     - alwar_rx
     - same, eco.tcl of 0d91f51
     - first closing round with the gated-branch trim on a copy of rel-1's routed database, sign-off
       subset (timing, clocks, electrical, parasitics): core_clk insertion 5.418 ns, skew 1.328 ns
     - -1.216
     - -7.81
     - met (func); -0.005 shift slow
     - 0
     - not run
     - 793,613
     - alwar_rx/release1.rst
   * - top-full-7
     - alwar_rx
     - same
     - full sign-off on top-trim-1's database: SIGNOFF OPEN on slack, electrical and the routing 'tool:'
       row, 28 checks pass
     - -1.216
     - -7.81
     - met (func); -0.005 shift slow
     - 0
     - 0 (drc passes), LVS clean
     - 793,613
     - alwar_rx/release1.rst
   * - top-full-8
     - alwar_rx
     - same, eco.tcl of 0d91f51
     - second closing round after top-trim-1 (its layout passes the parasitics check), full sign-off:
       SIGNOFF FAIL on slack (the pending row of shift hold no longer fails), electrical (1 slew pin) and the routing 'tool:' row open, 28 checks pass
     - -1.351
     - -4.73
     - met (both modes)
     - 0
     - 0 (drc passes), LVS clean
     - 795504
     - alwar_rx/release1.rst
   * - bank-add-1
     - one sum bank
     - a778b4e (bank_update.sv alone)
     - synthesis with the top's settings, paths from the read data flops to the write pins at slow
       without wires: 4.16 ns with the carry chain, 3.21 ns with prefix carries, 2.98 ns with the
       conditional sum (kept)
     - -
     - -
     - -
     - -
     - -
     - -
     - alwar_rx/bank_add1.rst
   * - clock-detour-1
     - alwar_rx
     - ffd21af (top-full-7's database)
     - analysis: 23 clock tree nets routed round a memory's end (up to 1,778 um of wire for 206 um of
       pins); routed alone, the same nets cross straight
     - -
     - -
     - -
     - -
     - -
     - -
     - alwar_rx/clock_detour1.rst
   * - rel-2-route-1
     - alwar_rx
     - a778b4e
     - ``make signoff NUM_CORES=12`` on a clean clone: partition rebuilt as in rel-1, top setup met
       after the tree (+0.031 ns, 0 failing endpoints against -0.570 ns on 44 in rel-1); global route
       stopped with 89 edges over (GRT-0116) after 30 rounds, 6.00 m of wire against 4.61 m in rel-1
     - +0.031 (after the tree)
     - 0.0
     - +0.100 (after the tree)
     - 89
     - -
     - -
     - alwar_rx/release2.rst
   * - rel-2-route-2
     - alwar_rx
     - c7748ad (same layout up to the tree)
     - route stage resumed with Metal3 at 0.40 and 100 rounds: no overflow after 56 rounds, 5.47 m of
       wire; hold on global-route parasitics -2.624 ns (TNS -415 ns, 1,526 endpoints), setup -4.938 ns
       on 640 after repair; stopped during hold repair, not routed
     - -4.938 (global route)
     - -472.2
     - -2.211 after 1,520 rounds
     - 0
     - -
     - -
     - alwar_rx/release2.rst
   * - clock-preroute-1
     - alwar_rx
     - ffd21af (rel-1's tree database)
     - scratch trial: clock nets routed alone first and held while the signal nets route; no overflow
       after 17 rounds, detailed route clean; core_clk skew 0.764 ns and insertion 4.450 ns at slow
       against 1.676 and 5.656 ns for rel-1's own route of the same tree (same extraction and report)
     - -
     - -
     - -
     - 0
     - 0 (router's count)
     - -
     - alwar_rx/clock_detour1.rst
   * - rel-2-route-3
     - alwar_rx
     - c2d393b (same layout up to the tree)
     - route stage with the clock network routed first (1,497 nets, 0 violations) and its extracted
       wires read back at each estimate: no overflow, 5.227 m of wire, 426 buffers; repair began at
       setup -0.510 ns on 2 endpoints; ended by a machine shut-down during repair, not routed
     - -0.510 (global route, before repair)
     - -
     - -
     - 0
     - -
     - -
     - alwar_rx/release2.rst
   * - rel-3-route-1
     - alwar_rx
     - c2d393b (rel-3 clean clone)
     - route stage with the clock pre-route: no overflow, 5.123 m of wire; repair found no setup violation and met hold (at least +0.052 ns); detailed route stopped at its first iteration, 33 pins without access point (DRT-1231), 39,880 signal nets carrying wires
     - none (global route)
     - -
     - +0.052 (global route)
     - 0
     - stopped (DRT-1231)
     - -
     - alwar_rx/release3.rst
   * - rel-3-route-2
     - alwar_rx
     - 35ec760 (same layout up to the tree)
     - signal wires removed before each estimate (39,882 after the antenna steps); detailed route stopped again on 7 clock buffer outputs (DRT-1231)
     - none (global route)
     - -
     - +0.052 (global route)
     - 0
     - stopped (DRT-1231)
     - -
     - alwar_rx/release3.rst
   * - rel-3-route-3
     - alwar_rx
     - 160c601 (same layout up to the tree)
     - clock wires removed as the stage ends, guides kept (1,395 nets); detailed route passed 60% of its first iteration (9,529 violations) with no DRT-1231, then the machine was shut down; outcome not seen
     - none (global route)
     - -
     - +0.052 (global route)
     - 0
     - not seen
     - -
     - alwar_rx/release3.rst
   * - rel-3-route-4
     - alwar_rx
     - 2d9cc12 (flow of 160c601; whole run again from a clean clone on a new machine)
     - tree stage and route stage as in the earlier attempts, figure for figure; detailed route without DRT-1231 but slow to converge: 27,791 violations after the first iteration, 580 after the tenth, 72 after the thirteenth and fourteenth, the late iterations on one thread, 0 after the seventeenth (3 h 33 min); the antenna repair after it (88 violations, 186 diodes) stopped the stage with GRT-0183, no routed database
     - none (global route)
     - -
     - +0.052 (global route)
     - 0
     - 0 (detailed route); stage stopped (GRT-0183)
     - -
     - alwar_rx/release3.rst
   * - rel-3-route-4b
     - alwar_rx
     - 2d9cc12, route stage again on rel-3-route-4's tree database with the clock wires kept (scratch hook, 3 threads)
     - 56 of 1,497 clock nets with a cell moved, resized or added since the pre-route; detailed route stopped at once, DRT-1231 on three sg13g2_buf_16 outputs whose nets had no changed cell
     - none (global route)
     - -
     - -
     - 0
     - stopped (DRT-1231)
     - -
     - alwar_rx/release3.rst
   * - rel-3-route-5
     - alwar_rx
     - 64faa41 (same layout up to the tree; route stage again in rel-3-route-4's build)
     - antenna repair after the detailed route in its own hook with the clock nets' non-default rules
       taken off: detailed route clean after 17 iterations (2 h 59 min, 4,059,369 um), then 80
       antenna violations, 185 diodes and no GRT-0183; the detailed route after the diodes began
       again at 8,528 violations and the run was stopped there for the run of 79c921e
     - none (global route)
     - -
     - +0.052 (global route)
     - 0
     - 0 (first detailed route); 8,528 after the antenna repair's first iteration, stopped
     - -
     - alwar_rx/release3.rst
   * - rel-4
     - alwar_rx
     - 79c921e (in rel-3's build folder; partition kept, top from synthesis)
     - placement, tree and global route as place-7c; detailed route clean after 8 iterations in
       32 min at 12 threads (3,693,387 um); antenna hook first round 38 violations, 80 diodes, routed
       clean again; stopped in the second round's detailed route
     - +0.005 (tree); none at global route
     - -
     - -0.012 (global route, one scan input)
     - 0
     - 0 (detailed route and first antenna round)
     - -
     - alwar_rx/release4.rst
   * - trunk-ndr-1
     - alwar_rx
     - 4458191 with the trunk's rule widened on Metal3 to Metal5 only (scratch, on rel-5's routed
       database)
     - the sixteen trunk and partition clock nets rerouted under the new rule: sign-off's routing
       check lost its four same-net spacing violations on the trunk (only the 'tool:' top_layer row
       stays); partition clock pins 0.02 ns later
     - -3.174 (flow extraction, no closing round; -3.168 before)
     - -176.167
     - +0.016 (fast)
     - 0
     - 0 (router); 0 spacing in sign-off's routing check (4 before)
     - -
     - alwar_rx/trunk_rule1.rst
   * - rel-5
     - alwar_rx, rx_channel
     - 44f95ee (in rel-4's build folder: partition and the top up to the tree kept; first started on
       4458191, which stopped in the first closing round with DRT-0206 on the trunk's root net)
     - sign-off: route stage (detailed route clean after 8 iterations, 33 min at 11 threads; antenna
       hook two rounds, 108 diodes), both closing rounds, full sign-off of both levels: partition
       SIGNOFF PASS; top setup -0.268 ns on 27 endpoints, electrical, shift hold, clocks and the
       trunk's spacing met, routing 'tool:' row only
     - -0.268 (full sign-off); -3.794 before the first round, -2.646 after it
     - -2.57
     - +0.050 (both modes, every corner)
     - 0
     - 0 (router); drc pass; routing check: top_layer 'tool:' row only
     - -
     - alwar_rx/release5.rst
   * - round3-trial
     - alwar_rx
     - 5f96d91 (scratch, on rel-5's layout after round 2)
     - a third closing round with the second round's settings, timed by rel-5's full sign-off run,
       then sign-off's timing check: ten hold delay cells on failing paths made smaller, two repeater
       chains, 5 cells sized, 28 pin swaps; bank write data better, the gather's angle path worse
     - -0.350 (sign-off timing; -0.268 before)
     - -1.72 (-2.57 before)
     - +0.050
     - 0
     - -
     - -
     - alwar_rx/round3.rst
   * - rel-6
     - alwar_rx, rx_channel
     - d5bc914 (in rel-5's build folder: the partition kept; the top from synthesis)
     - sign-off: route stage 2 h 33 min (detailed route clean after 12 iterations, 3,390,375 um;
       antenna hook two rounds, 49 diodes), three closing rounds, full sign-off of both levels side
       by side: partition SIGNOFF PASS; top 23 checks pass, setup open, routing 'tool:' row;
       drc, lvs, power, ir and levels stopped for want of the partition's report (the side-by-side
       order, fixed in 46d7b60)
     - -0.153 (full sign-off, 5 endpoints); -0.190 after round 2; -0.332 after round 1; -2.357
       before the rounds; flow database -2.00
     - -0.39 (-0.95 after round 2, -5.65 after round 1, -173.5 before)
     - met (-0.361 in shift before the rounds)
     - 0
     - 0 (router and sign-off's routing check); drc no result
     - -
     - alwar_rx/release6.rst
   * - rel-7
     - alwar_rx, rx_channel
     - 2516594, clean clone, NUM_CORES=11, RX_NUM_CORES=12
     - partition complete (65 min; databases and views identical to rel-3's, GDS time stamps aside);
       top: synthesis, placement and tree identical to rel-6's, global route not (121 antenna
       violations against 120); stopped in detailed route; the same clone became rel-8
     - -
     - -
     - -
     - -
     - -
     - -
     - README (status)
   * - rel-8
     - alwar_rx, rx_channel
     - b288508 (rel-7's clean clone of 2516594, pulled; the partition's stages kept from it, NUM_CORES=11,
       RX_NUM_CORES=12)
     - partition sign-off SIGNOFF PASS; top: route stage about 60 min (detailed route clean,
       3,351,304 um, antenna 0), two closing rounds and their timing checks (top_close2, top_close3); stopped in the third round
     - -0.246 after round 2 (4 endpoints); -0.002 after round 1 (1 endpoint); -1.489 before the rounds (153 endpoints; rel-6 -2.357)
     - -0.73 after round 2; -0.002 after round 1; -60.1 before
     - met after round 1 (+0.040)
     - 0
     - 0 (router)
     - 691,958 after placement
     - alwar_rx/release8.rst
   * - rel-9
     - alwar_rx, rx_channel
     - 24fd6b9, then 47bd113 and d75ec6b (rel-8's clone, pulled; the partition kept; NUM_CORES=11,
       RX_NUM_CORES=12)
     - partition sign-off SIGNOFF PASS; top: route stage stopped twice (two nets of the global-route
       stage's repairs without a guide; then a repair routed before legalization), third start
       routed clean (3,356,305 um) and its first closing sign-off; stopped in the first round
     - -14.423 before the rounds (151 endpoints; bank 0 logic behind its memory); probe at global
       route with global-route parasitics -9.481
     - -207.2 before the rounds; -101.0 (probe)
     - -0.071 at fast (13 endpoints, before the rounds)
     - 0
     - 0 (router)
     - -
     - alwar_rx/release9.rst
   * - rel-9b
     - alwar_rx
     - 570a9e7 (the same clone; top from placement)
     - placement with the channels behind the memory rows closed, global route, detailed route
       (42 min, clean, 3,183,770 um), first closing sign-off, closing rounds
     - -2.533 before the rounds (465 endpoints; pop control, map address, result FIFO enables);
       probe at global route -0.666; after placement repair -0.148
     - -269.3 before the rounds; -6.40 (probe)
     - -0.155 (probe)
     - 0
     - 0 (router)
     - 691,963 after placement
     - alwar_rx/release9.rst
   * - rel-10 (partition)
     - rx_channel
     - dbf282c (clean clone, new machine, empty build folder; 12 threads)
     - every stage, two closing rounds, views; full sign-off beside the top's flow: SIGNOFF PASS
       (29 checks), as rel-1 to rel-9
     - +0.292 (sign-off)
     - 0
     - +0.031 (sign-off)
     - 0
     - 0
     - 544,350 (sign-off's cell area)
     - alwar_rx/release10.rst
   * - rel-10
     - alwar_rx
     - fce3673 (the same clone, pulled before the top started; 11 threads)
     - every stage (route 49 min, clean, 3,197,921 um), two closing rounds (the third not
       needed), full sign-off with --record: SIGNOFF OPEN (29 checks passed, the routing 'tool:'
       row open)
     - -1.115 before the rounds (60 endpoints; gather control, pop credits, map address); after
       round 1 -0.020 (2 endpoints); after round 2 +0.0098 (full sign-off); probe at global route
       -0.539
     - -13.64 before the rounds; -0.032 after round 1; -5.94 (probe)
     - -0.084 before the rounds; +0.0528 (fast) after rounds 1 and 2
     - 0
     - 0 (router)
     - 696,436 after placement
     - alwar_rx/release10.rst
   * - grt-repair-1
     - alwar_rx
     - 7fc0d9e's flow/alwar_rx/grt_repair.tcl on rel-10's global-route database (4 threads, own
       build folder)
     - repair with global-route parasitics ahead of the detailed route, then the detailed route:
       0 violations in its main pass (3,191,926 um), first antenna round 15 nets to 2; stopped in
       its second antenna round
     - global route -0.539 -> +0.041 (re-timed in a new session of the written database)
     - -5.94 -> 0
     - -0.031 -> +0.090
     - 0
     - 0 (router, main pass)
     - 37 buffers on 31 nets, 10 resized (design); setup and hold repair on top
     - alwar_rx/release10.rst
   * - rx-function-11
     - rx_channel
     - ae4f81e (main, the partition repairs and their bench)
     - ``signoff run --only design,bench,coverage,mutants`` (2 jobs): bench 14 of 14, lines 250 of
       250, branches 138 of 138, mutants 29 of 30 and 18 of 20 (the three earlier survivors)
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - rel-11 (partition)
     - rx_channel
     - a013e1d (clean clone, empty build folder; 6 threads), pulled to f837f72 for its bench
     - every stage (route 25 min), two closing rounds, the second run again by hand with the
       eco.tcl of b5a6b02 (one hold delay cell), views; full sign-off with --record
     - -0.014 at the first closing sign-off (a lane input); met after the rounds
     - 0
     - -0.050 at the first closing sign-off; -0.001 after the second round's first try
     - 0
     - 0 (router)
     - -
     - rx_channel/release11.rst
   * - rel-11 (top)
     - alwar_rx
     - f837f72 (the same clone; 11 threads), on rel-11's partition views before its last round
     - synthesis to global route, which stopped in the stage's repair with GRT-0013 (a net missing
       from FastRouteCore's structures when merged)
     - -0.168 in the global-route repair when it stopped (pop control credits)
     - -
     - -
     - -
     - -
     - -
     - README.md (open work)
   * - top-function-11
     - alwar_rx
     - a079ecd (main, the top repairs and their bench)
     - ``signoff run --only design,bench,coverage,mutants`` (4 jobs): bench 18 of 18 (eleven runs,
       79 s), lines 1,576 of 1,588, branches 727 of 737, mutants 29 of 30 and 18 of 20, survivors
       at lane_pop_control.sv:161 and :116 and map_walk.sv:69
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - top-function-12a
     - alwar_rx
     - 704c51b (main, the catch-up's lead registered, the depth runs merged)
     - ``signoff run --only lock,design,bench,coverage,mutants`` (4 jobs): bench 18 of 18, lines
       99.2 %, branches 98.6 %, mutants 29 of 30 and 17 of 20, survivors at lane_pop_control.sv:174,
       :126 and :129 and map_walk.sv:69
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - depth-12
     - alwar_rx
     - 704c51b
     - ``make bench-depth`` (three depths side by side): all twelve runs pass at depths 2, 4 and 8
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - top-function-12b
     - alwar_rx
     - 69b99db (the same RTL, ``rejoin`` reworked)
     - ``signoff run --only lock,design,bench,coverage,mutants`` (4 jobs): bench 18 of 18 (49.7 s),
       lines 99.2 %, branches 98.6 %, mutants 30 of 30 and 18 of 20, survivors at
       lane_pop_control.sv:126 and map_walk.sv:69
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - rel-13 (both levels)
     - rx_channel, alwar_rx
     - 1e4bb1a (clean clone, empty build folder)
     - ``make signoff NUM_CORES=11 RX_NUM_CORES=6 SIGNOFF_RX_JOBS=3``: every stage, two partition
       and three top closing rounds, both full sign-offs, the project's reports; every figure equal
       to rel-11's and rel-12's. Partition SIGNOFF PASS (29), top SIGNOFF OPEN (30 passed, routing
       'tool:' row open). Flat timing with sign-off's extraction: setup -0.119 ns on one endpoint
     - +0.0206 (top sign-off); -0.119 flat
     - 0 at sign-off
     - +0.0575 at sign-off
     - 0
     - 0 (router); sign-off drc 3 of 3
     - 790,452
     - alwar_rx/release13.rst
   * - rel-14 (top)
     - alwar_rx (partition kept from rel-11)
     - views branch at 1148c07 (c095356's views and scan stitching, 5ff7123's bench)
     - partition views from sign-off's extraction with setup at 0.6 ns input transition, the top from
       synthesis to GDS, one closing round (the check after it left nothing to repair), the full
       sign-off of both levels, ``make reports``, ``make views``. Top SIGNOFF OPEN (30 passed, routing
       'tool:' row open), partition SIGNOFF PASS (29). Flat timing met; the core_clk report misses the
       top's 0.25 ns outside the partitions' span (0.267 ns)
     - -0.938 at the first closing check; +0.0131 at sign-off and flat
     - 0 at sign-off
     - +0.0574 at sign-off; +0.0052 flat
     - 0
     - 0 (router); sign-off drc 3 of 3
     - 791,420
     - alwar_rx/release14.rst
   * - rel-15 (both levels)
     - rx_channel and alwar_rx
     - main at fe5cad4's flow (chip GDS fill and 5 um core rings), 0611617's bench
     - the whole ``make signoff`` from an empty build, three top closing rounds; partition SIGNOFF PASS
       (29), top SIGNOFF FAIL (29 passed, drc AFil.g and GFil.g, routing 'tool:' row open); nine
       ``chip-drc`` windows without GFil.j, MxFil.a1 or TM2.bR
     - -0.818 at the first closing check; +0.0026 at sign-off and flat
     - 0 at sign-off
     - +0.0591 at sign-off; +0.0052 flat
     - 0
     - sign-off drc 3 of 5 (AFil.g, GFil.g)
     - 791,889
     - alwar_rx/release15.rst
   * - fill16
     - alwar_rx
     - rel-15's final GDS with 7734a52's chip GDS steps; 7734a52's tree stage on rel-15's placement
     - chip GDS, kit density deck and the whole-chip kit decks (probe, outside the flow); tree stage
       only: one 0.144 ns buffer ahead of the partitions' tree
     - -
     - -
     - -
     - -
     - density deck without marker (Activ 35.52%, GatPoly 15.68%); whole-chip kit decks 5,329
       markers, all in kit cells (Pad.kR, Pad.fR, Pad.d1R, memory pins off grid)
     - -
     - alwar_rx/fill16.rst
   * - abstract-negative-14
     - rx_channel
     - c095356
     - flow/rx_channel/abstract.tcl on a copy of the slow extraction cut after half its nets:
       "abstract: FAIL 17563 loaded drivers without full parasitics", exit 2
     - -
     - -
     - -
     - -
     - -
     - -
     - alwar_rx/release14.rst
   * - random-starts-14
     - alwar_rx
     - a8660d8
     - the top bench built by ``signoff run --only lock,design,bench`` (bench 19 of 19), each of its 12
       runs from zeros, all ones and random states with seeds 1 to 6: 93 of 96 pass, ``catch_up``
       fails from seeds 1, 2 and 6 (lane 1 -5.3 ns for 4.7 ns). Probing builds: with 5ff7123's bench
       ``catch_up`` passes from all eight starts and the lane-2 catch-up mutant fails from all eight
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - ci-1148c07
     - both
     - 1148c07
     - CI trial on a clean clone, empty HOME: CI PASS in 1,996 s. Top function run: bench 19 of 19,
       mutants with survivor map_walk.sv:69 only; ``make bench-depth`` 12 of 12
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - ci-cab89f1
     - both
     - cab89f1
     - CI trial on a clean clone, empty HOME: CI PASS in 2,107 s. Top function run: bench 19 of 19
       (440 s), lines 99.2 %, branches 98.6 %, mutants 30 of 30 and 19 of 20, lane_pop_control.sv:126
       caught by ``catch_up``, survivor map_walk.sv:69 (proved); ``make bench-depth`` 12 of 12
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - ci-f6ffc76
     - both
     - f6ffc76 (``catch_up`` of lane 1 only)
     - CI trial, stopped after the top's function run: bench 19 of 19 (2,232 s, the bench build at
       full optimization), mutants with lane_pop_control.sv:126 still surviving (sign-off draws it in
       lane 2's logic)
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - random-starts-13
     - alwar_rx
     - e8d25bb
     - the top bench built by ``signoff run --only lock,design,bench`` (bench 18 of 18), each of its 11
       runs from zeros, all ones and random states with seeds 1 to 6: 88 runs, all ``BENCH PASS``
       (399 s of simulation)
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/verification.rst
   * - routing-retry-13
     - alwar_rx
     - rel-12's layout
     - ``signoff run signoff/alwar_rx.toml --only routing`` (signoff 1.6d): routing 5 of 6, top_layer
       open on the same 103 bond pads (signoff/pending)
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff/pending
   * - rel-12 (top)
     - alwar_rx
     - 4b96378 (rel-11's checkout with its partition, 11 threads); sign-off on 69b99db's checkout
     - every stage, three closing rounds, full sign-off with --record
     - -0.729 at the first closing sign-off; +0.0206 at sign-off after three rounds
     - 0 at sign-off
     - +0.0575 at sign-off
     - 0
     - 0 (router); sign-off drc 3 of 3
     - 790,452
     - alwar_rx/release12.rst
   * - synth-kept
     - alwar_rx
     - 46d7b60 (scratch syntheses of d5bc914's RTL)
     - synthesis only: the top flat (rel-6), with -noabc, and with module kinds kept through
       technology mapping; timed before wires (flow/alwar_rx/synth_paths.tcl): the bank add's
       arrival 4.804 ns flat, 3.134 ns with bank, multiplier and CORDIC kept; every class 1.0 to
       1.7 ns shorter
     - -
     - -
     - -
     - -
     - -
     - 2.857e6 to 2.810e6 with the memories (40,591 to 35,272 cells)
     - alwar_rx/synth_timed.rst
   * - exp13 (try1 to try3)
     - alwar_rx
     - 46d7b60, then b288508's flow changes one at a time (4 threads, own build folder)
     - synthesis to global route: try1 as 46d7b60; try2 hold repair keeps 1.0 ns of setup; try3 the
       global route timed with placement parasitics (read_spef of the clock wires had dropped every
       signal net's parasitics)
     - after the tree +0.053 (rel-6 -0.586); at global route -1.715, -1.593, +0.029 (rel-6 -1.550)
     - 0 at try3's global route (rel-6 -47.0)
     - +0.100 (try3, global route)
     - -
     - -
     - 691,958 after placement (rel-6 681,115)
     - alwar_rx/grt_parasitics.rst
