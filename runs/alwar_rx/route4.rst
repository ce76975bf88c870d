alwar_rx fourth route and its closing rounds
===========================================

The fourth route (top-flow-4) is the third route's flow with three changes, built from RTL a2c8d35
on the partition's signed-off views (rx-eco-4) with ``make alwar_rx-final NUM_CORES=4`` and closed
by ``make alwar_rx-closed``, which now runs two ECO rounds (eco.rst). It was built in a separate
checkout of commit e19a6f7 with the changes below, which are the ones committed since.

Changes and their reasons
-------------------------

Supply pads in pairs
   On the third route both VDD pads of the south row sat in the gap west of lane 0 (x = 662 and
   931 um) and both VSS pads in the gap between the lanes (2,417 and 2,657 um), the same on the
   north row, because pad_ring.tcl dealt the pads out one at a time. VDD entered only west of
   x = 931 um, and sign-off's static drop rose from west to east to 30.5 mV (2.55%). Each gap now
   gets a VDD and VSS pair (pad_ring.tcl, place_in_gaps), so VDD also enters at x = 2,417 um.

Rails cut short of the macros
   The Metal1 rails of every 23rd row, which pre_route.tcl cuts back from the macros, ended on a
   memory's edge, 0.06 um from the memory's own Metal1. Sign-off's drc found 72 M1.b markers there
   on the third route after its ECO round (top-eco-1-drc). The cut now stops 0.5 um short.

Own metal fill
   The kit's filler left the partitions' insides at 12 to 22% Metal2 and Metal3 in 400 um tiles,
   where about half the area is free of metal by the 0.42 um fill spacing, and the third route
   failed Metal2's global density (31.0% against 35%) and the 800 um windows of Metal2 to Metal5
   (32, 28, 8 and 2 windows). metal_fill.py fills the free area itself in 5 um cells. On the third
   route's second-round database (top-eco-2b-drc) every density rule then passed, and the only drc
   items left were the 72 rail markers. Our own estimate of the fill beforehand, in 400 um tiles
   and 800 um windows stepped by 400 um:

   =======  ===========  ================  ================
   Layer    global       lowest window     highest window
   =======  ===========  ================  ================
   Metal1   44.5%        37.0%             49.1%
   Metal2   39.8%        30.4%             51.2%
   Metal3   52.4%        39.0%             59.1%
   Metal4   44.7%        33.5%             49.3%
   Metal5   43.3%        29.5%             48.8%
   =======  ===========  ================  ================

   With 4.0 um squares on Metal4 as well, that layer came to 59.6% of the die against the rules'
   60% at most, so Metal4 and Metal5 take 3.0 um squares. The partitions' extracted timing does
   not see the fill, which adds coupling to their wires. No sign-off item covers that.

Flow and closing rounds
-----------------------

The flow's timing up to global routing matched the third route to the last digit (-0.444 ns after
the global-route repair, 19 endpoints), since the supply pads carry no signal. Sign-off's figures
on each database:

=============  ==========================  ========  =========  =======  ===================  ===========================
Run            Database                    Setup     Endpoints  TNS      Hold                 Electrical
=============  ==========================  ========  =========  =======  ===================  ===========================
top-close-1    flow (6_final_flow.odb)     -1.807    276        -133.3   -0.612 (shift slow)  clock slew 242.5 ps, 1 pin
top-close-2    after the first round       -0.830    73         -16.27   met                  slew and capacitance misses
top-close-3    after the second round      -0.625    42         -9.97    +0.048               1 capacitance pin
=============  ==========================  ========  =========  =======  ===================  ===========================

The second round put 81 repeaters on 41 long nets of failing paths, gave 17 delay cells a smaller
one, and put 29 repeaters in four chains on scan_mode_in, which one buf_16 at the west pads drove across the die (3.4 ns of slew at the far
partition pins before). Its own session, which times the new nets by their estimated wire load,
ended at -0.829 ns, and sign-off read -0.625 ns on the routed result. Every slew and clock slew item
is now met. The one capacitance pin left is
a memory read data pin (bank 2, A_DOUT[61], 65.7 fF against 64).

The worst paths after the second round (top_close3, func, slow)::

   -0.6253 u_accumulator.u_interval.frame_index[1] -> u_accumulator.u_interval.channels[1]
   -0.5516 u_gather.u_rotation.first_q[1] -> u_gather.u_rotation.imag_sum_q[17]
   -0.5479 u_gather.u_rotation.first_q[1] -> u_gather.u_rotation.real_sum_q[19]
   -0.5348 u_gather.u_rotation.first_q[1] -> u_gather.u_rotation.imag_sum_q[19]
   -0.5144 u_accumulator.u_interval.frame_index[1] -> u_accumulator.u_interval.entry_write

The rotation's sums are one 34-bit add between registers, which synthesis left as a carry chain of
about 50 gate levels (6.9 ns at slow on the third route). On its own, the rotation synthesized with
the flow's script times at 3.8 ns at slow without wires, so the chain comes from the whole-chip
synthesis and placement, which we have not traced further.

Static drop
-----------

On the flow database (top-b-ir, sign-off's power and ir checks) the drop fell from 2.55% to 2.36%
(28.3 mV at u_chan3), still over the top's 2% share. The drop map shows why the pairs helped so
little: TopMetal2 runs east to west and meets the core ring only at its west and east sides, so the
north and south pads feed the die only through the 10 um ring. The east half draws its current
along 1.3 mm of that ring from the pads at x = 2,400 to 2,700 um, and the whole band east of
x = 2,000 um sits 20 to 28 mV down, while cells next to the pads see under 1 mV. The east row holds
the result port and has no room for a core supply pad. A feed that would help is a wide TopMetal2
bus over the outer rows of the north and south strips, joined to the ring by the TopMetal1 straps
that cross both, which needs a new floorplan run. It was not tried in this session.

Full sign-off
-------------

``signoff run signoff/alwar_rx.toml -j 8 --record`` on the database after both rounds (top-full-4,
41 minutes) ends in SIGNOFF OPEN: 26 checks pass, drc and lvs among them, and every miss is a row
in signoff/pending (runs/alwar_rx/top_full4.txt has the check lines):

==========  ==================================================================================
Check       Miss
==========  ==================================================================================
slack       setup -0.625 ns at slow in the functional mode, 42 endpoints, TNS -9.97 ns
electrical  one memory read data pin at 65.7 fF against 64 fF
ir          VDD 2.358% against the top's 2% share (28.3 mV at u_chan3)
routing     the bond pads counted as routing on TopMetal2 ('tool:' row)
==========  ==================================================================================

Drc passed with the kit's main rules (extra rules left out above 10,000 cells): no M1.b marker is
left, and every density rule is met. The worst setup path is in runs/alwar_rx/top4_setup_path.txt.

The project's reports on the same database (runs/reports/top4_summary.txt) pass scan shift through
all eight chains, the result pin spread (0.540 ns slow, 0.470 ns fast), the lane spread (at most
0.389 ns) and insertion (at most 1.408 ns), the channels (39.84 and 40.0 um) and the die ratio. They
miss flat setup (-0.927 ns), flat hold (-0.0005 ns functional at fast, -3.798 ns in shift at slow on
the lane inputs), the lane window at slow (lane 0 -0.089 ns, lane 2 -0.002 ns), core_clk insertion
(6.013 ns against 6.0) and skew (1.648 ns against 0.7), and the top's share of the static drop. The
total drop per rail, partition and top together, is 2.48% on VDD and 1.90% on VSS, within the
specification's 3%.
