The top's arithmetic mapped module by module (synthesis change after rel-6)
===========================================================================

Reason
------

rel-6's worst class after its first closing round was the banks' write data: 37 of 45 failing
endpoints, bank 0 ``A_DIN[63]`` at -0.332 ns (runs/alwar_rx/release6.rst). A scratch STA on that
layout (slow corner, sign-off's parasitics of top_close2) gave the path as: the read data register's
clock-to-output, 41 cells to the memory's write pin (4.89 to 12.55 ns, three of them hold delay cells
of about 1.0 ns together), the memory's clock 0.515 ns earlier than the register's, and the memory's
setup. The same RTL (``rtl/bank_update.sv``) mapped alone in Yosys with the flow's scripts needs
about 20 cells and 2.3 to 3.1 ns at slow before wires. The top's netlist was therefore timed before
placement, with the slow corner's cell delays, no wires and an ideal clock
(``flow/alwar_rx/synth_paths.tcl``, one line per class of the routed top's setup paths).

Cause
-----

The flow maps the top with ABC's area script (``ABC_AREA = 1``), which has no delay target: the
clock period that the flow hands over (``-D 7500``) is not read by that script, and netlists mapped
with ``ABC_CLOCK_PERIOD_IN_PS`` of 7,500, 5,000, 4,000 and 3,000 were identical (same checksum). The
mapper meets the longest path of the network and recovers area on every shorter path up to that
length. Synthesis flattens the top before mapping, so the network is the whole top, led by the
CORDIC stages at 5.73 ns; every other path could grow to that length, and the bank add, whose wires
and memory clock the mapper does not see, was mapped as a ripple of about 40 cells.

Trials (synthesis only, same RTL as rel-6, d5bc914 and after)
--------------------------------------------------------------

Arrival in ns at slow, before wires, of the worst endpoint of each class. "flat" is rel-6's own
netlist. ``-noabc`` leaves out Yosys's generic ABC pass before the mapping. "kept" keeps the named
modules as modules through technology mapping, so that ABC maps each on its own longest path, and
flattens right after (``flow/alwar_rx/synth.tcl``).

====================  =======  =======  ==========  ===============  ===============
class                 flat     -noabc   kept:       kept: bank,      kept: every
                                        bank        multiplier,      module below
                                                    CORDIC           the top
====================  =======  =======  ==========  ===============  ===============
bank write data       4.804    4.278    3.142       **3.134**        3.137
correction product    4.948    3.682    4.860       **3.563**        3.605
rotation product      5.035    3.598    4.460       **3.495**        3.585
CORDIC stage          5.730    4.076    5.823       **4.079**        4.079
gather angle          4.059    3.846    4.699       **3.592**        3.450
map address           3.429    3.321    3.459       **3.000**        3.244
correction first      5.193    4.002    5.045       **4.170**        3.991
cells (synthesis)     40,591   45,145   40,333      **35,272**       36,273
area (um2, with the   2.857e6  2.900e6  2.853e6     **2.810e6**      2.821e6
memories)
====================  =======  =======  ==========  ===============  ===============

The three arithmetic module kinds (``bank_update``, ``multiplier``, ``cordic``) give every class
1.0 to 1.7 ns less than flat, with 5,319 fewer cells and 1.6% less area; keeping every module as well
is no better. The other register-to-register paths stay under the memories' read paths (5.15 ns of
clock to data). ``SYNTH_TIMED_MODULES = bank_update multiplier cordic`` in flow/alwar_rx/config.mk.
Instance names are the same as in a flat synthesis (Yosys's flatten joins them with "."), which
the scripts and constraints that name cells need. ``synth.tcl`` stops when a name matches no module:
run with ``SYNTH_TIMED_MODULES=bank_updat`` it failed with "synth.tcl: no module matches bank_updat".

After the tree (exp13, the top from synthesis to the tree at 4 threads on this change)
--------------------------------------------------------------------------------------

Sign-off's limits read at the flow's reports (``4_cts_checks_func_slow.txt``), slow corner:

==========================  ==========================================  ===========================
figure                      rel-6 (flat)                                exp13 (kept)
==========================  ==========================================  ===========================
worst core_clk setup        -0.59 ns (gather raw-entry clock gates),    +0.05 ns (met)
                            bank 2 ``A_DIN[63]`` -0.30 ns
placement, logic cells      38,057 after repair                         39,045 after repair
placement cell area         681,115 um2 (35.3%)                         691,958 um2 (35.8%)
==========================  ==========================================  ===========================

At global route
---------------

Both runs' ``5_1_grt.odb`` timed alike (placement parasitics, propagated clocks, both corners):

====================  ==============  ==============
class (worst slack)   rel-6           exp13
====================  ==============  ==============
bank write data       -1.550          -1.715
correction product    +0.091          +0.146
rotation product      +0.594          +0.922
CORDIC stage          +0.315          +0.405
gather angle          +0.474          +1.474
map address           -0.615          +0.876
correction first      -0.032          +0.443
====================  ==============  ==============

Every class but the banks gains. The bank paths lose what the mapping gained to hold repair: exp13's
worst bank path carries five ``sg13g2_dlygate4sd3_1`` (3.48 ns at slow) on the gates that the add's
long and short paths share ahead of the write pin, and the global route's hold repair started from
-0.751 ns on 759 endpoints (rel-6: -0.685 ns on 565). The flow repairs hold with the setup repair's
margin of 0 ns. That is the next change (runs/alwar_rx/hold_margin.rst).

After rel-8's route
-------------------

rel-8 (the first routed run of this change and of runs/alwar_rx/grt_parasitics.rst) has a new
worst class before its closing rounds: the rotation's sum, ``u_gather.u_rotation.u_multiplier.product[14]``
to ``u_gather.u_rotation.first_q[33]``, -1.489 ns at sign-off (top_close1), a ripple of about 30
gates behind a register output with 228 fF of load. The class list above did not include that
endpoint. Timed the same way before wires, ``first_q`` arrives at 3.90 ns flat, 3.48 ns with the
bank, multiplier and CORDIC kept, and 2.43 ns with every module kept (the last column), so the
``rotation`` module would gain about 1 ns if it joined ``SYNTH_TIMED_MODULES``.

rel-8's second closing round made that path worse (-0.246 ns on 4 endpoints, runs/alwar_rx/release8.rst),
so ``rotation`` joins the list. Synthesized with the four kinds kept (the same probe):

====================  ===============  ===============
class                 bank,            bank,
                      multiplier,      multiplier,
                      CORDIC           CORDIC,
                                       rotation
====================  ===============  ===============
rotation sum          3.48             **2.41 to 2.50**
(``first_q``)
bank write data       3.134            3.118
correction product    3.563            3.605
rotation product      3.495            3.759
CORDIC stage          4.079            4.158
gather angle          3.592            3.782
map address           3.000            3.087
correction first      4.170            3.903
cells (synthesis)     35,272           35,192
area (um2)            2.810e6          2.810e6
====================  ===============  ===============

The rotation's sum gains about 1 ns; the other classes move by up to 0.26 ns either way, all still
under the CORDIC's 4.16 ns, which rel-8 met at every round.
