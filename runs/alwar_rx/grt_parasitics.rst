The global-route stage's timing, and hold repair that keeps setup slack (flow changes after rel-6)
==================================================================================================

Runs
----

exp13 is a clone of main at 46d7b60 (the arithmetic modules mapped on their own,
runs/alwar_rx/synth_timed.rst) with the top built from synthesis at 4 threads in a build folder of
its own, the partition's views copied from rel-3's. Each trial changes one thing from the tree or
global route on. Timing at each stage was read with the same probe on every database: placement
parasitics for every net, propagated clocks, both corners (slow for setup, fast for hold), the
worst endpoint of each class of the routed top's setup paths.

- try1: 46d7b60 as it is.
- try2: hold repair with a setup margin of 1.0 ns at the tree and at global route
  (``flow/alwar_rx/hold_repair.tcl``, ``ALWAR_RX_HOLD_SETUP_MARGIN``).
- try3: try2's database after the tree, and global route with every net timed with placement
  parasitics (``flow/alwar_rx/clock_preroute.tcl``).

Hold repair eats the setup slack of the bank paths
--------------------------------------------------

try1's global route ended with the banks' write data at -1.715 ns, against +0.089 ns after the
tree. Its worst bank path (bank 1 ``read_data[9]`` to ``A_DIN[18]``) carried five
``sg13g2_dlygate4sd3_1`` (0.60 to 0.78 ns each at slow, 3.48 ns together) on the gates that the
add's long and short paths share ahead of the write pin, and the read data register drove ten loads
and 0.217 pF unbuffered (1.17 ns). The flow repairs hold in the same call as setup, with the setup
repair's margin of 0 ns, and OpenROAD's hold repair puts a delay cell wherever the load pins' setup
slack at that moment exceeds the cell's delay plus that margin.

try2 gives the hold repair its own setup margin of 1.0 ns. After the tree the banks' write data
went from +0.089 ns (try1) to +0.481 ns, every other class unchanged, hold fixed to the same 0.1 ns
margin with 919 delay cells against 921. At global route it did not help (-1.593 ns against
-1.715 ns), which led to the cause below.

The global route timed every signal net without wire
----------------------------------------------------

The global route's repair in try1 and try2 found no setup miss at all ("RSZ-0098 No setup violations
found") while the probe read -1.6 to -1.7 ns on the same database, and its hold repair began at
-0.751 ns on 759 endpoints, although the tree stage had left hold at +0.1 ns everywhere.
The clock pre-route (43adfcb) extracted the routed clock wires once and read them back with
``read_spef`` after each ``estimate_parasitics -global_routing``, so that the clock nets, which
have no global route, would not be timed without wire. Read without ``-corner``, that file replaces
the parasitics of the whole design: every net that it does not hold, every signal net, is timed
without wire, and the fast corner's hold checks come out with slow-corner clock delays. A probe on
try2's tree database (placement parasitics, then ``read_spef`` of that clock file):

=================================  ======================  ======================
bank 1 ``A_DIN[18]``               before ``read_spef``    after ``read_spef``
=================================  ======================  ======================
setup slack (slow)                 +1.253 ns               +4.203 ns
read data register's output net    0.338 pF                0.016 pF
hold slack (fast)                  +0.294 ns               -0.522 ns
launch clock latency in the hold   2.100 ns                3.627 ns
check
=================================  ======================  ======================

So since 43adfcb the global route's repair saw setup met everywhere and large hold misses, and
filled the bank paths, among others, with delay cells that the routed layout then paid for in setup
(rel-6: -2.357 ns before its closing rounds). The global route is now timed with placement
parasitics for every net, as the tree is; the clock file is no longer written.

The probe (scratch, run through the flow's ``run`` target on the tree database)::

    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 4_cts.odb 4_cts.sdc
    estimate_parasitics -placement
    report_checks -path_delay max -to [get_pins u_accumulator.u_bank1.u_sram.u_sram/A_DIN[18]] -fields {cap slew}
    report_checks -path_delay min -to [get_pins u_accumulator.u_bank1.u_sram.u_sram/A_DIN[18]] -fields {cap slew}
    read_spef $::env(RESULTS_DIR)/5_1_clock_route.spef
    (the same two reports)

Figures by stage
----------------

Worst slack in ns of each class (setup at slow).

====================  ========  ========  ========  ========  ========  ========  ========
class                 rel-6     try1      try2      rel-6     try1      try2      try3
                      tree      tree      tree      GRT       GRT       GRT       GRT
====================  ========  ========  ========  ========  ========  ========  ========
bank write data       -0.304    +0.089    +0.481    -1.550    -1.715    -1.593    +0.481
correction product    +0.091    +0.171    +0.171    +0.091    +0.146    +0.146    +0.146
rotation product      +0.594    +0.922    +0.922    +0.594    +0.922    +0.922    +0.922
CORDIC stage          +0.315    +0.409    +0.409    +0.315    +0.405    +0.405    +0.409
gather angle          +0.474    +1.474    +1.474    +0.474    +1.474    +1.474    +1.474
map address           +0.641    +1.460    +1.460    -0.615    +0.876    +0.877    +1.458
correction first      -0.031    +1.001    +1.001    -0.032    +0.443    +0.443    +1.001
whole design          -0.586    +0.053    +0.053    -1.550    -1.715    -1.593    +0.029
hold (fast)           +0.080    +0.100    +0.100    +0.081    +0.082    +0.082    +0.100
====================  ========  ========  ========  ========  ========  ========  ========

try3's global route found 18 setup misses and repaired them (worst +0.027 ns in its own report)
and found no hold miss; the whole top meets setup and hold at global route (+0.029 ns, TNS 0) for
the first time, where rel-6 had -1.550 ns and TNS -47.0 ns. The global route took 27 m 24 s in
try1 and 18 m 22 s in try3 at 4 threads. The detailed route and the closing rounds of this flow
are rel-8's (runs/README.rst).
