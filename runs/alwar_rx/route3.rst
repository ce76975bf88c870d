alwar_rx third route and closing round
=====================================

The third route (top-route-3) is the first on the partition's signed-off views
(build/rx_channel/views from rx-eco-4). It was built with ``make alwar_rx-final NUM_CORES=4``
on the flow of commit 4ca7f88 and RTL a2c8d35, and then closed by one scripted ECO round
(``make alwar_rx-closed``, see eco.rst).

Bank logic at its memory (abandoned)
------------------------------------

On the second route the worst setup path was the bank update add, whose read data flops and
adder had been pulled up to 1.5 mm from their memory, towards the gather at the west end of the
band. We tried moving each bank's flops and the input cone of its memory into the rows facing
the memory's pins after global placement (5,392 cells, binned by the x of the pins they serve),
and left the overlap to detailed placement (7.8 um of mean displacement). A second global
placement with those cells fixed diverged twice (overflow stuck at 0.89, HPWL 1.1e8 um).

The moved placement was worse. The adder's carry chain now ran along the 785 um of the memory's
pins, and the cells it displaced lengthened other paths::

   -3.461   45   16   u_accumulator.u_bank0.read_data[*] -> u_accumulator.u_bank0.u_sram.u_sram/A_DIN[*]
   -1.279   27    5   u_registers.lane_reset_q[*] -> u_accumulator.u_pop.frame_position[*]

After the tree the repair left -1.733 ns (against -0.272 ns on the second route), so the run was
stopped in global routing and the step taken out again.

Flow run
--------

With the global placement of the second route's flow the placed top came to -0.043 ns after
the post-placement repair and -0.045 ns after the tree. Global routing overflowed on one Metal3
edge at the west end of the bank rows (capacity 23, usage 24) with the Metal3 adjustment of 0.5,
and routed without overflow at 0.45. Its repair left -0.444 ns (u_correction.pair_q). Detailed
routing converged to no violation. The run took 57 minutes from the floorplan.

The partition channels are now 39.84 um (u_chan1 and u_chan3 at x = 2,200.32 um, a whole number
of routing pitches from u_chan0), against 40.32 um before.

Sign-off on the flow's database (``--only timing,placement,macros,grid,routing,antenna,structure,crossings``,
build/signoff_runs/top_layout5)::

   fail setup/func/slow_1p08V_125C: -1.8167 ns, u_accumulator.u_bank2.read_data[0]$_DFF_P_/Q to
        u_accumulator.u_bank2.u_sram.u_sram/A_DIN[31]; 278 of 11319 endpoints miss, by 134 ns in all
   fail hold/shift/slow_1p08V_125C: -0.59944 ns, scan_in[3] to u_spi_slave.u_pin_sync.stage1_q[2]$_DFF_PN0_/SCD
   fail hold/func/slow_1p08V_125C: -0.23365 ns, u_accumulator.u_pop.lane_pop[1]$_DFF_PN0_/Q to u_chan1/lane_pop
   fail hold/func/fast_1p32V_m40C: -0.059132 ns; 14 of 11317 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.091886 ns; 7 of 989 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 28 pins over; worst u_accumulator.u_bank3.read_data[56]$_DFF_P_/Q 725.8 fF
   fail slew/func/slow_1p08V_125C: 60 pins over
   fail clocks slew/func/typ_1p20V_25C: 242.54 ps, u_correction.u_multiplier_second.low_q[2]$_DFF_P_/CLK

Memory halos
------------

The kit's DRC deck on the second route's chip GDS (main rules, 28.5 minutes) found n-well spacing
markers (NW.b1, NBL.d) at the side edges of every top memory. A standalone copy of the memory
passes the same rules. The cells beside the memories sit on every 23rd row, which cut_rows
leaves whole, so they stand against the memory's side instead of 10 um away
(u_accumulator.u_bank0.read_data[2] ended 0.42 um from bank0). macro_clearance.tcl cuts those
rows at the 10 um halo, places the 48 cells again outside it and routes their 113 nets, ahead of
the ECO passes.
