alwar_rx: timing ECO on the routed top
======================================

flow/alwar_rx/eco.tcl mends a routed top with the parasitics and reports of a sign-off run on that
same layout, and ``make alwar_rx-eco`` (flow/alwar_rx/eco.mk) runs it. The script runs once a mode,
because the resizer of this OpenROAD crashes when a second mode is added to a session that already
has its corners (setLayerRC and estimateGlobalRouteRC index past their tables), and timed no
functional paths once both modes were loaded.

- The shift pass reads the routed database and sign-off's parasitics at slow, typical and fast,
  buffers register clock pins that sign-off measured over 145 ps at the typical corner, mends
  the capacitance and slew misses listed in sign-off's slow reports, repairs shift-mode hold, and
  writes 6_0_eco_shift.odb without routing it.
- The functional pass repairs setup and functional hold, routes the changes of both passes and
  writes 6_1_fill.odb, from which the flow's final report, the GDS merge, the seal ring and the
  metal fill follow, so 6_chip.gds is current.

Both passes lock the cells they did not touch during legalization and clear the wires of every net
whose cells were added, moved, resized or removed. Each pass routes its own changes, because
repair_timing on nets that an earlier pass left without wires stops the incremental router
(GRT-0703). The result pins
are cut in the functional session, as in the flow, since with several corners out_clk takes the
fast latency against slow data. With that cut the session read exactly sign-off's figures
on top-route-2: setup -1.614 ns and TNS -219.795 ns at slow, hold -0.121 ns at fast, and
shift-mode setup +3.592 ns.

Round 1 on top-route-2
----------------------

Source: a copy of the second route in build/eco_top, with sign-off's parasitics and reports from
build/signoff_runs/top_route2. The figures below are the ECO session's own. They use sign-off's
parasitics, but the new nets have no wires in them. Sign-off has not judged this round.

=====================  ==================  ==================
Item                   before (sign-off)   after (ECO session)
=====================  ==================  ==================
func setup, slow       -1.614 ns, 362 ep.  -0.338 ns, 2 ep.
func setup TNS         -219.8 ns           -0.45 ns
func hold, fast        -0.121 ns           +0.050 ns
shift hold, fast       -0.121 ns           +0.050 ns
capacitance, slow      60 pins             not timed
slew, slow             41 pins             not timed
clock slew, typ        214 ps, 1 pin       not timed
=====================  ==================  ==================

The shift pass buffered two clock pins (head_data[85] and bank3 read_data[20]), put a buffer at 44
memory read data pins, sized up 17 buffers and inverters (place18816 from buf_1 to buf_8 among
them), put a buffer behind 10 other drivers, and inserted 151 hold buffers::

   eco: place18816/X from buf_1 to buf_8
   eco: buffer at u_accumulator.u_bank3.u_sram.u_sram/A_DOUT[51]
   [INFO RSZ-0032] Inserted 151 hold buffers.

The functional pass started from -1.614 ns on the old parasitics (TNS -131.5 ns after the first
pass's changes) and ended at -0.338 ns by 129 resizes and 44 pin swaps. Then it added 7 more hold buffers::

   final |  0 | 129 | 0 | 0 | 44 | +0.0% | -0.338 | -0.1 | -0.5 | 2 | u_accumulator.u_bank3.read_data\[34\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The resizer inserted no buffer: every try ended in RSZ-0075 (makeBufferedNet failed). That is
because the session has no estimate source for new nets (EST-0027). What remains are the memory
read data paths into registers placed far from the memory (bank3 read_data[34], [27]). They need
a buffer at the memory pin or the register moved near it, not more sizing.

The first attempt routed the changes in four iterations (4,268, 592, 473, 34, then 0 violations).
It then stopped, because the tee'd detailed_route got the report path unsubstituted (ODB-0269),
so no database was written. The script now builds that command as a list. A second attempt put
placement estimates ahead of the parasitics to let the resizer buffer. Setup repair then stopped at
once with EST-0104 (inconsistent parasitics state), so that line was taken out again. The
third attempt, with the script as it stands (each pass routing its own changes), was still
running when this record was written, so round 1 has no sign-off run yet.

Legalization moved one memory buffer 137 um from its pin (eco_memory46, A_DOUT[51]). The rest
landed 25 to 55 um away. The largest move in the shift pass was 221 um.

Commands::

   mkdir -p build/eco_top && cp -a build/top_route2_snapshot/. build/eco_top/
   make alwar_rx-eco NUM_CORES=4 ALWAR_RX_WORK=$PWD/build/eco_top \
     RX_CHANNEL_VIEWS=$PWD/build/top_route2_snapshot/partition_views_route1 \
     ALWAR_RX_ECO_PARASITICS=build/signoff_runs/top_route2/parasitics
   signoff run signoff/alwar_rx.toml --only timing,placement,macros,routing,antenna,structure \
     -D top=build/eco_top/results/ihp-sg13g2/alwar_rx/base \
     -D views=build/top_route2_snapshot/partition_views_route1 -j 2 --out build/signoff_runs/eco_top_1

A second round starts from a copy of the round's 6_final.odb with ``ALWAR_RX_ECO_SOURCE`` set to
it and ``ALWAR_RX_ECO_PARASITICS`` set to that round's sign-off run.

Not checked
-----------

No sign-off run has judged an ECO database yet, so none of the electrical, clock slew, antenna or
router figures after the ECO are known. The typical corner is timed in the ECO session, but its
hold figure was not reported separately. The ECO session times new nets without wires, so its
hold margin of 0.05 ns is all that covers their real wires. The DRT-1231 retry in the routing
step has never been triggered, so it is untested.

Round on top-route-3
--------------------

On the third route the round started from macro_clearance.tcl's database (6_0_clear.odb, the
memory halos cleared and routed to no violation) with the parasitics of top_layout5. Two earlier
tries on it stopped: one with the nets left without wires by the clearance taken up at the start
of the shift pass (EST-0104 at the first insert_buffer), one with each pass routing its own
changes, where the functional pass's repair stopped on a net the shift pass had rerouted (RSZ-0074,
"found route to 1 pins, expected 5"). The clearance step now routes its own nets, and the script is
back in the shape above. The ECO session's figures::

   shift pass, before:   worst slack max 3.597, min -0.599
   shift pass, after:    min +0.052 (91 hold buffers)
   func pass, before:    worst slack max -1.817, min -0.186
   func pass, after:     final | 0 | 188 | 0 | 1 | 57 | -0.582 | -6.6 | u_result_fifo.g_entry[11].u_gate.u_cell/GATE
                         hold +0.052 (16 hold buffers)

Detailed routing of the changes converged to no violation, and two antenna rounds left none. Sign-off
has not judged this database: the session ran out before a full run.

Sign-off's timing checks on the result (``--only timing``, build/signoff_runs/top_eco1)::

   fail setup/func/slow_1p08V_125C: -0.8476 ns, u_accumulator.u_bank1.stage2_data[17]$_DFF_P_/Q to
        u_accumulator.u_bank1.u_sram.u_sram/A_DIN[60]; 68 of 11319 endpoints miss, by 14.1 ns in all
   fail slew/func/slow_1p08V_125C: 12 pins over; worst partition_diode141/A 3.946 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_accumulator.u_bank1.u_sram.u_sram/A_DOUT[4] 69.6 fF (at most 64)

Every hold, recovery and clock slew item passes, in both modes and at every corner.

Second round on top-route-3
---------------------------

After the first round the worst paths were long two-pin nets: a buf_4 beside the bank adders
driving 563 fF over 1,062 um to a buf_1 at the memory's far pin (1.43 ns for the two), a buf_1
driving 209 fF over 770 um, and a nor3_1 driving a clock gate's enable 450 um away (1.7 ns). The
first round could not buffer them, because every buffer move ended in RSZ-0075 on nets with
extracted parasitics, so it only resized. A hold cell of the flow (dlygate4sd3, 1.01 ns) also sat
at a bank register's output, ahead of the whole adder.

The second round (``ALWAR_RX_ECO_REPEATER_SPACING = 300``) adds, in the functional pass, a buf_8
chain on every net of a failing path whose driver and load stand more than 180 um apart, one every
300 um along the likely L of the route, and gives each new net a wire load of 0.5 fF/um (the worst
net above had 0.53). Delay cells on failing paths give way to a smaller one, or a buf_2, where
their output keeps the 0.05 ns hold margin (ten cells, for example hold23794 from 0.905 to 0.635 ns
of hold slack). In the shift pass, loads over the slew limit that stand far from their driver get a
chain of their own. Three tries on copies of the first round's database, each judged by sign-off's
timing checks:

=================  ===============================================  ========  =========  =====  ==============
Run                Change                                           Setup     Endpoints  TNS    Electrical
=================  ===============================================  ========  =========  =====  ==============
top-eco-1          first round (before)                             -0.848    68         -14.1  12 slew, 5 cap
top-eco-2a         repeaters on every long arc                      -2.284    55         -18.5  10 slew, 2 cap
top-eco-2b         antenna diodes beside a load move with it        -1.386    53         -17.3  10 slew, 3 cap
top-eco-2c         nets of buf_8 and buf_16 drivers left alone      -0.714    42         -10.3  11 slew
=================  ===============================================  ========  =========  =====  ==============

In top-eco-2a the chains left the antenna diodes near the far load on the driver's net, so the
driver kept its whole wire plus the chain (place15637, buf_16, 794 fF). In top-eco-2b a 300 um net
from one buf_16 to its repeater beside the bank 2 and 3 pin edges came out at 420 fF, routed around
the crowd there, and the bank 3 write data path reached -1.386 ns. Top-eco-2c leaves nets of the
flow's own buf_8 and buf_16 alone. Its worst paths are the bank 3 write data (-0.714 ns), the
interval's frame index to its channel mask (-0.629 ns) and the rotation's sum (first_q to
imag_sum_q, -0.614 ns, about 50 gate levels of carry chain). The remaining slew misses are the
scan_mode net, which one buf_16 at the west pads drives across the die to the four partitions and
four gates in the middle (3.4 ns at the far diodes). The far-load chains in the shift pass were
written for it after top-eco-2c. A scratch shift pass on top-eco-2c's database built four chains for
that net (6 to 9 repeaters each, every partition pin with its diode); a full round with them ran
first on the fourth route.

The databases are kept in build/alwar_rx_r2, build/alwar_rx_r2c and the sign-off runs in
build/signoff_runs/top_eco2, top_eco2b, top_eco2c. The committed script has top-eco-2c's shape and the
far-load chains.
