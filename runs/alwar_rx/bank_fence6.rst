Bank update logic against its memory's pin row (place-6a to place-6c)
=====================================================================

Bank 2's write data missed setup by 0.521 ns on the fifth route (top-full-5). The add from a bank's
registered read data to its write data pins has one cycle. Three ways of holding each bank's logic
(the cells under ``u_accumulator.u_bankN``, found by name from the hierarchy) at its memory's pin row
were judged at placement. The memories are already oriented with their pin rows facing the band's
centre (MX in the south row, R0 in the north). The reach of a bank path is the wire from a memory pin
to the farthest cell of that bank on the net, through buffers (flow/alwar_rx/report_place.tcl, file
3_place_bank_wires.txt).

The trial clone synthesized the RTL as it stood in the middle of the batch of RTL changes (rotation,
interval control), so the rotation and interval figures of these runs mean nothing. The bank update
logic was not part of that batch.

==========  ===============================================================  ======================  ==============================
Run         How                                                              Longest reach per bank  Bank paths at placement
==========  ===============================================================  ======================  ==============================
run5        none (fifth route)                                               928 / 1,501 / 763 /     all met (none among the
                                                                             1,695 um, 30 to 59      failing groups)
                                                                             nets over 100 um
place-6a    fence along the whole pin row, 49 um deep, each cell moved       175 / 240 / 139 /       -4.26 / -3.47 / -1.56 /
            to the weighted mean of its memory pins and neighbours after     465 um, 1 to 20 nets    -1.36 ns (read_data to
            global placement, detailed placement inside                      over 100 um             write data)
place-6b    fence of 300 x 95 um in front of the pin row's middle, set       -                       global placement stopped
            before global placement                                                                  (GPL-0305)
place-6c    the same fence, set after global placement, each bank's cells    919 um and more         -3.17 / -6.41 / -0.43 /
            moved into it as a whole                                                                 -1.00 ns
==========  ===============================================================  ======================  ==============================

In place-6a each bit's logic sits at its pin, so the pin wires are short, but the add's carry runs
along the pin row, 32 bits over about 390 um, and the path from read data to write data (35 to 45
cells) became 1.4 to 4.3 ns slower than with the placer's own arrangement. In place-6b the global
placer computed a negative target density for every fence (GPL-0302 "Target density 0.6000 is too low
for the available free area. Automatically adjusting to uniform density -0.0200") and diverged
(GPL-0305), both with fences 49 um and 95 um deep. In place-6c the fence took the logic away from the
queues and the gather that it also serves, and the pin wires from the 300 um fence to the ends of the
784 um pin row stayed long.

None of the three was taken: the fifth route's placement meets every bank path at placement, and its
miss of -0.521 ns on bank 2 came after routing and the closing rounds. The reach report stays in the
placement reports. The target of about 100 um of wire per bank path is not met (run5: up to 1.7 mm)
and is listed as open.


The fence along the pin row again, with the conditional-sum adder (place-7a, place-7b)
--------------------------------------------------------------------------------------

The banks have added with the conditional-sum adder of four-bit blocks since a778b4e, so the carry no
longer runs bit by bit along the pin row, and the fence along the pin row was judged again at
placement. Both runs started from the floorplan of rel-3 (the flow of 2d9cc12) in a scratch clone
with 3 threads and ran the flow's placement steps and repair (``do-3_3_place_gp`` to
``do-3_6_place_repair_timing``) and the placement report (flow/alwar_rx/report_place.tcl). The trial
script, sourced after global placement, is kept as runs/alwar_rx/bank_rows7.tcl: each bank's cells
(569, 539, 537 and 549 cells, 13,290 to 14,423 um2) go into an exclusive fence of 784.5 x 37.8 um (ten
rows, 45 to 49% full) on the first whole row in front of the memory's pin row; each cell is placed at
the mean of the memory pins it connects to (weight 4) and of its bank neighbours on nets of up to 16
pins, after eight sweeps.

In place-7a the buffers that the timing-driven global placement keeps (``place*``, ``wire*``) stayed
where the bank cells had been, so bank 3's read data still ran out and back: ``A_DOUT[1]`` went from
the pin at x = 2,204 um through buffers at x = 2,108, 1,876 and 1,649 um to its flop at x = 2,643 um.
place-7b takes the 630 buffers on the banks' nets out first (through chains of buffers), and the
flow's repair after the hook buffers the nets again.

Figures at slow, the baseline being rel-3's own placement (rel-3-route-4, the same floorplan and flow
without the trial script):

==========================  =================  ==================  ==================
Figure                      rel-3 placement    place-7a            place-7b
==========================  =================  ==================  ==================
Longest reach, banks 0-3    491 / 1,497 /      268 / 1,220 /       239 / 291 /
(after repair)              527 / 1,661 um     244 / 1,897 um      229 / 297 um
Setup after the placement   met (0.000 ns)     -1.095 ns           -2.749 ns
repair (3_6)                                   (TNS -11.1 ns)      (TNS -46.5 ns)
Worst bank path after       met                -1.095 ns (bank 3   -2.527 ns (bank 3
repair                                         read data)          sample data,
                                                                   70 cells deep)
Other paths worse than      none               interval control    pop position
before                                         -0.973, rotation    -2.749, interval
                                               -0.550 ns           -1.270, rotation
                                                                   -1.267 ns
==========================  =================  ==================  ==================

place-7b brings every bank path within 300 um of its memory pin, but an add that is spread over the
390 um of one half of the pin row is slower than the placer's compact one, even as a conditional sum,
and the logic that the fences push out of the band's rows (the gather's rotation, the interval
control, the pop position) gets slower too. Neither was taken. With the two attempts of placement-6
that ran to the end (place-6a, place-6c), four fences have now missed at placement; the rel-3
placement meets every bank path after its repair and at global route (rel-3-route-4), and whether the
bank paths still miss after the detailed route with the conditional-sum adder is the next route's
figure.
