alwar_rx fifth route: wide TopMetal2 straps, rebuilt from a clean clone
=======================================================================

The fifth route (top-flow-5) is the fourth route's flow with one change to the grid, built on a new
machine from a clean clone of commit 33ccbea with an empty build folder. The partition was rebuilt
first in the same way (rx-full-5, below), and the top read its views.

Commands, in the clone::

   make rx_channel-abstract NUM_CORES=4      # partition, 60 minutes
   make alwar_rx-closed NUM_CORES=8          # top flow 57 minutes, closing rounds 77 minutes
   signoff run signoff/alwar_rx.toml -j 8 --record --out build/signoff_runs/top_full5

The partition was built in the project's main checkout and the top in a clone of the next commit,
whose build/rx_channel is a link to the partition's build; the two commits differ only in
flow/alwar_rx/pdn.tcl. The flow ran at 8 threads where the fourth route ran at 4, so its placement
is not the fourth route's.

Partition rebuilt (rx-full-5)
-----------------------------

``make rx_channel-abstract NUM_CORES=4`` from an empty build folder, then ``signoff run
signoff/rx_channel.toml -j 4 --record`` (build/signoff_runs/rx_full5): SIGNOFF PASS, 28 checks.
Every recorded figure equals rx-eco-4's (runs/signoff.csv was written again and did not change):
setup +0.292 ns, hold +0.031 ns, 54.761 mW, cell area 544,354 um2.

The grid change
---------------

On the fourth route the top's static drop on VDD was 2.358% against its 2% share (28.3 mV at
u_chan3). The core grid's TopMetal2 straps were 8 um wide at a 60 um pitch, and the east half of the
die drew its current along them and along the 10 um core ring. TopMetal2 carries no signal wire at
this level, so the straps are now 20 um wide at the same pitch and offset (flow/alwar_rx/pdn.tcl).
pdngen reports 24 places (PDN-0110) where a TopMetal1 strap stub ends within 0.4 um of a wider
TopMetal2 strap at a partition's north edge and gets no via; the straps are joined at every other
crossing.

A drop model of our own at the floorplan (the partitions' power on their pins, OpenROAD's
analyze_power_grid) was tried first and gave no usable figure: the power set on the partitions did
not reach the grid. It was dropped.

Sign-off's power and ir checks on the flow database (top5-ir, ``--only power,ir``) then read VDD
0.848% (10.2 mV) and VSS 0.492%. That run left the partitions' power out (61.8 mW in all, against
280.9 mW on the fourth route): a hardened block counts with its own run's power only where the
configuration finds that run, and in the clean clone it did not. The configuration now names it
(signoff/alwar_rx.toml, ``report`` of the rx_channel macro, where ``make signoff`` writes the
partition's run). With the partitions' 54.76 mW each (top-full-5b) the drop on VDD is 4.764%
(57.2 mV at u_chan0), twice the fourth route's 2.358%.

Two wider variants were left out: a wider core ring does not fit between the pad row's inner edge
(320 um) and the core (360 um), and feed buses inside the 40 um strips collide with the first and
last strap pairs unless the straps move.

Flow and closing rounds
-----------------------

Sign-off's figures on each database (build/signoff_runs/top_close1 and top_close2 in the clone):

=============  ==========================  ========  =========  =======  ============================  ==============================
Run            Database                    Setup     Endpoints  TNS      Hold                          Electrical
=============  ==========================  ========  =========  =======  ============================  ==============================
top-close5-1   flow (5_route.odb)          -1.999    265        -118.6   -0.813 (slow, lane_pop to      59 slew, 29 capacitance pins,
                                                                         u_chan1), recovery -0.198      1 clock slew pin
top-close5-2   after the first round       -0.998    71         -14.84   met                           20 slew, 5 capacitance pins
top-full-5     after the second round      -0.654    54         -11.16   met, every corner and mode    2 slew pins (2.545 ns vs 2.507)
=============  ==========================  ========  =========  =======  ============================  ==============================

The flow's own repair after global routing ended at -0.627 ns on 21 endpoints (the fourth route:
-0.444 ns on 19). Global routing overflowed in a few gcells of the middle band (horizontal, by one
track) during its first iterations and ended with none.

The second round put repeaters on 22 long nets of failing paths and six repeater chains (34 cells) on
the scan_mode_in net. Every capacitance item is met after it, the memory read data pins included.

Worst setup paths (top-full-5, func, slow)::

   -0.6541 u_gather.u_rotation.first_q[1] -> u_gather.u_rotation.real_sum_q[19]
   -0.6463 u_gather.u_rotation.first_q[1] -> u_gather.u_rotation.real_sum_q[18]
   -0.5469 u_gather.u_rotation.first_q[1] -> u_gather.u_rotation.real_sum_q[16]
   -0.5413 u_gather.u_rotation.first_q[1] -> u_gather.u_rotation.imag_sum_q[17]
   -0.5210 u_accumulator.u_bank2.read_data[0] -> u_accumulator.u_bank2.u_sram.u_sram (write data)

The rotation's sums lead again. Before the run, the top netlist was timed without wires in OpenSTA
at slow: first_q to real_sum_q takes about 4.8 ns with the flow's area script (ABC_AREA = 1) and about 5.3 ns
with its speed script, whose netlist was 1% larger; the interval's frame index to its channel mask
takes about 6.0 and 5.5 ns. The speed script was not taken: it shortens one of the two and lengthens the other.

Full sign-off
-------------

``signoff run signoff/alwar_rx.toml -j 8 --record`` on the database after both rounds (top-full-5,
40 minutes) ended in SIGNOFF FAIL: lvs reported an error (nothing showed that the partition was
clean), levels failed (no run of the partition's own had judged its GDS), and drc, which then read
inside the partition, found 8,192 metal1_pin_Offgrid markers that lie in the kit's memory cells
within it (RM_IHPSG13_1P_BLDRV, 1 nm off the 5 nm grid). The partition's own run (rx-full-5) was in
another folder, which the configuration did not name. It now does (``report`` of the rx_channel
macro, at build/signoff_runs/rx_channel, where ``make signoff`` puts it), and lvs, drc, levels, power
and ir were run again on the same database (top-full-5b): lvs, drc and levels pass. runs/
alwar_rx/top_full5.txt has both runs' check lines.

==========  ==================================================================================
Check       Miss
==========  ==================================================================================
slack       setup -0.654 ns at slow in the functional mode, 54 endpoints, TNS -11.16 ns
electrical  two pins over the slew limit at slow, 2.545 and 2.543 ns against 2.507
ir          VDD 4.764% against the top's 2% share (57.2 mV at u_chan0); VSS 1.417%
routing     the bond pads counted as routing on TopMetal2 ('tool:' row, tried again)
==========  ==================================================================================

The static drop by 500 um square (worst cell in mV below 1.2 V, top-full-5b's VDD.voltage.csv, north
at the top)::

   y\x     0     500  1000  1500  2000  2500  3000  3500  4000
   2000  14.7  17.9  20.5  23.2  31.8  25.9  26.9  31.5  31.2
   1500  17.4  21.5  31.0  25.4  31.9  28.4  33.0  32.2  32.8
   1000  18.3  21.4  25.0  26.0  54.2  29.7  31.9  42.1  41.9
    500   4.4     -  57.2     -  55.7     -  54.5  46.5  45.1
      0   5.3  10.7  15.9  22.0  55.3  30.4  34.8  44.8  42.2

The south half sags most, also right beside the south row's VDD pad at x = 2,417 um, which points to
a feed that does not carry current where it should rather than to the straps' resistance, which the
wider straps lowered. The same six VDD pads sit in the same places on both routes. To compare like
with like, the fifth route's database was given the 8 um straps again in a scratch session (its
supply wires removed, the grid rebuilt): sign-off's ir then found neither net in one piece (the
grid's Metal1 rail cuts at the memories are made later in the flow), so that gave no figure. The
cause stays open, and the straps stay at 20 um, since the committed flow is what built every figure
above.

The project's reports on the same database (runs/reports/top5_summary.txt) pass scan shift through all
eight chains, functional flat hold (+0.014 ns at fast), the result pin spread (0.541 ns slow, 0.471 ns
fast), the lane spread (at most 0.392 ns) and insertion (at most 1.390 ns), core_clk insertion (5.556
ns against 6.0), the channels and the die ratio. They miss flat setup (-0.919 ns), shift-mode flat
hold (-3.340 ns at slow on the lane inputs), the lane window at slow (lane 0 -0.097 ns, lane 2
-0.015, lane 3 -0.003), core_clk skew (1.467 ns against 0.7) and the drop (4.764% at the top, 4.882%
with the partition on VDD; VSS 1.417% and 1.539%).
