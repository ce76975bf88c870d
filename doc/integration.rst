Integration notes
=================

Alwar-RX is a die of 4,368 x 2,730 um with its own pad ring. It takes four ADC lanes on the south and
north edges and a core clock at the southwest corner, and it sends one corrected record per averaging
interval through a 16-bit DDR port on the east edge. The host configures it over SPI on the same edge.
The die holds four placements of the channel partition ``rx_channel`` (``u_chan0`` and ``u_chan1`` in
the south band, ``u_chan2`` and ``u_chan3`` mirrored in the north band) and the top's own logic in the
middle band. The ports and registers themselves are specified in the interface document, and the
reasons behind the numbers here are in the specification.

Pinout
------

Every signal port has its own sg13g2 I/O pad, instantiated in the RTL through the wrappers ``pad_in``
and ``pad_out``. The kit cell is the instance ``u_pad`` inside each wrapper (inside ``g_4ma``,
``g_16ma`` or ``g_30ma`` for an output), so the netlist names a pad as, for example,
``u_pad_core_clk.u_pad`` or ``g_res_pads[3].u_pad_res_data.g_16ma.u_pad``. The supply pads are
instantiated directly. The pad ring script finds each signal pad through its port net and places the
rows below. Every I/O cell is 80 um wide and 180 um deep, with at least 2 um of I/O filler to its
neighbours, and its 70 x 70 um bond pad sits centred on it between the seal ring and the cell.

Positions are the centre of each I/O cell along its edge, in um from the die's southwest corner (x on
the south and north edges, y on the west and east edges). Lane pads are placed at a pitch of 82 um.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 16 26 34 24

   * - Position
     - Port
     - Pad instance
     - Cell
   * - 361
     - ``core_clk``
     - ``u_pad_core_clk``
     - sg13g2_IOPadIn
   * - 443, 525
     - ``scan_out[0]``, ``scan_out[1]``
     - ``g_scan_pads[0..1].u_pad_scan_out``
     - sg13g2_IOPadOut4mA
   * - 702
     - VDD
     - ``u_pad_vdd_south0``
     - sg13g2_IOPadVdd
   * - 971
     - VSS
     - ``u_pad_vss_south0``
     - sg13g2_IOPadVss
   * - 1,147 to 1,639
     - ``adc_data0[13]`` down to ``adc_data0[7]``
     - ``g_adc_pads[13..7].u_pad_adc_data0``
     - sg13g2_IOPadIn
   * - 1,721
     - ``adc_clk0``
     - ``u_pad_adc_clk0``
     - sg13g2_IOPadIn
   * - 1,803 to 2,295
     - ``adc_data0[6]`` down to ``adc_data0[0]``
     - ``g_adc_pads[6..0].u_pad_adc_data0``
     - sg13g2_IOPadIn
   * - 2,457
     - VDD
     - ``u_pad_vdd_south1``
     - sg13g2_IOPadVdd
   * - 2,697
     - VSS
     - ``u_pad_vss_south1``
     - sg13g2_IOPadVss
   * - 2,859 to 3,351
     - ``adc_data1[13]`` down to ``adc_data1[7]``
     - ``g_adc_pads[13..7].u_pad_adc_data1``
     - sg13g2_IOPadIn
   * - 3,433
     - ``adc_clk1``
     - ``u_pad_adc_clk1``
     - sg13g2_IOPadIn
   * - 3,515 to 4,007
     - ``adc_data1[6]`` down to ``adc_data1[0]``
     - ``g_adc_pads[6..0].u_pad_adc_data1``
     - sg13g2_IOPadIn

.. list-table:: North edge, west to east
   :header-rows: 1
   :widths: 16 26 34 24

   * - Position
     - Port
     - Pad instance
     - Cell
   * - 361, 443
     - ``scan_out[4]``, ``scan_out[5]``
     - ``g_scan_pads[4..5].u_pad_scan_out``
     - sg13g2_IOPadOut4mA
   * - 640
     - VDD
     - ``u_pad_vdd_north0``
     - sg13g2_IOPadVdd
   * - 950
     - VSS
     - ``u_pad_vss_north0``
     - sg13g2_IOPadVss
   * - 1,147 to 2,295
     - lane 2: ``adc_data2[13]`` to ``[7]``, ``adc_clk2``, ``adc_data2[6]`` to ``[0]``
     - ``g_adc_pads[n].u_pad_adc_data2``, ``u_pad_adc_clk2``
     - sg13g2_IOPadIn
   * - 2,457
     - VDD
     - ``u_pad_vdd_north1``
     - sg13g2_IOPadVdd
   * - 2,697
     - VSS
     - ``u_pad_vss_north1``
     - sg13g2_IOPadVss
   * - 2,859 to 4,007
     - lane 3: ``adc_data3[13]`` to ``[7]``, ``adc_clk3``, ``adc_data3[6]`` to ``[0]``
     - ``g_adc_pads[n].u_pad_adc_data3``, ``u_pad_adc_clk3``
     - sg13g2_IOPadIn

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 16 26 34 24

   * - Position
     - Port
     - Pad instance
     - Cell
   * - 374, 478, 582, 687
     - ``scan_in[0]`` to ``scan_in[3]``
     - ``g_scan_pads[0..3].u_pad_scan_in``
     - sg13g2_IOPadIn
   * - 791, 896
     - ``scan_out[2]``, ``scan_out[3]``
     - ``g_scan_pads[2..3].u_pad_scan_out``
     - sg13g2_IOPadOut4mA
   * - 1,000
     - VDD
     - ``u_pad_vdd_west0``
     - sg13g2_IOPadVdd
   * - 1,104
     - VSS
     - ``u_pad_vss_west0``
     - sg13g2_IOPadVss
   * - 1,209
     - ``scan_mode``
     - ``u_pad_scan_mode``
     - sg13g2_IOPadIn
   * - 1,313
     - ``rst_n``
     - ``u_pad_rst_n``
     - sg13g2_IOPadIn
   * - 1,418
     - ``trigger``
     - ``u_pad_trigger``
     - sg13g2_IOPadIn
   * - 1,522
     - ``scan_en``
     - ``u_pad_scan_en``
     - sg13g2_IOPadIn
   * - 1,627
     - VDD
     - ``u_pad_vdd_west1``
     - sg13g2_IOPadVdd
   * - 1,731
     - VSS
     - ``u_pad_vss_west1``
     - sg13g2_IOPadVss
   * - 1,835, 1,940, 2,044, 2,149
     - ``scan_in[4]`` to ``scan_in[7]``
     - ``g_scan_pads[4..7].u_pad_scan_in``
     - sg13g2_IOPadIn
   * - 2,253, 2,357
     - ``scan_out[6]``, ``scan_out[7]``
     - ``g_scan_pads[6..7].u_pad_scan_out``
     - sg13g2_IOPadOut4mA

.. list-table:: East edge, south to north
   :header-rows: 1
   :widths: 16 26 34 24

   * - Position
     - Port
     - Pad instance
     - Cell
   * - 365, 452, 539
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``u_pad_spi_sclk``, ``u_pad_spi_cs_n``, ``u_pad_spi_mosi``
     - sg13g2_IOPadIn
   * - 626
     - ``spi_miso``
     - ``u_pad_spi_miso``
     - sg13g2_IOPadOut30mA
   * - 713
     - IOVSS
     - ``u_pad_iovss_east0``
     - sg13g2_IOPadIOVss
   * - 800 to 1,409
     - ``res_data[0]`` to ``res_data[7]``
     - ``g_res_pads[0..7].u_pad_res_data``
     - sg13g2_IOPadOut16mA
   * - 1,496
     - ``out_clk``
     - ``u_pad_out_clk``
     - sg13g2_IOPadOut16mA
   * - 1,583
     - ``res_valid``
     - ``u_pad_res_valid``
     - sg13g2_IOPadOut16mA
   * - 1,670 to 2,279
     - ``res_data[8]`` to ``res_data[15]``
     - ``g_res_pads[8..15].u_pad_res_data``
     - sg13g2_IOPadOut16mA
   * - 2,366
     - IOVDD
     - ``u_pad_iovdd_east0``
     - sg13g2_IOPadIOVdd

Each lane's pads follow the order of the partition's lane pins, with ``adc_clk`` between bits 7 and 6.
Lane 0 and lane 2 are centred on the lane pins of ``u_chan0`` and ``u_chan2``. Lanes 1 and 3 end at
the row end, so their pads sit 87 um west of the lane pins of ``u_chan1`` and ``u_chan3``. The north
lanes have the same pad order and positions as the south ones, because the north partitions are
mirrored only in y. The supply pads of the south and north rows go in pairs, one pair to each gap
between the pad groups, and each pair is spread evenly across its gap. The west and east rows are
spread evenly, which puts ``rst_n`` and ``trigger`` level with the middle band, where their
synchronizers are. ``out_clk`` sits in the middle of the result pads so that the routes from the
result column are even.

Every input is sg13g2_IOPadIn. The result pads and ``out_clk`` use sg13g2_IOPadOut16mA, ``spi_miso``
uses sg13g2_IOPadOut30mA to reach its pin in time into 10 pF, and the scan outputs use
sg13g2_IOPadOut4mA. Every output is specified and timed into 10 pF. The pads' Liberty tables cover
that load (up to 10 pF for the 4 mA pad, 15 pF for the 16 mA pad and 30 pF for the 30 mA pad), while
the limits the kit states for the pads do not, so sign-off holds the outside pins to the tables'
range. A tester or board load above 10 pF on a scan output is outside what was timed.

Supplies
--------

The core runs from 1.2 V through six sg13g2_IOPadVdd and six sg13g2_IOPadVss, two pairs on each of the
west, south and north edges. The I/O cells have their own supply through one sg13g2_IOPadIOVdd and
one sg13g2_IOPadIOVss, both on the east edge. The pad Liberty files read at sign-off are characterized
with the I/O supply at 3.0, 3.3 and 3.6 V.

.. list-table:: Sign-off corners
   :header-rows: 1
   :widths: 26 18 18 38

   * - Corner
     - Core
     - I/O supply
     - Use
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - 3.0 V
     - setup binds here, power
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - 3.3 V
     - clock pin slew
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - 3.6 V
     - hold binds here

Timing is checked at all three corners in both modes. Note that the kit's memory views are
characterized at -55 C for the fast corner, so timing at the fast corner reads the memories at -55 C.

Inside the chip the core supply reaches the cells through a core ring of two 10 um rings on TopMetal1
and TopMetal2, 5 um apart and 6 um off the core, with the VDD ring inside the VSS ring. TopMetal2
straps of 12 um at a 40 um pitch cross the core, TopMetal1 straps of 2.2 um at 75.6 um feed the cell
rails, and each partition's supply pins are its own TopMetal1 straps, which the top's TopMetal2 straps
cross. In every grid tried so far, pdngen makes no VDD connection at the VDD pads themselves, and the
connections of the south and north pads stop 2 um short of the TopMetal2 ring. The current of those
pads therefore runs along the pad ring's supply bus to the connections on the west and east edges.
Sign-off's current per pad on the fifth route gave 229 mA for the core, of which the two south pads
delivered 36 mA.

Static drop
~~~~~~~~~~~

The specification allows 3% of static drop per rail and shares it between the levels, because a
partition's own drop adds to the drop of the top grid at its supply pins. The partition gets 0.5% from
its supply pins to its cells, and the top 2.5% from the pads to the partition pins and its own cells.

.. list-table::
   :header-rows: 1
   :widths: 26 12 32 30

   * - Level and database
     - Share
     - VDD, VSS
     - Run
   * - partition, final database
     - 0.5%
     - 0.118%, 0.122%
     - rx-eco-4, again in rx-full-5
   * - top, fifth route
     - 2.5%
     - 4.764% (57.2 mV at ``u_chan0``), 1.417%
     - top-full-5b
   * - top, fifth route with the present grid
     - 2.5%
     - 1.386% (16.6 mV at ``u_chan1``), 1.450%
     - grid-6
   * - top, sixth route
     - 2.5%
     - **to be measured on the sixth route**
     - sixth route, being built

The fifth route's grid had 20 um TopMetal2 straps at a 60 um pitch with the VDD ring outside. pdngen
stopped every strap 2 um short of any pad connection that it overlapped only in part, so only 9 of 66
VDD strap ends reached the ring and the south partitions were fed along 3.6 mm of strap. grid-6 put
the present grid into that routed database in place of its supply wiring and ran sign-off's ir check
on it. That database is not a legal layout for the new grid (DRC, LVS and antenna were not run on it),
so its 1.386% and 1.450% are not sign-off figures. On those figures the two levels together give
1.504% on VDD and 1.572% on VSS against 3%. The sixth route is the first routed layout with this grid.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 16 46

   * - Clock
     - Source
     - Period
     - Relation and requirement at the pins
   * - ``core_clk``
     - board oscillator, southwest corner
     - 7.5 ns (133.3 MHz), 40 ns in shift
     - clocks every register but lane capture. Must run whenever ``rst_n`` is released
   * - ``adc_clk0`` to ``adc_clk3``
     - forwarded by each ADC
     - 10 ns (100 MHz)
     - asynchronous to ``core_clk`` and to each other in timing, but all four must have exactly the
       same frequency (the analyzer's sample clock), with any fixed phase. Data valid from 1.5 ns
       before to 1.5 ns after each rising edge
   * - ``out_clk``
     - output, ``core_clk`` / 4 from a divider register in the result column
     - 30 ns (33.3 MHz)
     - synchronous to ``core_clk``, forwarded with ``res_data`` and ``res_valid``, centre-aligned. Data
       valid 2.5 ns either side of each edge, spread of 0.6 ns or less over the result pins and
       ``out_clk``
   * - ``spi_sclk``
     - host
     - 100 ns or longer (10 MHz)
     - not a clock inside the chip. Sampled by ``core_clk`` through two-flop synchronizers, so every
       half-period must be longer than 45 ns (six core cycles)

Every path between ``core_clk`` and a lane clock crosses through a Gray pointer or a synchronizer
inside the partitions. At the top the only such path is the synchronized chip reset into each
partition's lane reset synchronizer. ``rst_n``, ``trigger`` and the three SPI inputs are
asynchronous to everything and are synchronized into ``core_clk`` at their pads. ``out_clk`` is low
during reset.

A lane clock that drifts from the others overflows its FIFO (``fifo_ovf`` in STATUS), and a lane clock
that stops halts all pops until the host puts that lane in reset (``lane_stall`` in STATUS). While the
pops are halted the other lanes' FIFOs overflow, which sets their ``fifo_ovf`` bits in STATUS and bit 28
in the status word of the interval's record. Their ``fifo_ovf`` falls once the pops resume, so a later
overflow of any lane shows again after the host has cleared STATUS, and later records carry bit 28 only
for an interval in which a FIFO overflowed again.

Constraints
-----------

Each level has one constraint file per mode, and these are the files that sign-off reads and that the
hand-off views carry.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Mode
     - Files
     - Use
   * - ``func``
     - ``constraints/alwar_rx_func.sdc``, ``constraints/rx_channel_func.sdc``
     - normal operation, ``scan_mode`` and ``scan_en`` at 0
   * - ``shift``
     - ``constraints/alwar_rx_shift.sdc``, ``constraints/rx_channel_shift.sdc``
     - scan test, ``core_clk`` at 40 ns

Functional mode
~~~~~~~~~~~~~~~

The chip's functional constraints assume the following at the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Constraint
   * - ``core_clk``
     - 7.5 ns, uncertainty 0.25 ns setup and 0.05 ns hold
   * - ``adc_clk0`` to ``adc_clk3``
     - 10 ns each, uncertainty 0.3 ns setup and 0.05 ns hold, propagated from the pin
   * - ``out_clk``
     - generated clock on the ``out_clk`` port, ``core_clk`` divided by 4, propagated
   * - ``adc_dataN``
     - input delay 1.5 to 8.5 ns after the rising edge of ``adc_clkN``
   * - ``res_data``, ``res_valid``
     - output delay -2.5 to +2.5 ns about both edges of ``out_clk``, with the hold check moved one core
       cycle on (``set_multicycle_path -hold 1``), since the result registers only change midway
       between ``out_clk`` edges
   * - ``spi_miso``
     - output delay 0 to 1.75 ns against the mean register clock, which leaves 5.5 ns from the register
       clock to the pin
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - 1.5 ns from the pin to the first synchronizer stage, setup included, no hold check
   * - ``rst_n``, ``trigger``
     - 5.0 ns from the pin to the synchronizer, no hold check
   * - ``core_clk`` to ``adc_clk*``
     - 5.0 ns without clock latency, no hold check
   * - ``scan_in``, ``scan_out``
     - timed on ``core_clk`` with the shift budget, then cut, because the chains carry no data here
   * - board
     - every input driven like sg13g2_buf_4, 10 pF on every output, fanout of 8 at most, 5% early and
       late derates on cells and nets

Shift mode
~~~~~~~~~~

The shift constraints hold ``scan_mode`` and ``rst_n`` at 1 and run ``core_clk`` at 40 ns with 0.3 ns
of setup uncertainty. ``scan_en`` is free, so shift and capture paths are timed together, with the
tester's window below as its input delay. The partitions' timing views are functional, so each ``adc_clkN``
port gets a 40 ns clock with ``core_clk``'s waveform, which stands for ``core_clk`` behind each
partition's scan clock mux. That clock is a modelling device, and the tester does not drive the lane
clock pins. The chain ports, the lane data pins and the other outputs are timed against ``core_clk``
at its pin as the tester timing below gives. ``trigger`` and the SPI inputs get a bound of 5.0 ns to
their synchronizers with no hold check. There is no ``out_clk`` clock in this mode, and ``out_clk`` is
strobed like any other output.

Applying the constraints
~~~~~~~~~~~~~~~~~~~~~~~~

Each file sources the SDC helper of the sign-off tool from the tool's own installation, so it can only
be read where that tool is installed, or with that line replaced by an equivalent helper. The helper
gives ``at_mean_arrival``, which returns the ``-clock`` option before the clock tree is built and adds
a ``-reference_pin`` at the mean register clock arrival after it. The files also read the environment
variable ``SIGNOFF_MODE``, which sign-off sets to the mode's name. When it is set, the functional files
hold ``scan_en`` at 0 as the tester does, the chip's file leaves out its estimate of 5.1 ns of source
latency on ``out_clk``, which is meant only for the flow before its tree is built, and the partition's
file gives ``scan_in`` its 4.5 ns budget. Without it, a routed netlist is timed with the flow's
settings, which are wrong for sign-off.

An integrator who times the chip or the partition must therefore provide:

- the sign-off tool's SDC helper, or a procedure ``at_mean_arrival`` that does the same;
- ``SIGNOFF_MODE`` set to ``func`` or ``shift`` in the environment, and the Tcl variable
  ``clock_tree_built`` set to 1 for a netlist with its clock tree;
- ``RX_CHANNEL_VIEWS`` left unset, because that variable only serves the writing of the partition's
  timing views and removes the input drivers;
- the parasitics read before the constraints, because the port budgets are taken against the mean
  clock arrival on the extracted layout;
- the kit's standard-cell, I/O pad and memory Liberty files at the sign-off corners, and at the top the
  partition's own Liberty view of the same corner.

The read-back of the hand-off views applies the constraints this way and is a working example of
it.

Reset
-----

``rst_n`` is active low and asynchronous. It is synchronized to ``core_clk`` at the west pads and
released synchronously. Hold ``rst_n`` low with ``core_clk`` running for at least the minimum length in
the interface document (one core cycle), then release it. Keep SPI CS high from the release for at least
three core cycles, because the SPI slave only starts a frame on a falling CS that it has seen high. After
release the chip clears its map memory in 256 core cycles, and map accesses wait until that has finished,
so the host waits 2 us before its first map access. All four lanes come out of a chip reset held in
reset by their LANES bits, with the lanes disabled.

A lane can be reset alone by its bit in LANES. The lane rejoins at the next interval start, once the
chip has drained the samples its FIFO took in before its read side left reset. Its offset to the other
lanes may have moved by one sample, so the host recalibrates after a lane reset.

Bring-up
--------

The host brings the chip up over SPI in this order:

1. Read ID (register 0) and check it reads 0x41525801.
2. Load the map with exactly 128 kept positions that obey the map rule of the specification, in one
   burst write of 256 entries to map address 0 (4,096 data bits, about 0.41 ms at 10 MHz). Read back
   STATE to check the kept count is 128.
3. Load the error terms of port 1 and port 2, one burst of 256 words each to address 0 (about 1.64 ms
   each at 10 MHz). The terms are not cleared by reset and are undefined after power-up, so they must be
   loaded before the correction bypass is cleared. A host that only wants raw records keeps the
   correction bypassed and can skip this step.
4. Write INTERVAL (frames per interval minus one), SCALE and REFERENCE, then CONTROL with the bypass bits
   and, for triggered operation, the trigger enable. The reference slot should hold a strong tone,
   because the reference phase is good to 3.8 units of 2\ :sup:`-16` turn at an a1 magnitude of 4,096
   or more but only to 13.0 units at 1,024 or more (specification, gather), and each unit becomes *k*
   units on tone *k*.
5. Write LANES with the enable bits of the lanes in use set and their reset bits clear, in one write.
   The lanes join the pop group within about 0.1 us of their release, long before the next SPI frame
   can end, and the start in the next step waits for the FFTs to fill by itself.
6. Clear STATUS by writing all ones.
7. Start, either with a CONTROL write that sets the start bit and repeats the other bits, or with a
   rising edge on ``trigger``. Check STATUS and the status word of each record from then on.

Records then follow every interval. A stop bit in CONTROL ends the acquisition at once and drops the
interval in progress, and a record that was already finished is still sent. The map can only be written
while acquisition is stopped and no record is waiting for the gather. After a stop the map is released
within 2,300 core cycles (17.3 us) when one finished record was left to send, which is the usual case,
and within 4,500 core cycles (33.8 us) with two. A map write before that is refused and sets STATUS
bit 4, so a host that rewrites the map after a stop waits 34 us or checks that bit.

A start and a map write that arrive close together are ordered by the core cycle in which each takes
effect, as the interface's section on start, stop and restart gives. An accepted start refuses a map
write step in its own cycle and is judged on the kept count before it. STATUS bits 3 and 4 show
which way a meeting went, so a host that triggers while it may still be writing the map reads them
after the start.

Lanes that are not used stay in reset rather than only disabled, because a disabled lane keeps filling
its FIFO and sets ``fifo_ovf``. To change which lanes are enabled, put the lanes in reset, change the
enable bits, and release them. A lane released during a run joins at the next interval.

Reading records
---------------

A record is framed by ``res_valid``, which is high for all 514 words. Capture the real half on the rising
edge of ``out_clk`` and the imaginary half on the falling edge. Word 0 is the header, words 1 to 512 are
the waves in slot-major order (slot 0 a1, b1, a2, b2, slot 1 a1, and so on), and word 513 is the status
word. A record lasts 2,056 core cycles (15.4 us), and at the shortest interval of 8 frames (20.5 us) a
new record begins about 5 us after the previous one ends. The header and status fields are in the
interface document. A slot's tone is the one the map gives it, and slots follow the arrival order of the
bins, which is the bit-reversed order of the bin index. A record cut off by a chip reset must be dropped
by the receiver, and a gap inside a record (``res_valid`` low for one word, STATUS bit 22) only happens
when the map breaks the map rule.

Scan test
---------

In scan test the tester holds ``scan_mode`` and ``rst_n`` high and runs ``core_clk`` at 25 MHz (40 ns).
The eight chains shift with ``scan_en`` high, and a capture edge follows with ``scan_en`` low. The scan
clock mux in each partition clocks the lane flops from ``core_clk`` as well, so the lane clock pins are
not used and can be held low. Each chain is a top segment followed by one partition chain, with a
lockup latch where it enters the partition. The partition chain starts on a core flop, runs through half
of the partition's lane flops and ends on its core flops. The fifth route's chains hold 2,478 to 2,480
flops each.

Tester timing
~~~~~~~~~~~~~

Every window is counted from the rising edge of ``core_clk`` at its pin and holds in shift and capture
cycles alike.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Pins
     - Tester
     - Window after the rising edge (ns)
   * - ``scan_in[7:0]``
     - drives
     - 1.0 to 10.0
   * - ``adc_data0`` to ``adc_data3``
     - drives
     - 8.0 to 30.0
   * - ``scan_en``
     - drives
     - 8.0 to 20.0
   * - ``scan_out[7:0]``, ``res_data``, ``res_valid``, ``out_clk``, ``spi_miso``
     - strobes
     - 30.0 to 40.0

The lane pins open later than the scan inputs because of the capture edge. With ``scan_en`` low the
lane capture flops take ``adc_data`` through the rise-only delay, and their clock is ``core_clk`` through
the top's trunk, the partition's tree, the scan clock mux and the lane tree. On the routed top that edge
reaches them up to 5.4 ns after the pin at the slow corner (2.3 ns at fast), while a lane bit needs only
0.87 ns from its pin to the flop. A bit that changed sooner would be captured in place of the value the
pattern forced. We take the slow arrival without counting the data path or the flop's hold time, add
2.5 ns for the tester's edge placement and for later changes of the clock trunk, and round the sum up
to 8.0 ns. This leaves 3.6 ns of hold slack at slow and 6.1 ns at fast.

The window closes 10 ns before the next edge, and the slowest lane bit still has 10.9 ns of setup slack at
slow. These figures assume that the capture edge comes one shift period after the last shift edge.

``scan_en`` opens at 8.0 ns for the same reason. It switches every scan flop and clock gate between shift
and capture, and the shift edge reaches the top's flops up to 4.6 ns after the pin and the lane flops up
to 5.4 ns, so a change 1.0 ns after the edge would switch the enable ahead of that edge at many flops.
Its window closes at 20.0 ns, the partitions' own input budget for ``scan_en`` in shift mode. On rel-10's
routed top with these constraints (runs/alwar_rx/scan_enable.rst) ``scan_en`` had 5.7 ns of hold slack
and 9.8 ns of setup slack at slow, and 6.8 ns and 16.3 ns at fast.

A tester that drives all its inputs at one time meets every input window with a drive edge between 8.0
and 10.0 ns, for example at 9.0 ns.

Hand-off views
--------------

``make views`` collects what chip integration receives from the final databases and the full sign-off
runs of both levels into ``build/views/``, and ``make signoff`` runs it after the sign-off runs and the
project's reports. The chip is the last level, so it has no LEF or Liberty view of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 34 54

   * - View
     - Files
     - Contents
   * - GDS
     - ``alwar_rx.gds``, ``rx_channel.gds``
     - the chip with its seal ring and fill, and the partition's layout, which must be the same file
       that the top merged
   * - LEF
     - ``rx_channel.lef``
     - the partition's abstract
   * - Liberty
     - ``rx_channel_slow.lib``, ``rx_channel_typ.lib``, ``rx_channel_fast.lib``
     - the partition's timing views at the three sign-off corners, each timed with sign-off's
       parasitics of that corner. Setup arcs hold for an input transition up to 0.6 ns, which every
       data input states as its ``max_transition``, and hold arcs are taken at a sharp edge; the wires that
       drive the partition's pins must keep within that limit
   * - Verilog
     - ``alwar_rx.v``, ``rx_channel.v``, ``alwar_rx_physical.v``, ``rx_channel_physical.v``
     - the final netlists with scan chains stitched, without and with physical-only cells (fill, decap,
       taps, corner and filler pads, supply pads, bond pads). Antenna diodes are in both
   * - SPEF
     - ``LEVEL_CORNER.spef``, for example ``alwar_rx_slow_1p08V_125C.spef``
     - sign-off's parasitics at each of the three corners, as the full sign-off runs extracted them
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints that sign-off reads, copied unchanged

``manifest.csv`` gives every file's level, corner or mode, the command that made it, its SHA-256, the
checkout's commit with a clean or dirty flag, and the result of its read-back. Each view is read back
once by the tool that consumes it. OpenSTA reads the netlist, Liberty, parasitics and constraints of
every corner and mode, and fails a view on an unannotated net or on any warning while the constraints
are read. Only the clock tree's dummy loads, whose outputs have no net, and the pads' outside nets,
which are joined by abutment, carry no parasitics. OpenROAD reads the LEF and links the physical
netlist with the instance count of the database, and KLayout reads the GDS and, for the chip, checks
that the seal ring and fill layers are present. A view that cannot be read back is marked FAIL and fails
the target. The inputs can be pointed at another build with ``VIEWS_TOP_DIR``, ``VIEWS_RX_DIR``,
``VIEWS_RX_ABSTRACT`` and ``VIEWS_SIGNOFF`` (or ``VIEWS_TOP_SIGNOFF`` and ``VIEWS_RX_SIGNOFF``).

The views of Release 1.0 were built by ``make signoff`` in run rel-1 (commit b9a949b) and all 20 were
read back. The top in those views is not signed off and misses the items below.

Known misses
------------

The design is not signed off at the top. Every miss below is a row of the project's pending list.
Figures are from rel-1 at the slow corner unless stated.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Figure
     - Status
   * - setup, functional mode
     - -1.218 ns on 38 of 11,435 endpoints (TNS -8.70 ns), bank 3's registered read data through the
       add to its write data pins; banks 0 to 2 miss by less. Flat timing over both levels gives the
       same figure
     - the read path from the bank memories to their read data flops is short too, so a change of the
       RTL is needed (the gather fed one register later). Until then the accumulator banks do not meet
       133 MHz at the slow corner; at typical and fast setup is met (+0.623 and +0.937 ns)
   * - hold in shift mode
     - -0.038 ns on one endpoint, from ``scan_in[6]`` to bank 0's ``stage2_addr[3]``, against the
       tester's 1.0 ns minimum input delay
     - met at typical and fast. -0.005 ns after the gated-branch trim (top-full-7); the second closing
       round meets it, but its layout is not used (see the next row)
   * - slew and capacitance
     - 8 pins over the slew limit (worst 3.234 ns against 2.507 ns) and 3 memory read data pins over
       their 64 fF (66.7 fF at worst)
     - the second closing round meets them, but its layout leaves a clock net open and is not used
   * - ``core_clk`` skew over both levels
     - 1.913 ns against 0.7 ns (1.064 ns at fast), insertion 6.008 ns against 6.0 ns. Inside a
       partition 0.325 ns and between the partition pins 0.064 ns; the top's own registers arrive up
       to 1.527 ns after the partitions' latest
     - the closing round's gated-branch trim, after the release, brings this to 1.328 ns and 5.418 ns
       on a copy of the release's database (top-full-7)
   * - bond pads counted as routing
     - the routing check reports 103 nets on TopMetal2. Each is a signal port net that ends on its
       bond pad, which the kit draws on TopMetal2 only, and no signal wire is routed above TopMetal1
     - a fault of the sign-off tool. Standing in: sign-off's wire length per layer (0 um of signal wire
       on TopMetal2)

The lane window, the result pins' spread, the static drop of both levels, DRC and LVS are met in rel-1.

The later full sign-off rel-5 (commit 44f95ee, no views built) leaves the top with setup -0.268 ns on
27 endpoints at slow (the gather's one-cycle angle product, then bank 1's write data) and the bond-pad
row; hold in both modes, slew, capacitance, DRC, LVS and the static drop are met, core_clk skew over
both levels is 0.698 ns and insertion 4.755 ns at slow (runs/alwar_rx/release5.rst,
runs/reports/rel5_top_summary.txt).

rel-6 (commit d5bc914, the partition kept from rel-3) built the views again, 20 of 20 read back, on a
top that misses setup by 0.153 ns on 5 endpoints at slow after three closing rounds; its layout, LVS,
power and drop checks have no result in that run (runs/alwar_rx/release6.rst). Its core_clk skew over
both levels is 0.599 ns and insertion 4.634 ns at slow, and the top's own registers lie within
0.208 ns of the partitions' latest clock pin (runs/reports/rel6_top_summary.txt). The views of
Release 1.0 stay the released ones until a signed-off run replaces them.
