Interface
=========

This document gives what is seen at the ports and registers of both levels: the chip ``alwar_rx`` with
its pads, and the channel partition ``rx_channel`` as the top sees it. A testbench can be written from it
alone. The reasons behind the numbers are in the specification.

Chip ports
----------

Every signal port goes through an sg13g2 I/O pad in the RTL. Inputs are sg13g2_IOPadIn. ``out_clk``,
``res_data`` and ``res_valid`` are sg13g2_IOPadOut16mA, ``spi_miso`` is sg13g2_IOPadOut30mA, and the scan
outputs are sg13g2_IOPadOut4mA.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 57

   * - Port
     - Dir
     - Width
     - Edge
     - Function and timing
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock, 7.5 ns in func, 40 ns in shift
   * - ``rst_n``
     - in
     - 1
     - west
     - chip reset, active low, asynchronous assertion, released through a two-flop synchronizer
   * - ``trigger``
     - in
     - 1
     - west
     - start on a rising edge when enabled in CONTROL. Synchronized by two flops, so it must stay high
       and low for at least two core cycles each
   * - ``adc_clk0`` to ``adc_clk3``
     - in
     - 1 each
     - south (0, 1), north (2, 3)
     - lane clocks, 10 ns, same frequency, any phase
   * - ``adc_data0`` to ``adc_data3``
     - in
     - 14 each
     - with their clock
     - two's complement sample, captured on the rising edge of the lane's clock, valid from 1.5 ns before
       to 1.5 ns after the edge
   * - ``out_clk``
     - out
     - 1
     - east
     - ``core_clk`` / 4, runs whenever the chip is out of reset, low during reset
   * - ``res_data``
     - out
     - 16
     - east
     - result word, real half for the rising edge of ``out_clk`` and imaginary half for the falling edge,
       0 outside a record
   * - ``res_valid``
     - out
     - 1
     - east
     - high for the 514 words of a record (except a gap, see below), changes with the real half
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1 each
     - east
     - SPI mode 0, sampled in ``core_clk`` through two-flop synchronizers of equal depth
   * - ``spi_miso``
     - out
     - 1
     - east
     - changes within five core cycles of a falling SCLK at the pin, 0 outside read data
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - west
     - 0 in func, 1 in shift, static within a mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - west, south, north
     - scan chains, used in shift mode only

Result port timing
~~~~~~~~~~~~~~~~~~

The result port runs on a four-cycle phase of ``core_clk``. ``out_clk`` comes from a register and is 0 in
reset. After a chip reset it first rises on the fifth rising edge of ``core_clk`` after ``rst_n`` rises
at the pin (the reset synchronizer takes the first two, and in silicon a release close to an edge can add
one), and from then on it is high for two core cycles and low for two. The data registers change only on
the core edge midway between two ``out_clk`` edges, one core cycle before each ``out_clk`` edge, and
never on any other edge. The real half is loaded one core cycle before the rising edge and the imaginary
half one core cycle before the falling edge, so each half is stable for 15 ns centred on its edge.
``res_valid`` changes with the real half and holds for the whole word. The pin requirement is data valid
2.5 ns before and after each ``out_clk`` edge into 10 pF, with a spread of 0.6 ns or less over the result
pins and ``out_clk``.

A record is sent back to back, 2,056 core cycles from its first rising edge to the end of the status
word. It only starts when 12 of its words are waiting, and at a ``QUEUE_DEPTH`` above 4 the gather also
holds the header until it has the pairs of the first ``QUEUE_DEPTH`` slots in hand, which keeps it ahead
for the whole record. If the gather ever falls behind (only possible outside the map rule), a word slot
inside the record is sent with ``res_valid`` and ``res_data`` at 0 and STATUS bit 22 is set. The words
stay in order.

Partition ports
---------------

Every output of ``rx_channel`` comes from a flop and every input goes into a flop.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Function
   * - ``adc_clk``
     - in
     - 1
     - lane clock, 100 MHz
   * - ``adc_data``
     - in
     - 14
     - sample, captured on the rising edge of ``adc_clk`` behind the rise-only delays
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronized chip reset from the top, asynchronous assertion, release synchronous to ``core_clk``
   * - ``lane_rst``
     - in
     - 1
     - lane reset, a ``core_clk`` level from the LANES register
   * - ``lane_pop``
     - in
     - 1
     - take the FIFO head as the next FFT sample
   * - ``frame_restart``
     - in
     - 1
     - with ``lane_pop`` in the same cycle only, the popped sample becomes sample 0 of a new frame
   * - ``lane_ready``
     - out
     - 1
     - one-cycle pulse per newly visible FIFO sample, at most one per cycle
   * - ``fifo_ovf``
     - out
     - 1
     - level. The lane side raises its overflow flag in the lane clock cycle in which it drops a sample
       because the FIFO is full, and lowers it at the first sample it writes after that. The flag
       reaches ``core_clk`` through a two-flop synchronizer, so ``fifo_ovf`` is high from two or three
       core cycles after the first dropped sample until two or three core cycles after the first
       sample written again. Every overflow therefore gives at least one core cycle of ``fifo_ovf``
   * - ``bin_valid``
     - out
     - 1
     - qualifies the ``bin_*`` outputs in this cycle
   * - ``bin_first``
     - out
     - 1
     - first bin of a frame (``bin_pos`` = 0)
   * - ``bin_restart``
     - out
     - 1
     - with ``bin_first``, this frame began at the sample popped with the latest ``frame_restart``
   * - ``bin_pos``
     - out
     - 8
     - bin index *k*, 0 to 255, in bit-reversed order of arrival
   * - ``bin_data``
     - out
     - 32
     - real part in [31:16], imaginary part in [15:0], 16-bit two's complement
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two scan chains (``scan_out`` is tied 0 in the RTL and stitched in the netlist)

Pop handshake
~~~~~~~~~~~~~

The partition counts the samples it has announced. In every cycle where the synchronized write pointer
is ahead of that count, it pulses ``lane_ready`` and counts one more. The top keeps a credit per lane that
goes up by one for every ``lane_ready`` and down by one for every ``lane_pop``. It sends ``lane_pop`` to
every joined, enabled lane in the same cycle, and only when each of them holds a credit, so a pop never
finds an empty FIFO. A lane joins at its first ``lane_ready`` after its reset.

A member whose first ``lane_ready`` came more than 64 cycles ago is settled. A lane that joins while
another member is settled holds a backlog, because its FIFO fills before its read side leaves reset. In
the 64 cycles after its first ``lane_ready`` the top therefore also pops that lane alone in every cycle
without a group pop if in each of the four cycles before it held more credits than the fewest held by a
settled member, none of those four being a cycle of its own catch-up pop. The lane gets no
``frame_restart`` in these 64 cycles. Lanes that join within 64 cycles of each other while no member is
settled, as at bring-up, are only popped as a group.

The top pops whether or not acquisition runs, so the FIFOs of enabled lanes do not fill while the chip is
idle. A ``lane_ready`` in cycle *t* allows a ``lane_pop`` in cycle *t* + 3 at the earliest. A lane that is
disabled stops being popped but stays joined, so its FIFO fills and ``fifo_ovf`` rises. If it is enabled
again it is popped at once with whatever its FIFO holds, its bins stay masked until it gets a restart,
and its offset to the other lanes has usually changed. Lanes are therefore enabled and disabled only
while they are held in reset.

A ``lane_pop`` registered at the partition input advances the FFT by one sample. The bin released by that
step appears at the partition outputs two cycles after the top drove ``lane_pop``, and it belongs to the
sample popped 272 pops earlier. The 256 bins of a frame therefore come out with pops 272 to 527 after the
frame's first pop. The ``bin_*`` outputs hold their values between pops and mean nothing while
``bin_valid`` is 0. ``frame_restart`` has no effect without ``lane_pop`` in the same cycle.

``bin_valid`` is 0 after a lane or chip reset until the first complete frame after it, and then follows
every pop. A valid bin released by pop *n* carries ``bin_restart`` if and only if the latest pop with
``frame_restart`` since the last lane or chip reset, counting pop *n* itself, is pop *n* - 272. A restart
pop therefore cancels the tag of every frame already in the pipeline, including the bin that it
releases itself, and a restart's frame comes out tagged only if no other restart pop follows within 272
pops. For example, with restart pops 1,000 and 1,270 the bin of pop 1,272 carries no tag and that of pop
1,542 does. The bins of frames that were in the pipeline when a ``frame_restart`` was popped are
undefined, and the tagged frame and every frame after it are exact. The top discards bins from a
restart pop until that tagged frame, and a testbench must not check them.
The top takes ``bin_restart`` only when 200 or more pops have followed the latest pop that carried
``frame_restart`` to any lane, and never from the cycle in which a start takes effect until that start's
restart pop. A restart's own tag comes with the 272nd pop after it, so only a tag of a frame that an
earlier restart began is ignored.

Registers
---------

Registers are 32 bits wide and addressed by word index over SPI (space 0). Reads of an undefined address
return 0 and writes to it are ignored. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0
     - ID
     - read
     - constant 0x41525801
   * - 1
     - CONTROL
     - read, write
     - start and stop strobes, trigger enable, bypass bits
   * - 2
     - LANES
     - read, write
     - lane enable and lane reset bits
   * - 3
     - INTERVAL
     - read, write
     - frames per interval minus one
   * - 4
     - SCALE
     - read, write
     - shift applied to the sums
   * - 5
     - REFERENCE
     - read, write
     - slot of the reference tone
   * - 6
     - STATUS
     - read, write 1 to clear
     - sticky events
   * - 7
     - STATE
     - read
     - acquisition state and counts

.. list-table:: CONTROL
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - start
     - 0
     - write 1 to start. Reads 0
   * - 1
     - stop
     - 0
     - write 1 to stop. Reads 0. A write with both start and stop set stops
   * - 4
     - trigger_enable
     - 0
     - a rising edge on ``trigger`` starts as the start bit does
   * - 8
     - bypass_correction
     - 1
     - records carry uncorrected waves
   * - 9
     - bypass_rotation
     - 0
     - records carry unrotated waves

Every write to CONTROL rewrites bits 4, 8 and 9, so a start or stop write must carry the current values
of those bits.

.. list-table:: LANES
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bit
     - Field
     - Reset
     - Function
   * - 3:0
     - enable
     - 0000
     - lane *n* takes part in pops and in intervals
   * - 11:8
     - reset
     - 1111
     - lane *n* is held in reset (forced inactive while ``scan_mode`` is 1)

.. list-table:: INTERVAL, SCALE, REFERENCE
   :header-rows: 1
   :widths: 18 10 10 62

   * - Field
     - Bits
     - Reset
     - Function
   * - INTERVAL
     - 15:0
     - 7
     - frames per interval minus one. Values below 7 act as 7, so an interval has 8 to 65,536 frames,
       and the register reads back as written. Taken at a start
   * - SCALE
     - 4:0
     - 0
     - each 32-bit sum is divided by 2\ :sup:`SCALE`, rounded half up and saturated to 16 bits. Taken at
       the beginning of each record
   * - REFERENCE
     - 6:0
     - 0
     - slot whose a1 wave sets the reference phase. Taken at the beginning of each record

.. list-table:: STATUS (sticky, write 1 to clear)
   :header-rows: 1
   :widths: 10 24 66

   * - Bit
     - Event
     - Set when
   * - 0
     - align_error
     - participating channels delivered different ``bin_pos``, ``bin_first`` or ``bin_valid``, and the
       tuple was dropped
   * - 1
     - queue_overflow
     - a kept tuple found its queue full (the map rule was broken, or pops resumed with a backlog after
       a lane stall). After a stopped lane is reset, the other lanes' backlog is popped at up to one
       sample per cycle
   * - 2
     - slot_overflow
     - a frame held a 129th kept position, which was dropped
   * - 3
     - start_refused
     - a start came while the map did not hold exactly 128 kept positions, or during the map clear
       after reset
   * - 4
     - map_write_refused
     - a map write came while acquisition ran or a finished record was waiting for the gather
   * - 5
     - interval_skipped
     - an interval was not accumulated because the gather still held the buffer
   * - 6
     - channel_lost
     - a channel left an interval it was taking part in
   * - 7
     - resync
     - a restart tag arrived while no lane was in step, and the interval in progress was abandoned
   * - 11:8
     - lane_stall
     - lane *n* was enabled and out of reset but held no credit and gave no ``lane_ready`` for 64
       cycles. A lane whose FIFO is full because another lane stopped holds credit and is not flagged
   * - 15:12
     - fifo_ovf
     - lane *n*'s ``fifo_ovf`` was high. The bit is set in every cycle in which it is high, so it is set
       again after a clear while ``fifo_ovf`` stays high
   * - 16
     - spi_ratio
     - an SCLK data half-period was shorter than six core cycles. Writing 1 also resets the measured
       minimum in STATE
   * - 17
     - spi_command
     - an SPI command byte had bit 6 or bits 3:0 set, and its frame was ignored
   * - 18
     - spi_late
     - read data was not ready when its first bit was due (zeros were sent), or an SPI access arrived
       before the previous one had finished (the new one was dropped)
   * - 19
     - term_write_overlap
     - an error-term write landed while a gather was in progress
   * - 20
     - saturated
     - a scaled, rotated or corrected wave was saturated
   * - 21
     - rotation_skipped
     - a record was sent without rotation because a1 did not take part
   * - 22
     - result_underflow
     - the result port had no word for a record in progress

An event in the same cycle as a clear of its bit, or later, sets the bit, and one in the two cycles before
it may or may not.

.. list-table:: STATE
   :header-rows: 1
   :widths: 10 24 66

   * - Bits
     - Field
     - Function
   * - 0
     - running
     - acquisition is running
   * - 1
     - gather_busy
     - a record is being gathered
   * - 2
     - record_ready
     - a finished buffer is waiting for or in its gather. The bit stays 1 until the gather has read the
       buffer's last slot
   * - 3
     - result_sending
     - the result port is sending a record
   * - 15:8
     - record_count
     - records the gather has finished since reset, modulo 256, which is the number that the record
       being gathered or the next one carries. The first record after reset carries 0
   * - 24:16
     - kept_count
     - kept positions in the map, 0 to 256
   * - 31:25
     - spi_min_half
     - shortest SCLK half-period seen, in core cycles, saturating at 127

SPI
---

Frame
~~~~~

The slave works in mode 0 (SCLK idle low, data sampled on the rising edge and changed on the falling
edge), MSB first. A frame starts with CS falling and ends with CS rising.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Contents
   * - command
     - 8
     - [7] 1 for read, 0 for write. [6:4] space: 0 registers, 1 map, 2 error terms of port 1,
       3 error terms of port 2. [3:0] zero
   * - address
     - 16
     - first item address in the space
   * - dummy
     - 8
     - reads only, MISO is 0 during it
   * - data
     - 32, 16 or 64 per item
     - registers 32 bits, map 16 bits, error terms 64 bits

A write takes effect when the last bit of an item is received. Every further item in the same frame goes
to the next address, so one frame can load a whole table. A frame cut short inside an item does nothing
for that item, and bits after the last complete item are ignored. A command with bit 6 or bits 3:0 set
makes the slave ignore the frame and sets STATUS bit 17.

A read fetches its first item during the dummy byte and every further item while the previous one shifts
out, so a register is sampled up to one item time before it is sent. MISO carries the data MSB first from
the falling edge that ends the dummy byte (after the 32nd rising edge), and is 0 at all other times in
the frame. ``spi_miso`` returns to 0 within five core cycles of CS rising at the pin. Map and error-term
addresses use address bits [7:0].

Only one access is in flight. If an item completes while the previous access still waits, the write is
dropped, and if a read item is due before its data has arrived, it is sent as zeros. Both set STATUS
bit 18. Within the limits of this document neither can happen, because the longest wait is the map's
(32 core cycles while running) and an item takes at least 16 SCLK periods.

For example, a write of 0x0000000F to LANES is ``00 0002 0000000F`` (56 SCLK cycles), and a read of
STATE is ``80 0007 00`` followed by 32 cycles in which MISO returns the register.

Timing
~~~~~~

SCLK may run at up to 10 MHz, and every SCLK half-period must be longer than six core cycles (45 ns).
Shorter data half-periods set STATUS bit 16, and STATE reports the shortest half-period seen. The slave
changes MISO within five core cycles (37.5 ns) of a falling SCLK at the pin. CS must fall at least 45 ns
before the first rising SCLK edge and rise at least 45 ns after the last falling one, and it must be high
for at least three core cycles between frames. MOSI passes the same synchronizer depth as SCLK, so the
slave takes the MOSI level of the core edge that first sees SCLK high. MOSI must therefore be valid from
1.2 ns before to 10 ns after each rising SCLK edge at the pin, which a mode 0 master gives with most of a
half-period to spare.

Access to the memories
~~~~~~~~~~~~~~~~~~~~~~

SPI has the lowest priority at the map and error-term memories and waits for a free cycle. While
acquisition runs an SPI map access completes within 32 core cycles, and an error-term access waits at
most eight cycles, so at 10 MHz every access finishes long before the next item is due.

Map
---

The map has 256 entries of 16 bits, addressed by bin index *k*.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15
     - keep
     - 1 keeps the bin at this index
   * - 14:0
     - tone
     - tone index of the bin, used for the rotation (*k* times the reference phase)

A kept bin gets slot *s*, its rank among the kept bins of the frame in arrival order. Bins arrive in the
bit-reversed order of *k*, so the slot of a kept entry at index *k* is the number of kept entries at
indices ``bitreverse(j)`` with j < ``bitreverse(k)``. The map must keep exactly 128 bins, which STATE
reports, and must obey the map rule. Every run of *r* kept positions in arrival order, counted across the
frame boundary, has *r* <= 3 x ``QUEUE_DEPTH`` (6 at the depth of 2 that the chip uses) and is followed
by at least *r* dropped positions. With 128 of 256 kept, each run is then followed by exactly *r* dropped
positions.

The chip clears the map to 0 (nothing kept) after a chip reset, and map accesses wait until the clear is
done. A map write is refused while acquisition runs or while a finished record waits for the gather.

Error terms
-----------

Each port has 256 words of 64 bits. The address is {slot[6:0], half}. Half 0 holds e00 in [63:32] and e01
in [31:0], and half 1 holds e10 in [63:32] and e11 in [31:0]. Each term is {re, im}, 16 bits each, in Q2.13
(1.0 = 8192). Port 1 (space 2) corrects (a1, b1), and port 2 (space 3) corrects (a2, b2):

   a' = e00 a + e01 b,  b' = e10 a + e11 b

with each complex product summed at full precision, rounded half up at bit 13 and saturated to 16 bits.
For the identity, half 0 is 0x2000000000000000 and half 1 is 0x0000000020000000.

The error-term memories are not cleared by reset, and their contents are undefined after power-up, so
they must be loaded before the correction bypass (set by reset) is cleared. Error-term writes are
accepted at any time. A write performed between the start of a gather and the cycle its status word
enters the result FIFO sets bit 1 of that record's status word and STATUS bit 19. For a testbench, a
write whose last bit is sent after the record's header has started and at least 200 core cycles before
its status word is flagged, and a write completed while no record waits and no gather runs is not.

Record
------

A record is 514 words of 32 bits, one word per ``out_clk`` cycle with ``res_valid`` high throughout.
Word 0 is the header, words 1 to 512 the waves, and word 513 the status word. Wave 4\ *s* + *w* + 1
holds slot *s* and wave *w* (0 a1, 1 b1, 2 a2, 3 b2) as real part in [31:16] and imaginary part in
[15:0]. The waves of a channel that did not take part in the interval are 0.

.. list-table:: Header (word 0)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - reference_phase
     - phase of the reference slot's a1 wave, one turn = 65,536. Reported also when rotation is
       bypassed, 0 when a1 did not take part
   * - 16
     - buffer
     - accumulation buffer of this record
   * - 17
     - rotation_skipped
     - a1 did not take part, the waves are not rotated
   * - 18
     - bypass_correction
     - CONTROL bit 8 at the beginning of the record
   * - 19
     - bypass_rotation
     - CONTROL bit 9 at the beginning of the record
   * - 23:20
     - channels
     - channels that took part in the whole interval (bit 0 a1, 1 b1, 2 a2, 3 b2)
   * - 31:24
     - record_count
     - number of this record since reset, modulo 256. The first record after reset carries 0

.. list-table:: Status word (word 513)
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 0
     - rotation_skipped
     - as in the header
   * - 1
     - term_write
     - an error-term write landed during this record's gather
   * - 2
     - saturated
     - a wave of this record was saturated
   * - 15:3
     - zero
     -
   * - 23:16
     - record_count
     - as in the header
   * - 24
     - align_error
     - a tuple was dropped for misalignment during the interval
   * - 25
     - queue_overflow
     - a kept tuple was lost to a full queue during the interval
   * - 26
     - slot_overflow
     - a 129th kept position was dropped during the interval
   * - 27
     - lane_stall
     - a participating lane stalled during the interval
   * - 28
     - fifo_ovf
     - ``fifo_ovf`` of a lane whose channel took part (header bits 23:20) was high in a cycle of the
       interval. The cycles of an interval run from the one in which ``lane_pop`` carries the pop of its
       frame 0 sample 0 to the one before ``lane_pop`` carries that of the next interval
   * - 29
     - channel_lost
     - a channel left the interval before its end
   * - 30
     - skipped_before
     - one or more intervals were skipped since the previous record
   * - 31
     - zero
     -

A wave is computed as follows. The 32-bit sum is scaled by SCALE. Unless rotation is bypassed or
skipped, it is multiplied by the phasor of minus the tone index times the reference phase (Q1.14, from a
16-iteration CORDIC), rounded half up at bit 14 and saturated. Unless correction is bypassed, the two
waves of each port are then corrected with that slot's error terms. The bit-exact definition of every step
is the gather model in ``model/``.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests
     - Outcome
   * - bank port
     - update read or write, gather read
     - The update goes first. The gather reads all four banks in a cycle where none of them has an
       update to read or write, and gets its data two cycles later. They never meet on one address,
       because the gather reads the finished buffer only after its outstanding updates reached zero and
       every later update carries the other buffer's bit.
   * - bank word
     - two updates
     - Cannot occur. Updates two cycles apart carry consecutive slots, which put different channels into
       each bank, and equal words need equal slots, which are 128 entries apart.
   * - map port
     - bin lookup, map walk, SPI
     - The lookup always wins. The walk takes the cycles the lookup leaves, and SPI comes last, except
       that an SPI access that has waited four cycles goes ahead of the walk. Writes are refused while
       the lookup or the walk depends on the table, so a write never meets either of them on one
       address.
   * - error-term memory of a port
     - gather, SPI read or write
     - The gather holds an eight-cycle window per port and slot, and SPI gets the memory only outside
       it. A write to the terms of a slot during a gather is order free. The slot uses the old terms if
       its window came first and the new ones otherwise, and the record's status word flags the write.
   * - registers
     - SPI write, running acquisition
     - LANES and the trigger enable act at once. INTERVAL is taken at the next start. SCALE, REFERENCE
       and the bypass bits are taken at the beginning of the next record, so a record does not mix old
       and new settings.
   * - STATUS bit
     - event, write-1 clear
     - The event wins.
   * - start
     - CONTROL start bit, trigger edge, stop bit
     - A start and a trigger edge in the same cycle make one start. Stop wins over start.

Start, stop and restart
-----------------------

A start is accepted when the map holds exactly 128 kept positions and its clear after reset is done.
Otherwise it is refused and sets STATUS bit 3. An accepted start sends ``frame_restart`` to every enabled
lane that is out of reset on the first pop decided two cycles or more after the start takes effect (the
end of the SPI write, or the synchronized trigger edge). A lane still catching up after it joined (see
the pop handshake) is left out and gets its own at the first interval start after those 64 cycles.
Interval 0 begins with the frame tagged ``bin_restart``, and every interval after it follows without a
gap. A start while running abandons the interval in progress and begins again at interval 0. A stop ends
acquisition at once and drops the interval in progress, while a record that is already finished is still
gathered and sent.

A start and a map write are ordered by the core cycle in which each takes effect. A start takes effect
in the single cycle in which it is judged. A map write first reads the old entry, so that the kept count
can follow it, and takes effect in its write step, the cycle at whose end the entry and the kept count
change. An accepted start locks the map in its own cycle. A write step in that cycle is refused like any
write to a locked map (STATUS bit 4, entry and kept count unchanged), and the start is judged on the count
before it, so with 128 kept positions it is accepted and the count stays 128. A write step in an earlier
cycle is seen by the start, so a start one cycle or more after a step that left 127 kept positions is
refused (STATUS bit 3). A refused start does not lock the map, and a write step in its cycle is taken.
The lock is judged at the write step, so this also holds for a write whose read came before the start.

These cycles are counted in rising edges of ``core_clk``. Edge 1 is the first edge at which the pin named
below is high, and the event takes effect in the cycle from edge *n* to edge *n* + 1.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Event
     - Edge 1 is the first edge with
     - *n*
   * - start by ``trigger``
     - ``trigger`` high after its rising edge
     - 3
   * - start or stop by a CONTROL write
     - SCLK high after the last rising SCLK edge of the data
     - 4
   * - any other register write
     - SCLK high after the last rising SCLK edge of the data
     - 4
   * - a STATUS clear
     - SCLK high after the last rising SCLK edge of the data
     - 3
   * - write step of a map write
     - SCLK high after the last rising SCLK edge of the item
     - 7

The write step falls in the cycle of the table when the map is unlocked from that SCLK edge on, because
the map port then has no other user. A trigger start therefore meets a map write when its edge 1 is the
write's edge 5. For example, if the last rising SCLK edge of the map item falls midway between two core
edges and ``trigger`` rises midway through the core cycle that begins four core edges after it, both take
effect in the same cycle, so the start is accepted with the old count and the write is refused. A
trigger one cycle earlier gives the same outcome, and one a cycle later is refused if the write left 127
kept positions. In silicon a level that changes close to a core edge may be seen one edge later, and
STATUS bits 3 and 4 show which way a meeting went.

A stop always releases the map. No interval can finish after the cycle in which the stop takes effect,
and the map is unlocked in the cycle after the gather has read the last slot of every record that had
finished before it. Each of these records is walked over the 128 kept positions that the map held at the
start, so its walk always ends. With one finished record, the usual case because an interval lasts longer
than a record, the map is unlocked at most 2,300 core cycles (17.3 us) after the stop takes effect, and
with two at most 4,500 core cycles (33.8 us). A map write before that is refused (STATUS bit 4), and a
write after it is taken.

Records use the two buffers in turn, starting with buffer 0 after reset, and after a stop the next
interval reuses the abandoned buffer. When the gather still holds a buffer at the first frame of the
interval that needs it, the whole interval is skipped (STATUS bit 5) and the next record carries bit 30
of its status word. Skipped intervals keep their places, so later intervals stay on the same frame
count. A finished interval is handed to the gather 4 to 7 cycles after its last bin reaches the top,
once its queued updates are written.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What it clears
     - What the others see
   * - chip reset (``rst_n``)
     - everything: every lane, the credits, queues, interval control, gather, result port, SPI and the
       registers. The map is cleared to 0 after release, in 256 core cycles
     - not applicable
   * - lane reset (LANES bit 8 + *n*)
     - lane *n*: capture, both sides of its FIFO, its announce count, its FFT and its restart tag, and
       its credit and membership in the pop group
     - the other lanes keep running. Lane *n*'s channel leaves the interval in progress (STATUS bit 6,
       zero waves in that record) and takes part again from the first interval that begins after it has
       rejoined

While a lane is in reset, ``lane_ready`` and ``bin_valid`` are 0 and ``lane_pop`` is ignored. At the
partition pins exactly, a ``lane_pop`` in cycle *c* is ignored when ``lane_rst`` is high in cycle *c* or
*c* - 1, and ``fifo_ovf`` reads 0 one cycle after ``lane_rst`` is seen. The first ``lane_ready`` after a
release comes about three lane clock cycles plus ten core cycles later (97.5 to 112.5 ns in the partition
testbench, through the reset handshake of the specification's section on resets), and with its lane clock
stopped the lane stays quiet. After the reset, the lane announces samples again and the top joins it at
its first ``lane_ready`` with its bins masked and drains its backlog as the pop handshake describes. On
the first pop of the next interval's first frame after that it alone receives ``frame_restart``, and it
is unmasked from that tagged frame. Its sample offset to the other lanes may have changed by one sample.

A channel takes part in an interval only if it had joined the pop group and was enabled and out of reset
from frame 0 of that interval. A lane whose clock has not run since its reset never joins. If every
participating lane is reset, the records of the intervals in progress are undefined, and records are
exact from the first interval that begins after the lanes have rejoined. Lanes released while no lane is
in step (after a start with every lane in reset, or when every lane of a run was reset and released)
take part from the first interval or from the second, and which of the two is not defined.

No port accepts a transfer while the logic behind it is in reset. During a chip reset and until two core
cycles after ``rst_n`` rises, the SPI slave is in reset, and its CS synchronizer comes out of reset
reading CS as low. A frame therefore starts only on a falling CS after CS has been seen high, and CS must
be high for at least three core cycles after ``rst_n`` rises before the first frame. A record in progress
at a chip reset is cut off, and the receiver must drop the partial record. Map accesses wait for the map
clear, which ends 258 core cycles after ``rst_n`` rises, so the host starts its first map access at least
2 us after reset. The result port sends nothing and ``out_clk`` is low during reset. A chip reset clears
``out_clk``, ``res_data`` and ``res_valid`` asynchronously, so the result port's edge timing does not
hold from the fall of ``rst_n`` until the first rise of ``out_clk`` after the release. A lane in reset
neither announces nor takes samples.

Minimum lengths
~~~~~~~~~~~~~~~

Every control flop in every clock domain has an asynchronous reset, so a reset needs no clock edge to
take effect. In simulation an asynchronous clear acts only on the falling edge of the reset or at a clock
edge while it is low, so a testbench that starts from a random state must drive each reset low after time
zero for it to act with a stopped lane clock, as it does in silicon. The lengths below cover the reset
tree and the synchronizers that pass the reset into each domain.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 1 core cycle (7.5 ns), spanning a rising edge of ``core_clk``
     - The reset synchronizer's flops and every flop behind them, in all five clock domains, are cleared
       asynchronously. One cycle keeps the pulse well clear of the flops' minimum reset width after the
       pad and the reset tree. Every release starts the map clear again.
   * - lane reset bit
     - 1 core cycle at the partition, guaranteed by the register
     - The partition registers ``lane_rst`` and then clears its read side and FFT asynchronously and its
       lane side through the lane reset synchronizer, so the lane clock need not run. The read side stays
       in reset until the lane side is seen running again. The bit stays set until the host writes
       LANES again, at least one SPI frame later.

After ``rst_n`` rises, the core side leaves reset two core edges later. A partition's core side then
leaves reset on the first core edge at which its lane reset bit is clear, and its lane side two edges of
its lane clock after the core side has seen it in reset and seen its lane clock run. After a lane reset bit is cleared, the lane's core side leaves reset on the
next core edge, its lane side two lane clock edges after the core side has seen it in reset and seen
its lane clock run (three to five core edges), and its FIFO read side once the core side sees the lane
side running.
