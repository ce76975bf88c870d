The gather's entry angle over two cycles (RTL change after rel-5)
=================================================================

Reason
------

rel-5's full sign-off (runs/alwar_rx/release5.rst) had the top's worst setup path at slow from the
gather's phase register to its angle register, ``u_gather.phase_q[4]`` to ``angle_q[14]``, -0.268 ns:
``angle_q <= -(tone_q x phase_q)`` truncated to 16 bits in one cycle, 12 XOR stages and a carry chain,
about 6.5 ns of cells and wires after the clock-to-output (runs/alwar_rx/rel5_setup_paths.txt). A
third closing round made it 0.08 ns worse (runs/alwar_rx/round3.rst): the path is logic, not wire.
It is the same class as the rotation sums and the interval control of the RTL batch
(runs/alwar_rx/rtl_batch.rst): more than about 4 ns of logic between two registers.

Change (rtl/gather.sv)
----------------------

The dispatch of a raw entry to a CORDIC unit had three states (load the tone, form the angle, start
the unit). It now has four: the new ``DISPATCH_PRODUCT`` registers two partial products,

- ``product_low_q = (tone[7:0] x phase) mod 2^16`` and
- ``product_high_q = (tone[14:8] x phase[7:0]) mod 2^8``,

and ``DISPATCH_ANGLE`` registers ``angle_q = -(product_low_q + product_high_q x 2^8) mod 2^16``. Since
``tone x phase = tone[7:0] x phase + tone[14:8] x phase x 2^8``, and only the low 8 bits of the second
product reach the low 16 bits of the sum, in which only ``phase[7:0]`` takes part, the angle is the same
number as before. The identity was also run in Python over every 7th tone and every 13th phase
(4,682 x 5,042 pairs): no difference.

Effect on the record
--------------------

A dispatch now takes four cycles instead of three, so each entry's phasor is ready one cycle later.
The record's length is set by the result port (514 words of four core cycles each); a later phasor
would show as a longer record or a dropped frame if the slot engine came to wait on it.
``signoff run signoff/alwar_rx.toml --only lock,design,bench -j 10`` on the changed RTL (signoff
1.6d): bench 15 of 15 passed, ``bench_record_cycles=2056``, ``bench_dropped_frames=0``, the same
figures as rel-1 and rel-5.

The bench checks the angle through the records, bit for bit against the model: with the high partial
product taken from ``phase[8:1]`` instead of ``phase[7:0]`` (a scratch copy, not committed), the same
command failed 4 of 15 bench runs (workload, phases, lanes, long: "record 2 slot 0 channel 0:
002d0018, expected 00330005" in workload).

``bash .ci/run`` on a clean clone of d5bc914 with an empty HOME: CI PASS in 1,539 s; the top's
coverage (6 of 6) and mutants (3 of 3) pass with the change.

The layout needs a new top run from synthesis: rel-6.
