Bank add, conditional sum (bank-add-1)
======================================

Sign-off of the release (rel-1) failed setup on 38 endpoints, all of them a bank's write data pins, worst
-1.218 ns on bank 3 (``read_data[37]`` to ``A_DIN[63]``). Of that path's 7.5 ns of data, 5.5 ns were
the add, a ripple of about 35 nand2 and nand3 cells through the 16 lower bits and then the select of the
upper half. The top synthesizes with ``ABC_AREA = 1``, which maps the adder as a plain carry chain.

The lower half is now a conditional-sum adder of four-bit blocks, and the increment and decrement of the
upper half are built from four-bit blocks as well. The schedule, the registers and the sums are
unchanged, so nothing outside ``bank_update`` moves.

One bank was synthesized alone with the top's synthesis settings (``config.mk`` and ``clock.sdc`` in
``bank_add1/``, ``make -C $FLOW_HOME DESIGN_CONFIG=... synth``), and the paths from the read data flops
to the memory's write pins were timed at slow without wires (``bank_add1/paths.tcl``, memory pins as
unconstrained ends, 20 fF on each write data net):

==============================================  ==================  =======
Adder                                           read data to A_DIN  cells
==============================================  ==================  =======
carry chain (release, b9a949b)                  4.16 ns             901
Sklansky prefix carries (tried, not kept)       3.21 ns             825
conditional sum of four-bit blocks (kept)       2.98 ns             961
==============================================  ==================  =======

ABC restructures the prefix tree, so the conditional-sum form, whose selects it keeps, came out faster.
The cell counts are whole lines of the netlist with a cell name, flops included.

``make formal-bank-add`` proves the new bank equivalent to the carry-chain version (kept as
``tests/formal/bank_update_reference.sv``) with Yosys's ``equiv_make`` and ``equiv_simple -seq 2``: 329
of 329 register and pin bits proven. The same proof on a copy in which the top block of the lower half
ignores its carry in fails with 8 unproven bits (``sum_imag`` and ``sum_real`` bits 12 to 15), as the
target requires.

The gain in the layout is not known until the top is routed again. The wires from the read data flop to
the adder (0.90 ns) and from the adder to the pin row (0.79 ns) on bank 3 in rel-1 are not changed by
this.
