Alwar-RX specification
======================

Alwar-RX is the receiver of a nonlinear network analyzer. Four external 14-bit ADCs digitize the waves
a1, b1, a2 and b2 at 100 MS/s, and the chip turns their four lanes into one corrected record of 128 bins
by four waves for every averaging interval of 8 to 65,536 frames. It is built on IHP SG13G2 in two
levels. The channel partition ``rx_channel`` captures one lane, crosses it into the core clock and runs
a streaming 256-point FFT. It is hardened once and placed four times (``u_chan0`` to ``u_chan3``). The
top ``alwar_rx`` holds the pad ring and everything that works on all four channels: the map that picks
the 128 tones, the accumulation banks, the gather with its CORDIC rotation and 2x2 error correction,
the result port and the SPI slave.

Sign-off is at 133 MHz at the slow corner (1.08 V, 125 C) for setup, and at the slow and fast corners
for hold. The ports, registers, tables and the record format are specified in the interface document.
The chip-level view (pinout, bring-up, hand-off views) is in the integration notes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Clock
     - Source
     - Period
     - Relation
   * - ``core_clk``
     - pad at the southwest corner
     - 7.5 ns (func), 40 ns (shift)
     - clocks everything except lane capture
   * - ``adc_clk0`` to ``adc_clk3``
     - lane pads, forwarded by each ADC (``adc_clk`` in the partition)
     - 10 ns
     - asynchronous to ``core_clk`` and to each other
   * - ``out_clk``
     - divider register in the result column, forwarded on port ``out_clk``
     - 30 ns
     - ``core_clk`` / 4, generated clock on the output port

The design has two modes. In ``func`` every clock runs at its functional period. In ``shift``,
``scan_mode`` is 1, ``scan_en`` switches between shift (1) and capture (0) within the tester's window,
``core_clk`` runs at 25 MHz, and a scan clock mux in each partition replaces ``adc_clk`` with
``core_clk``. ``scan_mode`` bypasses the reset synchronizers and forces every
internal reset source (lane reset bits, soft resets) inactive, and every clock gate takes ``scan_en`` on
its test enable.

The four lanes come from the analyzer's common sample clock, so they run at exactly the same frequency
with an unknown but fixed phase. The design relies on that and reports it when it does not hold. A lane
FIFO that overflows and a lane that stops delivering samples both raise a flag.

Channel partition
-----------------

Lane capture
~~~~~~~~~~~~

Each of the 14 data bits passes a rise-only delay and goes into a capture flop right behind the lane
pins, on a small lane clock tree behind the scan clock mux. The rise-only delay is a kit AND gate fed by
the bit and by a copy of it through a delay cell (sg13g2_dlygate4sd3_1). A rising bit has to wait for
the delayed copy, a falling bit drops the AND at once. The delay cell gives about 0.55 ns at the slow
corner, which cancels the difference between the input pad's rising and falling delays (see
`Lane capture window`_). The cells are kept through synthesis by name (``*u_rise*``).

Lane FIFO and the pop handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Captured samples enter a 16-entry FIFO whose write and read pointers cross as 5-bit Gray code through
two-flop synchronizers. The read side counts the samples it has announced, and in every cycle where the
synchronized write pointer is ahead of that count it pulses ``lane_ready`` once and counts one more. So
``lane_ready`` is one pulse per newly visible sample, at most one per cycle.

The top keeps a credit per lane, adds one for every ``lane_ready`` and subtracts one for every pop. It
pops all joined, enabled lanes in the same cycle, and only when every one of them holds a credit, so a
pop cannot find an empty FIFO. The four FFTs therefore take their samples on the same cycle, and the
sample offset between lanes stays fixed from the moment their FIFOs leave reset until the next reset.
``frame_restart`` goes with one pop and makes that sample sample 0 of a new frame in every lane that
receives it, which leaves the offset between lanes unchanged.

On average a sample is popped on three cycles out of four (100 MHz against 133.3 MHz). A pop is
registered at the partition's input and then advances the FFT by one step.

The write side raises its overflow flag in each lane cycle in which it drops a sample into a full FIFO,
and lowers it with the next sample it writes. The flag crosses into ``core_clk`` as a level through a
two-flop synchronizer and leaves the partition as ``fifo_ovf``, which the top ORs over each interval.
A single dropped sample keeps the flag high for one lane period (10 ns), longer than the core period
(7.5 ns), so at least one core edge falls 1.25 ns or more inside it, which covers the clock
uncertainties (0.3 and 0.25 ns) and the first flop's setup and hold window. Because the flag falls
again, the top can tell in which interval a lane lost samples.

FFT
~~~

The FFT is a radix-2\ :sup:`2` single-path delay feedback pipeline of eight radix-2 stages in four stage
pairs, with delays 128/64, 32/16, 8/4 and 2/1 and twiddle multipliers after pairs 1, 2 and 3. Input is
in natural order and output in bit-reversed order. The whole pipeline is clocked through one clock gate
that opens on a pop, so it moves exactly one step per sample and all its latencies are counted in pops.

The 128- and 64-sample delays are single-port 64x64 SRAMs holding two 32-bit samples per word. The
memory is read on the even step of a pair and written on the odd one, so one port keeps up with one
sample per step. The read word goes into a register at the memory pins and serves two steps, and with
the memory's own latency this takes one word of the ring. The 128-sample delay is therefore a ring of
63 words and the 64-sample delay a ring of 31 words. The delays of 32 down to 1 are flops.

Every sample carries its frame position, a frame-start flag and the restart tag through the pipeline.
Each stage derives its output position from its input position, so the frame started by a restart and
every later frame come out exact. Frames still in the pipeline at the restart can come out wrong, which
is why the top discards bins until the tagged frame.

A restart pop clears the tag of every frame already in the pipeline, so that only the latest restart's
frame comes out tagged. In the same step every stage clears its tag register and its tag output, the
output register ``bin_restart`` included. The twiddle multipliers carry the tag through three registers
that the pop does not reach, and whatever these held comes out in the three steps after the pop, while
the input register holds positions 0 to 2 of the new frame. The stage after each multiplier therefore
ignores its tag input at those positions. A live tag reaches the three multipliers' outputs 197, 250
and 267 steps after its frame's first sample, at input positions 197, 250 and 11, so it is never
masked. This costs no register.

The pipeline is 272 steps deep: 255 samples of delay lines, one output register per stage (8) and three
register steps per twiddle multiplier (9), with the input register taken by the pop itself. So if
sample 0 of a frame is taken by pop *P*, its bin 0 comes out with pop *P* + 272, and the frame's 256 bins
come out with pops 272 to 527 after its first pop. A pop at the ``lane_pop`` port in cycle *c* shows its
bin at the partition outputs in cycle *c* + 2.

Word formats and scaling
^^^^^^^^^^^^^^^^^^^^^^^^

Components are 16-bit two's complement throughout. The input sample is sign-extended into the real
part, and the imaginary part is 0. The eight stages scale as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Step
     - Operation
     - Bound on magnitude after the step
   * - input
     - real = sample, imaginary = 0
     - 8,192
   * - stages 1 to 6
     - (a + b + 1) >>> 1 and (a - b + 1) >>> 1
     - 8,192 (each stage halves a sum of two)
   * - twiddles after pairs 1, 2, 3
     - (x w + 2\ :sup:`13`) >>> 14, w in Q1.14 (1.0 = 16,384)
     - unchanged (\|w\| <= 1)
   * - stage 7
     - a + b and a - b, unscaled
     - 16,384
   * - stage 8
     - a + b and a - b, unscaled
     - 32,768

Six halvings take 2\ :sup:`6` off the full 256-point gain of 2\ :sup:`8`, so the output is the DFT
divided by 64. The sum over 256 inputs of at most 8,192 is at most 2\ :sup:`21`, and 2\ :sup:`21` / 64 =
32,768. That bound is only reached by full-scale negative DC, which gives exactly -32,768 and fits. A
component of +32,768 would need every input to contribute +8,192, and no input can be +8,192. For
example, a full-scale cosine of amplitude 8,191 at bin *k* (not 0 or 128) gives 128 x 8,191 / 64 =
16,382 at bin *k*, close to 2\ :sup:`14`, and a 16-bit component leaves 6 dB above a full-scale tone.
Each rounding adds at most half an LSB of its stage.

The partition's bit-exact model in ``model/`` defines every step, and its self-test counts every
wrapped result in every stage over 2,000 random full-scale frames, a full-scale tone on each of bins 1
to 127 at four phases, full-scale DC of both signs, the alternating pattern, and for each bin and 16
angles the input sign pattern that maximises that component. Nothing wrapped. The largest outputs were
32,768 in magnitude at bins 0 and 128 and 20,864 elsewhere (the bound for a real input away from bins 0
and 128 is 23,170). Against a floating-point FFT divided by 64 the error was at most 8.8 LSB per
component (1.8 LSB rms), and round half up leaves a small positive bias that shows most in bin 0.

Twiddles come from a 65-entry cosine table rotated by -j per quadrant. The twiddle product uses three
multipliers (k1 = c (a + b), k2 = a (d - c), k3 = b (c + d)) and rounds once, and each multiplier is
three register steps.

Bin output
~~~~~~~~~~

Each popped sample releases one bin. ``bin_data`` holds the real part in [31:16] and the imaginary part
in [15:0], ``bin_pos`` is the bin index *k* (0 to 255) and ``bin_first`` marks *k* = 0. Bins arrive in
bit-reversed order of *k*, so the arrival positions n = 0, 1, 2, 3 carry bins 0, 128, 64 and 192.
``bin_valid`` rises with the first complete frame after the lane's reset and then qualifies every bin.
There is no back-pressure. The stream follows the pop stream two cycles later (the partition's input
flop, then the output register), so it has the same gaps as the pops.

Every partition output comes from a flop and every partition input goes into a flop, which keeps the
partition's port budgets simple.

Top
---

Lane pop control
~~~~~~~~~~~~~~~~

Lane pop control keeps the credits and drives ``lane_pop`` and ``frame_restart`` from flops. A lane joins
the pop group at its first ``lane_ready`` after its reset. The read side of a lane's FIFO leaves reset
only once the lane side is seen running, so a lane released alone comes with a few samples already in its
FIFO, which it announces one per cycle. Popped only with the group, at the other lanes' rate, it would
keep them for as long as it runs, and its frames would start that many samples late against the other
lanes. Pop control therefore pops such a lane alone in free cycles during its first 64 cycles, for as
long as it has led the lanes that were already running by a credit for four cycles in a row (interface,
pop handshake), and sends it no restart before that. A shorter lead comes from a lane that announces its
samples a little earlier, and popping it away would move that lane by a sample. Lanes that join together
drain their backlog as a group anyway, because the pops then follow their own announcements. A lane that
is enabled and out of reset but gives no credit and no ``lane_ready`` for 64 cycles raises its stall
flag. A stopped lane clock stops every pop, and the host puts that lane in reset to let the others run
again.

Bin receive and map
~~~~~~~~~~~~~~~~~~~

Each channel's bin bus crosses about a millimetre to the map, so it gets two register slices, one at the
partition pins and one at the map. The four channels deliver the same position on the same cycle, and
the four bins of one position form a tuple. If the participating channels disagree on ``bin_pos`` or
``bin_first``, the tuple is dropped and a sticky alignment error is set.

The map is a 256x16 SRAM addressed by ``bin_pos``. Its entry is a keep bit in [15] and the tone index in
[14:0]. A kept tuple gets slot *s*, its rank among the kept positions in arrival order within the frame,
and from here on carries its buffer bit and a first-frame bit. Exactly 128 positions must be kept. A
129th kept position in a frame is dropped and flagged, and a start with any other count than 128 is
refused and flagged.

Queues, crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every kept tuple enters four channel queues of ``QUEUE_DEPTH`` entries (a parameter of ``alwar_rx``,
legal 2 to 8, set to 2, see `Queue depth`_). The four queues move together and share one pair of
pointers. Behind the queues, the head moves into an issue register at the banks, and the scatter crossbar
sends the entry of channel *c* to bank (*s* + *c*) mod 4. The four entries of a tuple have the same slot,
so they always hit four different banks.

The four banks are 256x64 SRAMs. Bank *b* holds, for channel *c*, the slots with (*s* + *c*) mod 4 = *b*
at address {buffer, *c*, *s*\ [6:2]}, so 2 buffers x 4 channels x 32 slots fill its 256 words. A word
is a complex sum, real in [63:32] and imaginary in [31:0], 32 bits each. An update reads in cycle *t*,
registers the read data at the memory pins in *t* + 1, and adds and writes in *t* + 2. A bank therefore
completes two updates in four cycles, reading in pairs (read, read, write, write). An entry with the
first-frame bit writes its bin instead of adding it, so a buffer needs no clear pass.

The sums cannot overflow. A bin component lies in [-32,768, 32,767], and 65,536 frames give sums in
[-2\ :sup:`31`, 2\ :sup:`31` - 65,536], which fits 32-bit two's complement.

Interval control
~~~~~~~~~~~~~~~~

A start (the CONTROL register, or a rising ``trigger`` when the trigger is enabled) sends
``frame_restart`` to every participating lane on one pop. Interval 0 begins with the frame tagged
``bin_restart``, and the top discards all bins before it. A tag that arrives fewer than 200 pops after
the latest restart pop, or between a start and its restart pop, is ignored. It can only come from a frame
that an earlier restart began, whose later bins the new restart pop disturbs, so it must not begin
interval 0.

An interval lasts INTERVAL + 1 frames (at least 8), taken at the start. The two buffers are used in turn.
At the end of an interval new entries go to the other buffer, and the finished one is handed to the
gather once its count of outstanding updates is zero. Because every kept entry carries its own buffer and
first-frame bits, updates still queued at the boundary land in the right buffer.

FIFO overflow is counted over an interval's pops, not over its bins, which come 272 pops later. Lane pop
control collects the lanes whose ``fifo_ovf`` was high from an interval's first pop to the next one's and
hands them to interval control, which flags the record when the interval's last bin arrives.

A channel takes part in an interval only if it had joined the pop group and was enabled and out of reset
from frame 0 of that interval. A lane that was reset alone is popped again from its first ``lane_ready``
with its bins masked, and its backlog is drained as in lane pop control. On the first pop of the next
interval's first frame after that it alone receives a ``frame_restart``, and it is unmasked from that
tagged frame. Its offset to the other lanes may have changed by one sample, so the host recalibrates after
a lane reset.

Gather
~~~~~~

A map walk runs ahead of the record. It reads the map in the cycles that the bin lookup leaves free and
pushes the tone index of every kept entry, in arrival order, into a FIFO of four pairs, so the pairs
come out in slot order. For each slot the gather reads the four banks in one cycle in which no bank has
an update to read or write. The rotation by channel puts the four waves of a slot in four different
banks.

The gather first takes the reference slot's a1 wave through CORDIC vectoring to find the reference phase.
For each slot it then scales the sums by the shift in the SCALE register, rotates every wave by minus *k*
times the reference phase (*k* is the slot's tone index, and the CORDIC generates the phasor), and
applies the 2x2 complex correction of port 1 to (a1, b1) and of port 2 to (a2, b2). The eight complex
error terms per slot are held in two 256x64 SRAMs in the correction unit, one per port. Two CONTROL bits
bypass the correction and the rotation for raw calibration records. Waves of a channel that did not take
part are sent as zero, and when a1 is absent the rotation is skipped and flagged.

Two CORDIC units of 16 iterations, one per cycle on 20-bit values, serve both the vectoring and the
phasor generation, and a result is ready seventeen cycles after its start. An entry's angle, minus *k* times the
reference phase in 16 bits, is formed over two cycles before its CORDIC starts (two partial products,
then their sum), so that no step carries the whole 15 x 16 bit product; handing an entry to a CORDIC
takes four cycles. The reference phase has 16 bits (one turn = 65,536). A search of the gather model over
every a1 wave with 16-bit integer components puts its phase within 3.8 units of the exact angle at a
magnitude of 4,096 or more, 2.3 units at 8,192 or more and 13.0 units at 1,024 or more (10.5 units from
1,024 to 1,030), so the reference tone should be strong. An error of one unit becomes *k* units on tone
*k*, which is why records are checked bit-exactly against the model rather than with a tolerance. The
phasor has an error of at most 1.3 LSB over all angles and needs no gain correction, because the CORDIC
starts from 2\ :sup:`18` divided by its gain. The rotation takes three real multiplies on one multiplier
per wave, and the correction computes the two outputs of a port on two multipliers. A slot starts at most
every 12 cycles, with its four waves scaled three cycles apart, and only when the result FIFO has room
for all four. The result port needs 16 cycles per slot, so the gather has a quarter of its time in hand.
The gather keeps the raw sums of three slots (four at queue depths above 4). Above depth 4 it also takes
pairs from the walk ahead into a queue of its own, ``QUEUE_DEPTH`` - 4 pairs deep, and it sends a
record's header only once that queue and all its raw entries are full. `Gather lead`_ derives these
sizes.

Result port
~~~~~~~~~~~

The result FIFO holds 16 words, four slots, and feeds the DDR output registers. A record only begins
when its first 12 words are waiting, which together with the gather's header rule keeps the gather
ahead for the whole record (see `Gather lead`_). One wave goes out per ``out_clk`` cycle, real part on
the rising edge and imaginary part on the falling edge, and the data change on ``core_clk`` edges midway
between ``out_clk`` edges. A record is one header word, 512 waves in
slot-major order (slot 0 to 127, each a1, b1, a2, b2) and one status word, and ``res_valid`` is high
for all 514 words. The status word comes last so that it covers the whole gather, including a term write
late in the record. The output registers and the divider register sit in one column at the east pads
and drive sg13g2_IOPadOut16mA pads.

SPI
~~~

The SPI slave runs in mode 0 on ``core_clk``. SCLK, CS and MOSI pass through two-flop synchronizers of
equal depth, and an edge detector turns SCLK into strobes. The front end follows "SPI Module 14: Slave
Microarchitecture and Clocking Assumptions", sections 3 to 5: MOSI is delay-matched to SCLK, and a ratio
monitor flags any data half-period shorter than HALF_MIN = 6 core cycles. MISO is loaded on the
falling-edge strobe. SPI reaches the registers, the map and both error-term memories, always with the
lowest priority and a bounded wait. Map writes are refused while acquisition runs.

Resets
~~~~~~

``rst_n`` resets the whole chip through a reset synchronizer at the west pads. A bit per lane in the
LANES register resets one lane alone: its capture, both FIFO sides, its FFT and its restart tag. What
each reset does at the ports, and its minimum length, is given in the interface document.

Inside the partition the lane side is reset through a handshake, because its clock may be stopped
and its flops may hold any state. The core side keeps the lane reset synchronizer's input low until a
two-flop synchronizer shows the lane side in reset and a toggle flop on the lane clock has been seen to
change twice (the first change may come from the synchronizer's own reset value). It then releases the
lane side, and keeps the FIFO's read side in reset until the same status synchronizer shows the lane
side running again. The release therefore always follows a lane clock edge taken in reset, the read
side never reads a write pointer that has not been cleared, and with the lane clock stopped the lane
stays quiet until its clock starts. The handshake adds about eight core cycles to the first
``lane_ready`` after a release.

Throughput and sizing
---------------------

Frame, interval and record
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is 256 samples at 100 MS/s, 2.56 us, or 2,560 / 7.5 = 341.3 core cycles. A channel delivers 0.75
bins per core cycle. The shortest interval of 8 frames lasts 20.48 us, or 2,730.7 cycles. A record is
514 words of one ``out_clk`` cycle each, 514 x 4 = 2,056 core cycles (15.4 us). The gather of interval
*n* runs while interval *n* + 1 accumulates into the other buffer, so it must finish within one interval.

The header follows the capture of the interval's last sample, the one whose pop releases the last bin,
after the lane FIFO, the bin pipeline, the updates still queued, the reference read and vectoring and
the prefill. The reference read and the first slots wait for free bank cycles and for the first pairs
of the walk, so the time depends on the map, and above depth 4 also on the gather's header rule (see
`Gather lead`_). A record whose rotation is skipped (a1 absent) waits for no reference read or vectoring,
so its header can come sooner.

The design keeps the rising ``out_clk`` edge of the header within 144 core cycles of the capture of that
sample by the latest lane popped with it at depth 2, within 180 at depth 4 and within 285 at depth 8.
At depth 2, which the
chip uses, the waits add up as follows, each taken at its worst for a map that keeps the map rule and up
to two late samples.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - Wait at depth 2
     - Core cycles
   * - capture to the last bin at the partition outputs: the FIFO write one lane period later, two
       synchronizer stages of which the first can resolve a cycle late, then ``lane_ready``, credit,
       ``lane_pop``, the partition's pop register and the FFT output (77.5 ns)
     - 10.3
   * - two register slices and the map read, to the interval's close and the last push into the queues
     - 3
   * - updates still queued, then the next interval's first kept run, until a bank cycle is free for
       the reference read
     - 24
   * - reference read and vectoring (22 cycles), then the phasors of slots 0 to 2 on the two CORDICs,
       to the start of slot 2
     - 68
   * - slot 2's third wave into the result FIFO, the twelfth word of the prefill
     - 32
   * - result port phase and the header's ``out_clk`` edge
     - 5
   * - an SPI map access that goes ahead of the walk, which delays the third pair by four cycles and
       the start of slot 2 by one
     - 1
   * - total
     - 143.3

At depth 4 the walk and the slot reads set the bound instead. The first slot's pair can lie at position
3 x ``QUEUE_DEPTH`` = 12 in arrival order, and with the lookups taking three map cycles in four the walk
may bring it only 60 cycles after the interval's close. Its bank read can then wait 29 cycles for a free
cycle, and slot 2 starts at most 125 cycles after the close, 129 behind an SPI map access. At depth 8 the
header rule waits for eight pairs. A walk whose FIFO filled up stops until the reference read, up to 60
cycles after the close, and can then have 3 x ``QUEUE_DEPTH`` + 9 = 33 positions left to read. The
gather then sends the header at most 209 cycles after the close (two SPI map accesses included), and its
``out_clk`` edge follows at most 62 cycles later.

At the shortest interval a record therefore ends at most 144 + 2,056 = 2,200 cycles after the last sample
at depth 2, 530 cycles (19%) before the interval is over. At depth 4 it ends at most 2,236 cycles after
it, 494 cycles (18%) before, and at depth 8 at most 2,341 cycles after it, 389 cycles (14%) before.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Resource
     - Used per frame
     - Free per frame
     - Needed per record
   * - bank port (each bank)
     - 128 kept x 2 = 256 cycles
     - 85.3 cycles
     - 128 cycles
   * - map port
     - 256 lookups
     - 85.3 cycles
     - 256 walk reads
   * - result port
     - n/a
     - n/a
     - 2,056 cycles

Over the 2,056 cycles of a record the banks are free for about 514 cycles, four times the 128 that the
gather needs, and the map is free for about 514 cycles against the walk's 256. The shortest interval has
8 x 85.3 = 683 free cycles of each.

The map rule
~~~~~~~~~~~~

A run of kept positions fills the queues, because bins arrive at 0.75 per cycle while each bank
completes only 0.5 updates per cycle. Every queue therefore grows by 0.25 entries per cycle of the run.
A run of *r* kept positions lasts *r* / 0.75 cycles and leaves about *r* / 3 entries, so a queue of
``QUEUE_DEPTH`` entries absorbs *r* = 3 x ``QUEUE_DEPTH``, that is 6, 12 or 24 at depths 2, 4 and 8. The
queues only drain during dropped positions. The map must therefore obey this rule:

   Every run of *r* kept positions in arrival order, counted across the frame boundary, has
   *r* <= 3 x ``QUEUE_DEPTH`` and is followed by at least *r* dropped positions.

Arrival order is the bit-reversed order of the bin index, and the map is addressed by bin index, so a
host that builds a map checks the runs over ``bitreverse(n)`` for n = 0 to 255. The frame boundary
counts because frames follow each other back to back, so position 255 is followed by position 0.

Exactly 128 of the 256 positions are kept, so the rule leaves no slack. The dropped positions after all
runs add up to at least the sum of the run lengths, which is 128, and there are only 128 dropped
positions. Every run of *r* kept positions is therefore followed by exactly *r* dropped positions. For
example, at depth 2 the pattern of 6 kept and 6 dropped positions, repeated 21 times and closed by 2 kept
and 2 dropped, is at the limit of the rule, and strict alternation of kept and dropped positions is the
easiest map.

Queue depth
~~~~~~~~~~~

``QUEUE_DEPTH`` is the parameter that moves the area of the top most, and it is set to 2. The first
syntheses put the top far above the first estimate of 17,000 cells at every depth. The accumulation
side alone took 6,733, 7,109 and 9,701 cells at depths 2, 4 and 8 (yosys), and the flow's first top
synthesis at depth 4 gave 31,714 logic cells. Depth 2 comes nearest the estimate, and the map rule then
allows runs of up to 6 kept positions. The derivation below holds for every legal depth.

Each channel holds ``QUEUE_DEPTH`` waiting entries plus the one in the bank's issue register. An
arriving entry goes straight into an empty issue register, the bank reads the issue register in the
next cycle that is not taken by a write, and the head of the queue moves into the issue register in the
cycle the bank reads. The overflow flag fires when an entry arrives, the queue is full and no entry
leaves it in that cycle.

Pops can bunch. When a Gray pointer resolves one cycle late, its sample becomes visible one cycle later,
and the samples queued behind it follow one cycle later as well until the next gap. Every pop is
therefore at most one cycle after its place on the regular pattern of three pops in four cycles, and any
window of *w* cycles holds at most ceil(3\ *w* / 4) + 1 pops.

The bound for one run follows from counting. Let the entries of a run be decided at the map stage in
cycles *a*\ :sub:`1` to *a*\ :sub:`r`. The first read is in *a*\ :sub:`1` + 1, and while entries wait
the reads follow read, read, write, write. After cycle *a*\ :sub:`1` + *m*, with *m* = 4\ *q* + *j*, at
most ceil(3(*m* + 1) / 4) + 1 entries have been decided and at least 2\ *q* + min(*j*, 2) have been
read, which leaves at most *q* + 2 waiting. At the same time at most *r* - 2\ *q* can wait. For
*r* = 3 x ``QUEUE_DEPTH`` the smaller of the two bounds peaks at ``QUEUE_DEPTH`` + 1 (at *q* =
``QUEUE_DEPTH`` - 1), which is exactly the queue plus the issue register. Without a late sample the
first bound is *q* + 1, and the run needs only the queue.

The table follows a run of 6 kept bins at depth 2 with one bunched pop, cycle by cycle. The first bin
arrives alone, and the next five arrive on consecutive cycles (the regular pattern allows at most three).
Because the second bin arrives two cycles after the first, the bank loses the read slot in cycle 2 and
its read, read, write, write pattern starts one cycle late.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Cycle
     - Bin arrives
     - Bank port
     - Issue register after
     - Queue after
     - Stored
   * - 0
     - 1st
     - idle
     - 1st
     - 0
     - 1
   * - 1
     -
     - read 1st
     - empty
     - 0
     - 0
   * - 2
     -
     - idle
     - empty
     - 0
     - 0
   * - 3
     - 2nd
     - write 1st
     - 2nd
     - 0
     - 1
   * - 4
     - 3rd
     - read 2nd
     - 3rd
     - 0
     - 1
   * - 5
     - 4th
     - read 3rd
     - 4th
     - 0
     - 1
   * - 6
     - 5th
     - write 2nd
     - 4th
     - 1
     - 2
   * - 7
     - 6th
     - write 3rd
     - 4th
     - 2
     - 3
   * - 8
     -
     - read 4th
     - 5th
     - 1
     - 2
   * - 9
     -
     - read 5th
     - 6th
     - 0
     - 1

In cycle 7 the queue is full (2 entries) and the issue register holds a third, so the run fits
exactly.

A short run can leave a write pending in the first cycle of the next run, which delays that run's reads
by one cycle, and the single-run bound does not cover that. The accumulation model therefore searches
every map that keeps the rule exhaustively over the state of the queue, the bank schedule, the phase of
the pop pattern and the late samples (``map_rule_margin`` in ``model/accumulator_model.py``). The peaks
it finds are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - ``QUEUE_DEPTH``
     - Run limit
     - Places
     - No late sample
     - 1 or 2 late
     - 3 or more late
     - Run of limit + 1, 1 late
   * - 2
     - 6
     - 3
     - 3
     - 3
     - 4
     - 4
   * - 4
     - 12
     - 5
     - 5
     - 5
     - 6
     - 6
   * - 8
     - 24
     - 9
     - 9
     - 9
     - 10
     - 10

Depths 2, 4 and 8 thus absorb runs of 6, 12 and 24 with up to two late samples anywhere, and the rule
is tight, because one more kept position in a run overflows. Three or more late samples placed in the
worst way around a run at the limit need one place more than there is. That needs a lane whose pointer
keeps landing on a core edge and resolving in a particular order, and the lost entry is then reported by
``queue_overflow`` in STATUS and in the record's status word, so the record that lost it is flagged.

After the run, the stored entries drain at two in four cycles, at most ``QUEUE_DEPTH`` + 1 entries in
2 x (``QUEUE_DEPTH`` + 1) cycles. The *r* = 3 x ``QUEUE_DEPTH`` dropped positions that follow last 4 x
``QUEUE_DEPTH`` cycles, so every queue is empty before the next run starts.

The second half of the rule, *r* dropped positions after a run of *r*, is there for the gather (see
`Gather lead`_).

Gather lead
~~~~~~~~~~~

The result port takes one slot every 16 cycles, and the gather has to stay ahead of it although two
things can hold it up:

- The banks. During a run of *r* kept positions they are busy without a free cycle for about 2\ *r*
  cycles (*r* updates of two port cycles each), and the gather reads a slot only in a free cycle. At
  the limit of the rule this busy stretch *B* lasts 6 x ``QUEUE_DEPTH`` cycles, one more with a late
  pop (49 at depth 8).
- The map walk. The lookups take three map cycles in four, so the walk needs about 4(*r* + 1) cycles to
  read past *r* dropped positions to the next kept one, and it finds no pair meanwhile. At the limit of
  the rule this crossing *C* lasts 12 x ``QUEUE_DEPTH`` + 5 cycles (101 at depth 8).

A crossing can end just as a busy stretch begins. The slot read in the next free cycle reaches the
result FIFO 28 cycles later (3 cycles to the data, 25 through scaling, rotation and correction). For
*C* + *B* + 28 cycles the port therefore lives on what the gather held when the crossing began, and
every slot held is worth 16 cycles of output. The gather holds three kinds of work:

- Up to 16 words in the result FIFO or on their way to it, four slots, since a slot starts only when
  the FIFO has room for all of its waves.
- The raw sums of *R* slots, three up to depth 4 and four above. At the limit the banks are free for
  about *B* / 3 cycles after each busy stretch, and in them the gather has to read the slots that the
  port sends in *B* + *B* / 3 cycles, about four at depth 8.
- The pairs waiting to be read, four in the walk's FIFO and, above depth 4, *P* = ``QUEUE_DEPTH`` - 4
  in the gather's own queue.

The walk only moves on when the gather takes a pair, which in a running record happens in the first
free cycle after a busy stretch. A crossing can therefore begin with ceil(*B* / 16) slots of raw sums
used up by that stretch, and the lead in a running record is 16 (4 + *R* + 4 + *P* - ceil(*B* / 16))
cycles.

At the start of a record the gather holds less. The port begins when 12 words are waiting, and the walk
may begin a crossing right after the pair of the third slot. Up to depth 4 the time that the first
slots take covers this. The third slot starts at least 30 cycles after its pair is stored (its phasor
needs 14 cycles, the slots start 12 cycles apart, and pairs come at most one in four cycles), its third
wave is in the FIFO 32 cycles after that, and word 13 leaves 52 cycles after the port starts, 114 cycles
after that pair in all. Above depth 4, *C* + *B* + 28 is longer than that, so the gather holds the
header until its pair queue and all its raw entries are full. The port then starts no sooner than
about 60 cycles after the header, with *R* + *P* slots in hand, a lead of 60 + 16 (*R* + *P*) cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 16 8 8 17 17

   * - ``QUEUE_DEPTH``
     - *B*
     - *C*
     - *C* + *B* + 28
     - *R*
     - *P*
     - Lead in a record
     - Lead at the start
   * - 2
     - 13
     - 29
     - 70
     - 3
     - 0
     - 160
     - 114
   * - 3
     - 19
     - 41
     - 88
     - 3
     - 0
     - 144
     - 114
   * - 4
     - 25
     - 53
     - 106
     - 3
     - 0
     - 144
     - 114
   * - 5
     - 31
     - 65
     - 124
     - 4
     - 1
     - 176
     - 140
   * - 6
     - 37
     - 77
     - 142
     - 4
     - 2
     - 176
     - 156
   * - 7
     - 43
     - 89
     - 160
     - 4
     - 3
     - 192
     - 172
   * - 8
     - 49
     - 101
     - 178
     - 4
     - 4
     - 192
     - 188

Every lead exceeds the longest hold-up, by 8 cycles at the least (depth 4, at the start of a record). An
SPI map access that goes ahead of the walk delays a crossing by four cycles. A map item takes at least
192 core cycles on SPI, so a crossing meets at most one, and the smallest margin covers it. At depth 2,
which the chip uses, the gather has neither the queue nor the header rule.

Lane FIFO depth
~~~~~~~~~~~~~~~

The write side of the lane FIFO sees an entry as free only once the pop of that entry has come all the
way round the loop. Counted from the lane clock edge that writes a sample:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Typical (ns)
     - Worst (ns)
   * - write pointer reaches the first synchronizer stage (phase, plus one cycle if it resolves late)
     - 3.8
     - 15.0
   * - second stage, ``lane_ready`` register (2 core cycles)
     - 15.0
     - 15.0
   * - top ready register, credit, ``lane_pop`` register (3 core cycles)
     - 22.5
     - 22.5
   * - partition pop register, read pointer update (2 core cycles)
     - 15.0
     - 15.0
   * - wait for the latest lane of the lockstep group
     - 0
     - 10.0
   * - read pointer into the first lane-side stage (phase, plus one cycle if late)
     - 5.0
     - 20.0
   * - second lane-side stage
     - 10.0
     - 10.0
   * - total
     - 71.3
     - 107.5

The write side writes a sample every 10 ns, so it sees up to 11 unread entries in the worst case. The
first estimate of 8 entries overflows, and 16 entries leave a margin of five samples (50 ns). Without the
catch-up pops of lane pop control, a lane that rejoins while the others run would keep a backlog of a few
samples on top of this. The pops drain it, and the lane then holds at most one sample more than the
others, which the row for the latest lane covers. The credit counters at the top count to 16 (5 bits). In
the partition's smoke run (two lanes 4.8 ns apart, pop control as built) at most 8 samples were written
and not yet popped, and a FIFO of 8 entries overflowed within 0.25 us of reset.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 36 12 22

   * - Instances
     - Macro
     - Level
     - Size (um)
   * - ``u_fft/u_delay128/u_sram``, ``u_fft/u_delay64/u_sram`` in each partition
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``rx_channel``
     - 784.48 x 64.36
   * - ``u_accumulator/u_map_table/u_map``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - ``alwar_rx``
     - 236.8 x 118.78
   * - ``u_accumulator/u_bank0`` to ``u_bank3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``alwar_rx``
     - 784.48 x 118.78
   * - ``u_correction/g_memory[0].u_memory`` (port 1), ``g_memory[1]`` (port 2)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``alwar_rx``
     - 784.48 x 118.78

That is eight memories in the partitions and seven at the top. Each sits behind a wrapper with its BIST
inputs tied off, ``A_DLY`` tied to 1 and all bit-mask inputs at 1. The pins are all on one long edge.
Clock to read data is 5.0 to 5.3 ns at the slow corner for the loads we use, so read data goes straight
into a flop at the memory's pins (see `Memory read`_).

Floorplan
---------

Die
~~~

The die is a rectangle of 1.6:1 with a pad ring. Every side loses 320 um to the ring: 70 um of seal ring
offset, a 70 um bond pad and the 180 um I/O cell. Inside it we leave 40 um for the core ring (two 10 um
rings on TopMetal1 and TopMetal2 with 5 um between them, 6 um off the core), so the core is the die
less 360 um on each side. Two rows set the size.

The east edge holds the result port and SPI, 22 signal pads (``out_clk``, 16 ``res_data``,
``res_valid`` and the four SPI pins) and two I/O supply pads. The pads are 80 um wide with at least
2 um of I/O filler between neighbours, because the kit's supply pads break its rules where they abut
another pad, so the row is 24 x 82 = 1,968 um and the die must be at least 1,968 + 640 = 2,608 um high.
At 1.6:1 that alone gives the first estimate of about 4.2 x 2.6 mm.

The south band holds, west to east, a 40 um strip for the ``core_clk`` trunk, ``u_chan0``
(1,760.16 um), a 40 um channel, ``u_chan1`` and 40 um of clearance to the core edge, 3,640.3 um of core.
The die must then be at least 3,640.3 + 720 = 4,360.3 um wide, and at 1.6:1 the floorplan uses
4,368 x 2,730 um with a core of 3,648 x 2,010 um. Its east row of 2,090 um holds the 1,968 um of pads
with 122 um to spare. The south band binds, so the die follows the partition width. Every 10 um of
partition width costs 20 um of die width and 12.5 um of height. The exact outline is fixed at RTL
freeze from the synthesized areas.

Partition
~~~~~~~~~

A partition is sized for 53% utilization, counted as standard-cell area (with tree and repair buffers,
without fill) over the core area less the memories and their halos. The first estimate was 16,000
cells in about 0.95 mm\ :sup:`2` (1,700 x 560 um). The partition flow's first synthesis of the RTL gives
34,111 cells and 467,800 um\ :sup:`2` of standard cells. After scan replacement, tie cells for the
reset-less flops (3,475 sg13g2_tiehi), port buffers and one setup repair pass, the placed cell area is
505,000 um\ :sup:`2`. With about 8% more for the clock tree and the repairs after it, the final cell area
is about 545,000 um\ :sup:`2`:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - Area (mm\ :sup:`2`)
   * - standard cells after the clock tree and repairs
     - 0.545
   * - free core at 53%, 0.545 / 0.53
     - 1.03
   * - two 64x64 memories with 10 um keep-outs
     - 0.126
   * - core
     - 1.154
   * - die, with 10.08 um margins at the sides and 7.56 um at top and bottom, 1,760.16 x 680.40 um
     - 1.198

A partition 1,700 um wide would have needed 687 um of height, and the middle band would then have been
too short, so the partition grew in width.

Both memories sit in the west half of the partition, flush with the west core edge. ``u_delay128`` is at
the lane edge, mirrored so that its pins face up, and ``u_delay64`` is at the inner edge with its pins
facing down, so both pin edges face the open west half and no logic lies behind a memory. An earlier
floorplan stacked them round a shared 80 um channel. No signal layer crosses a memory, so the wires from
that channel to the cells above the stack ran round one of its ends while the placer counted them as
straight, and the routed partition missed setup by up to 1.23 ns on them (runs/rx_channel/route.rst).
The lane pins, rise-only delays, capture flops and FIFO sit at the lane edge of the east half, with
``adc_clk`` in the middle of the lane pins at 75% of the width, and each data bit gets a buffer at its
pin. The FFT runs from the lane edge to the inner edge, where ``core_clk`` leaves at the centre with the
bin bus to its east and the control and scan pins to its west.

Bands
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Band
     - Contents
   * - South
     - ``u_chan0`` (west) and ``u_chan1`` (east), orientation R0, lane edge facing the south pads
   * - Middle
     - banks in two rows with their pins facing the band's centre (south row MX, north row R0), map and
       queues at the centre, error-term memories, gather, CORDIC and correction at the east end, result
       column along the east core edge, SPI at the east edge, reset and trigger at the west edge
   * - North
     - ``u_chan2`` (west) and ``u_chan3`` (east), orientation MX, lane edge facing the north pads

Channels between partitions, and between a partition and the middle band, are plain and 40 um wide or
less. The top cannot route over a partition, so its nets use the channels, the strips and the middle
band. Vertically the core holds, south to north, a 40 um strip for the lane fan-in, ``u_chan0`` and
``u_chan1`` (680.4 um), a 40 um channel, the middle band, a 40 um channel, ``u_chan2`` and ``u_chan3``
and a 40 um strip. The middle band is therefore 2,010 - 4 x 40 - 2 x 680.4 = 489.2 um high and 3,648 um
wide, 1.78 mm\ :sup:`2`, and 569 um between the partitions. The seven memories with their 10 um keep-outs
take 6 x 804.5 x 138.8 um plus 256.8 x 138.8 um for the map, 0.71 mm\ :sup:`2`. The first estimate of
17,000 cells for the top was far too low. The first synthesis gave 31,714 logic cells, and after
placement the top's cells take 0.69 mm\ :sup:`2` with tie cells and repair buffers, 35.8% of the core
less the macros but about two thirds of what the band leaves beside the memories. The band is near its
limit. Global placement diverged at a density of 0.65 with routability-driven placement and converged at
0.60 without it, with soft blockages keeping the strips and the channel between the partitions clear. Any
further growth of the top or of the partition height needs a taller die, and at 1.6:1 a wider one. Core
supply pads go on the north, south and west edges.

Clock plan
----------

``core_clk``
~~~~~~~~~~~~

``core_clk`` enters at the southwest corner. A trunk of nine buffers runs up the west strip beside
``u_chan0`` and along the middle band to its centre. Two trees leave the trunk's end: the top's own
tree, which the tree builder makes for the band's registers and memories, and a partition tree that is
drawn by hand.

The floorplan is mirror symmetric about the band's centre line (y = 1,364.58 um): the north partitions
are mirrored copies of the south ones and the bank rows sit at the same distance from the line. The
partition tree follows that symmetry. Its root buffer sits on the centre line just west of the map
(x = 2,040 um). It drives one buffer in the channel south of the map and one in the channel north of it,
both at x = 2,180.64 um and 90.8 um off the line, in the 40 um column between the two banks of a row.
Each of those drives two leaf buffers in the 40 um channel along the partitions' inner edges, 900 um east
and west of the partitions' common centre (x = 2,180.64 um), directly above or below the partitions'
``core_clk`` pins. The down-legs run in the column between the banks and the long runs in the channel
along the partitions, so no branch crosses a memory. Every branch has the same three buffers
(sg13g2_buf_16) at the same distances, and the two halves are mirror images. The trunk and the partition
tree's nets carry a rule of double width and spacing on the clock layers (Metal3 to TopMetal1), and their
cells, like the lane clock cells below, are kept out of timing repair and the ECO rounds, so that their
delay follows neither the band's congestion nor later repairs. Sign-off's slew and capacitance checks
still cover their nets.

The partitions' registers lie behind the pin by the partition's own inner latency, which its timing
view gives. Once both trees are built, the flow compares the top's ungated registers with the
partitions' registers (pin arrival plus the inner latency) at the slow corner, and adds the same delay
cells ahead of whichever tree is early: ahead of the partition tree's root, so that all four branches
move together, or ahead of the top tree's root. The top's gated registers are then balanced against the
ungated ones.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the insertion delay
     - Budget (ns)
   * - clock pad
     - 0.8
   * - trunk and branches
     - 2.0
   * - inside a partition
     - 2.5
   * - total, against the target of 6.0
     - 5.3

Insertion is read at the latest register at slow, with the constraints' 5% late derate, over both
levels. The partition's own
tree reaches its latest register 2.25 ns after its pin (rx-eco-4), and the fifth route measured 5.56 ns
flat, so the 0.7 ns left over covers the top's balancing delay. Skew must stay at 0.7 ns or less between
any two registers of the partitions and the top, and is shared out as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the skew
     - Budget (ns)
   * - inside a partition, from its clock pin to its registers
     - 0.35
   * - between the four partition pins (branch mismatch)
     - 0.10
   * - top registers outside the span of the partitions' registers, early and late together
     - 0.25
   * - total
     - 0.70

The balancing aims the mean of the top's ungated registers at the middle of the partitions' span (pin
arrival plus the midpoint of the inner latency that the view gives). The partition's own tree measured
0.33 ns from pin to registers at slow (rx-eco-4). The core clock report measures each part flat on the
routed database at the slow and at the fast corner, with the constraints' 5% late derate on the clock
paths, as sign-off reads them. On the fifth route, before
this plan, the branches were 0.67 ns apart and the top's registers spread over 1.12 ns at slow.

In shift mode the lane-side flops hang on ``core_clk`` through the scan mux, away from the core tree. The
tree builder takes the mux's ``core_clk`` input as one more leaf, balanced with the core flops, so the
lane flops would be clocked a mux and the lane tree (0.82 ns) after the core flops, and shift-mode hold
at fast missed by 0.87 ns on core-to-lane paths. After the tree, the partition flow therefore moves the
mux input up the core tree to the tap whose arrival matches the core flops' mean less the lane tree
(1.63 ns against 1.66 ns wanted), and a session with the shift constraints alone repairs the remaining
shift-mode hold. The lockup latch of each chain sits at the top, where the top's segment enters the
partition's chain.

Lane clocks
~~~~~~~~~~~

Each lane clock goes from its pad through the scan mux to a small tree, and the capture flops hang on its
first level. The north partitions are mirrored and their lane pads mirror those of the south, so the four
lane routes at the top are the same.

Inside the partition the data paths are delay-matched to the clock, but the pad and the top's wire leave
the data about 1.1 ns later than the clock at slow, which puts the capture edge about 0.9 ns early in
the window (setup slack -0.10 ns against a hold slack of +1.8 ns on the fifth route). Each lane clock
therefore passes three cells at the top between its pad and its partition pin (sg13g2_dlygate4sd3_1,
sg13g2_dlygate4sd1_1 and sg13g2_buf_4, about 0.95 ns at slow), placed in the channel between the core
edge and the partition, straight below the pin in the south and mirrored above it in the north. That
moves the capture edge to the middle of the window at slow. At fast the cells and the data path both
speed up, so setup and hold slack stay positive. The lane clock insertion grows to about 2.3 ns against
the 3.5 ns target.

``out_clk``
~~~~~~~~~~~

``out_clk`` is the output of the divider register in the result column. The result registers and the
divider share one local tree along the east edge, so the result pins see the same clock as
``out_clk``. The 0.6 ns pin spread target holds over rising and falling edges, and the output pad's own
rise and fall difference (0.22 ns at slow, 0.31 ns at fast, into 10 pF) takes part of it.

Power plan
----------

.. list-table:: Partition grid
   :header-rows: 1
   :widths: 18 52 30

   * - Layer
     - Use
     - Width, pitch (um)
   * - Metal1
     - followpin rails
     - 0.44, 7.56
   * - Metal5
     - cell grid, across the TopMetal1 straps, each strap centred between two rails
     - 1.0, 37.8
   * - Metal5
     - memory grid, across each memory's Metal4 VDD!, VDDARRAY! and VSS! pins
     - 2.0, 16
   * - TopMetal1
     - straps over the whole partition, the partition's supply pins
     - 2.2, 75.6

The Metal1 rails join TopMetal1 through via stacks, and the Metal5 straps join TopMetal1 where they
cross. A Metal5 strap lies in the 3.34 um gap between two rails, and the VDD and VSS straps are two gaps
apart. A strap 1.6 um wide, or the two nets' straps in neighbouring gaps, leaves the power grid
generator no room for the rails' via stacks beside it. In a global route of rel-10's partition
after its clock tree with this grid (runs/rx_channel/metal5_grid.rst), the cell-grid straps took 6.3%
of the Metal5 resources, where signals used 2.1% of them. A 16 um pitch puts at least one VDD strap
over both the VDD! and the VDDARRAY! band of a memory in either orientation. Partition signals route on Metal2 to
Metal5. The top routes signals up to TopMetal1 and carries power on TopMetal2, fed from the core supply
pads through a core ring, and joins the partitions' TopMetal1 pins from TopMetal2.

The static drop of 3% per rail is shared out between the levels, because a partition's own drop adds to
the drop of the top grid at its supply pins. A partition gets 0.5% from its supply pins to its cells and
the top 2.5% from the pads to the partition pins and its own cells. The partition's share follows its
signed-off grid, which measured 0.118% on VDD (rx-eco-4); the top, which carries the current of all four
partitions along its ring and straps, takes the rest of the 3%.

Timing budgets
--------------

Partition ports
~~~~~~~~~~~~~~~

Every partition port is a flop at the partition's pins. The budgets give the top 4.5 ns of each 7.5 ns
path, because its side of the path crosses up to a millimetre, and leave 3.0 ns inside the partition.
They are taken against the mean ``core_clk`` arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 16 44

   * - Port
     - Mode
     - Budget (ns)
   * - ``lane_rst``, ``lane_pop``, ``frame_restart``
     - func, shift
     - input, at most 4.5, at least 0.0
   * - ``core_rst_n``
     - func, shift
     - input, at most 1.5, at least 0.0
   * - ``lane_ready``, ``fifo_ovf``, ``bin_*``
     - func, shift
     - output, at most 4.5, at least 0.0
   * - ``scan_in``, ``scan_out``
     - func
     - input and output, at most 4.5, at least 0.0
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - shift
     - at most 20.0, at least 0.0
   * - ``adc_data``, against ``adc_clk`` at the partition pins
     - func
     - rising data at most 8.7, at least 1.3, falling data at most 9.25, at least 1.55

``core_rst_n`` gets only 1.5 ns because it fans out to every flop, and its 5 ns bound into the lane reset
synchronizer also counts the core tree latency of about 2.5 ns. The top drives ``core_rst_n`` of all four
partitions from its one reset synchronizer at the west pads. In func, sign-off holds ``scan_en`` at 0, and
``scan_in`` and ``scan_out`` get the inner-edge budget because both meet core flops. The ``adc_data``
budgets are the pin window of the chip less the lane pads and the route to the partition, with separate
rising and falling figures because the pad is slower falling.

Memory read
~~~~~~~~~~~

Clock to read data is 5.29 ns at the slow corner with a flop load, and 5% OCV takes it to 5.55 ns. With
0.25 ns of uncertainty and 0.32 ns of setup at the first flop, the path from the memory's data pins to
that flop has

   7.5 - 5.55 - 0.25 - 0.32 = 1.38 ns

for wire and clock skew. The flop is placed at the memory's pins, and the memory's clock must not arrive
later than the flop's.

Bank update
~~~~~~~~~~~

The add runs from the registered read data through a 32-bit adder to the memory's write pins in one
cycle. The write data setup of the macro is negative (-0.4 to -0.9 ns at slow), so the adder gets most of
the 7.5 ns. This path cannot be pipelined, because the write is fixed two cycles after the read.

The lower 16 bits are a conditional-sum adder of four-bit blocks. Every block above the first adds both
ways, with a carry in of 0 and of 1, and the carry out of the block below only selects, so the path holds
one four-bit add and three selects. The upper half is picked from its increment, its decrement and
itself by that carry and the bin's sign, and the increment and decrement are built from four-bit blocks
the same way. A plain carry chain mapped by the top's synthesis took 4.16 ns at slow from the read data
flop to the write pins before wires, and this adder takes 2.98 ns (run bank-add-1). ``make
formal-bank-add`` proves the bank equivalent to the carry-chain version register by register.

Lane capture window
~~~~~~~~~~~~~~~~~~~

ADC and board skew leave data valid from 1.5 ns before to 1.5 ns after each rising lane clock edge at our
pins, so data may change between 1.5 ns and 8.5 ns after an edge. Write *D* for the data path delay from
the pin to the capture flop and *C* for the clock path delay from the clock pin to that flop. Setup with
0.3 ns of uncertainty needs 8.5 + *D* <= 10 + *C* - 0.3 - *t*\ :sub:`setup`, and hold with 0.05 ns needs
1.5 + *D* >= *C* + 0.05 + *t*\ :sub:`hold`. With about 0.2 ns of setup and 0.1 ns of hold for the
capture flop this gives

   -1.35 ns <= *D* - *C* <= +1.0 ns.

OCV slows the late path by 5% and speeds the early path by 5%, so each side of the window shrinks by
0.05 (*D* + *C*). Setup uses the falling data edge and hold the rising one. For example, with *D* = *C*
= 1.5 ns the setup slack is 1.0 - 0.15 = 0.85 ns and the hold slack 1.35 - 0.15 = 1.2 ns.

The second lane target is the spread. Every bit's rising and falling arrival must land within 0.5 ns of
the others and of the clock. The sg13g2_IOPadIn pad alone breaks that. It is 0.13 ns rising and 0.68 ns
falling at slow (0.05 and 0.30 ns at fast), so a falling bit arrives 0.55 ns after a rising one at slow.
The rise-only delay adds about 0.55 ns to the rising edge only, which brings both edges to about 0.68 ns
at slow. At fast the delay cell and the pad both speed up, and what is left of the difference is part of
the measured spread. The lane capture report lists rising and falling arrivals separately for every bit
at both corners.

The timer does not know that an AND falls with its first falling input and rises with its last rising
one, so it pairs the slow rise through the delay cell with a falling input. The fall through the delay
cell and the rise through the AND's direct input are therefore cut by false paths, which leaves the
real rising and falling arcs to be timed.

SPI MISO
~~~~~~~~

MISO must change within five core cycles (37.5 ns) of SCLK's falling edge at the pin. The MISO register
loads on the falling-edge strobe, which is decoded from the second synchronizer stage and the previous
SCLK level without a register of its own. Counted from the pin edge in the worst case:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time (ns)
   * - input path to the first synchronizer stage and its setup (``set_max_delay``)
     - 1.5
   * - a core edge inside the setup window may resolve to the old level, and the next edge takes the
       new one
     - 9.0
   * - second stage
     - 16.5
   * - falling-edge strobe, MISO register loads
     - 24.0
   * - clock to ``spi_miso`` pin, at most
     - 29.5

This leaves 8.0 ns against 37.5 ns. The budget of the specification was drawn up for one more register in
the strobe path, which gives 1.5 + 30 + 5.5 = 37.0 ns and leaves 0.5 ns for the clock skew between the
first synchronizer stage and the MISO register. We keep that budget, so a register can still be added to
the strobe path if timing ever asks for it, and the skew must stay below 0.5 ns. An output path of 5.5 ns
in a 7.5 ns cycle with 0.25 ns of uncertainty is an output delay of at least 7.5 - 0.25 - 5.5 = 1.75 ns,
taken against the mean clock arrival.

Both ends of this count depend on the pads. The budget takes 1.2 ns for the input path and 0.32 ns for
the first stage's setup. Static timing counts a flop's setup inside a ``set_max_delay``, so the bound in
the constraints is 1.5 ns from the pin to the first stage including its setup. The placed top measures
1.44 ns for it (0.25 ns of board driver into the pad, 0.80 ns through sg13g2_IOPadIn falling at slow,
and 0.39 ns of setup for the scan flop). On the output side a 4 mA pad needs 9.06 ns into 10 pF and
sg13g2_IOPadOut16mA about 5.1 ns, which leaves nothing for clock to output and derate, so ``spi_miso``
uses sg13g2_IOPadOut30mA (about 4.3 ns) to meet 5.5 ns.

HALF_MIN follows from this. The master samples MISO on the rising SCLK edge one half-period after the
falling edge, so every half-period must be longer than the five-cycle MISO delay plus the board and the
master's setup. The ratio monitor flags a data half-period shorter than HALF_MIN = 6 core cycles (45 ns),
which also satisfies the front end's own condition of at least SYNC_N + 1 = 3. At 10 MHz with a 50% duty
cycle a half-period is 50 ns, 6.7 core cycles. The synchronizer can shift a measured edge by one cycle
only when the edge lands on a core edge, so the monitor measures 6 or 7 and does not flag. A master whose
shorter half-period is exactly 45 ns can be flagged, so the host keeps every half-period above 45 ns.

Result window
~~~~~~~~~~~~~

``out_clk`` has a 30 ns period. The data change midway between its edges, so each word is stable for
15 ns centred on the ``out_clk`` edge that carries it, 7.5 ns either side. The requirement is 2.5 ns
either side, which leaves 5 ns on each side for the pin spread, the pad and the board.

The result registers load only on the ``core_clk`` edges midway between ``out_clk`` edges and hold for
two core cycles. The hold check from ``core_clk`` to ``out_clk`` therefore moves to the core edge after
the launching one (``set_multicycle_path -hold 1``). This exception is only valid because the result port
never changes ``res_data`` or ``res_valid`` on any other edge, which the interface document states as a
rule for the top testbench to check. The pin spread target of 0.6 ns covers the result pads, ``res_valid``
and ``out_clk`` over both edges.

Shift mode and scan ports
~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``core_clk`` runs at 40 ns and clocks every register, the lane flops through the scan
clock mux. The tester drives ``scan_in`` between 1.0 and 10.0 ns after the clock edge and strobes
``scan_out`` with 10.0 ns of output delay, and every other port but the lane data gets the same budget on
the shift clock. The lane data pins reach the lane capture flops only in the capture cycle, when those
flops take ``core_clk`` through the top's trunk and the scan clock mux, up to 5.4 ns after the clock
pin at slow (fifth route). The tester therefore changes them only from 8.0 to 30.0 ns after a rising
shift clock edge (integration notes, scan test). ``scan_en`` reaches the top's flops, the partitions and
every clock gate, where that edge arrives up to 4.6 ns (top) and 5.4 ns (lane flops) after the pin, so the
tester moves it only from 8.0 to 20.0 ns after the edge. The upper bound keeps it within the partitions'
own shift budget of 20.0 ns.
The partitions' timing views are functional, so at the top each lane clock pin gets a clock of
``core_clk``'s waveform in shift mode, and the lane segments of the chains are timed with the rest.

In functional mode the scan ports are timed on ``core_clk`` with the shift budget and then cut by false
paths, because with ``scan_en`` at 0 the chains carry no data and the tester's shift budget does not fit
a 7.5 ns cycle. The flow leaves ``scan_en`` free in functional mode, so that its net is buffered and the
shift paths get hold repair, while sign-off holds it at 0.

Crossings
~~~~~~~~~

Every path between ``core_clk`` and a lane clock goes through a Gray pointer or a synchronizer, whose
flops are named ``stage1_q`` and ``stage2_q``. These paths get ``set_max_delay -ignore_clock_latency`` of
5.0 ns, below the shorter clock period, with ``set_false_path -hold``, in both directions. At the top the
only such path is the synchronized chip reset into each partition's lane reset synchronizer. The
asynchronous inputs get the same treatment with their own bounds: 1.5 ns from the SPI pins to the first
synchronizer stage, setup included (see `SPI MISO`_), and 5.0 ns from ``rst_n`` and ``trigger`` to their
synchronizers at the west pads.

Test and scan
-------------

Every flop is a scan flop. Each partition has two chains, and each of the eight top chains is a top
segment followed by one partition chain, with a lockup latch where a chain enters a partition. A
partition chain starts on the core flop nearest its ``scan_in`` pin, runs through half of the lane flops
and then through half of the core flops, so both scan ports meet core flops. In shift mode the lane flops
take ``core_clk`` through the scan mux from a tap ahead of the core tree's leaves, chosen so that they are
clocked with the core flops' mean (see the clock plan), and the shift-mode hold pass repairs what is left.
The steps between core and lane flops inside the partition therefore need no lockup latch. No chain
ends on the first stage of a synchronizer. The clock gates are sg13g2_slgcp_1, which the platform lists
as do-not-use, so the flow frees it.

At both levels the shift constraints leave ``scan_en`` free and apply no crossing exceptions, so shift
and capture paths, including those between the lane and core domains, are timed together in shift mode.
At the top ``scan_en`` has the tester's window of 8.0 to 20.0 ns after the shift clock edge, and in each
partition an input budget of 0 to 20.0 ns.

Review outcome
--------------

The architecture was reviewed before design work, and the design review table lists every finding with
its fix and the test that covers it. These findings changed the design:

* The lanes are popped in lockstep from per-lane credits, and ``frame_restart`` goes to all lanes on one
  pop, so the inter-lane offset only changes at a FIFO reset.
* A restart tag runs through the FFT, and the top accumulates from the tagged frame only.
* The map rule bounds run length and requires an equal run of dropped positions after each run, and
  exactly 128 kept positions are required.
* Buffer and first-frame bits travel with each kept entry, and the gather waits for the finished buffer's
  outstanding updates.
* The record ends with a status word, so it can flag a term write anywhere in the gather.
* A lane reset alone rejoins masked, is drained of its backlog and gets its own ``frame_restart`` at the
  next interval.
* The rise-only delay cancels the input pad's rise and fall difference.
* The die grew to 4,368 x 2,730 um, with room for the I/O supply pads and a strip for the lane fan-in and
  the clock trunk, the FFT memories share one half of the partition at its two edges, and the middle band has
  room for the top's logic.
* HALF_MIN is 6, and the SPI and memory budgets include setup and derate.

Status of the figures
---------------------

Both levels have been built from a clean checkout, routed and run through the full sign-off in one
``make signoff`` (Release 1.0, run rel-1, commit b9a949b). The latest full sign-off of both levels is
rel-6 (commit d5bc914, with the partition's stages kept from rel-3). The partition is signed off. The
top is not: in rel-6 its setup at slow misses by 0.153 ns on 5 endpoints after three closing rounds,
the routing check counts the bond pads as routing, and its layout, LVS, power and drop checks have no
result, since that run's recipe started them before the partition's report existed. Two flow changes
came after rel-6 (the arithmetic mapped module by module at synthesis, and the global route timed
with wire on every net) and are not in a finished layout yet. The run table in runs/ names the run
behind every other figure. The sizes and margins derived above are kept as the budgets that those
runs are judged against.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Figure
     - Run
   * - FFT overflow and accuracy (no wrap, 8.8 LSB worst, 1.8 LSB rms)
     - self-test of the partition model in ``model/``
   * - records of 2,056 cycles, no dropped frame
     - top testbench ``workload`` run at sign-off (rel-1)
   * - partition: setup +0.292 ns, hold +0.031 ns, 54.8 mW, 0.118% static drop, DRC and LVS clean
     - rel-1
   * - top: setup -0.153 ns (the correction's second multiplier, the gather's first angle step and
       one bank write pin), hold met at every corner in both modes
     - rel-6 (full sign-off)
   * - top: DRC and LVS clean, static drop 1.391% (VDD) and 1.455% (VSS) against the top's share of
       2.5%
     - rel-5 (full sign-off; drop from the project's report on the same layout)
   * - lane window from the pads: setup +0.867 ns and hold +0.815 ns at worst at slow, spread at most
       0.393 ns, insertion at most 2.314 ns
     - lane capture report on rel-6's layout
   * - core_clk: 0.325 ns inside a partition, 0.064 ns between the partition pins, the top's registers
       up to 0.208 ns later than the partitions' latest (budget 0.25 ns), 0.599 ns of skew and
       4.634 ns of insertion over both levels at slow
     - core clock report on rel-6's layout
   * - top in rel-1, for comparison: setup -1.218 ns, shift hold -0.038 ns, core_clk skew 1.913 ns and
       insertion 6.008 ns at slow
     - rel-1
   * - core_clk with the closing round's gated-branch trim: 1.328 ns of skew and 5.418 ns of insertion
       at slow, setup -1.216 ns
     - top-trim-1 and top-full-7, on a copy of the release's routed database (not in the release)
