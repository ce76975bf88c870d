Verification
============

Alwar-RX is checked by two self-checking testbenches, one for the channel partition ``rx_channel`` and one
for the chip ``alwar_rx``. Both were written from the interface document, the specification and the
bit-exact models in ``model/``, and they see the design only at its ports. Every bin and every record word
is compared bit for bit with a value the bench derives from the models' tables, and a run ends with
``BENCH PASS`` only when nothing differed. Sign-off runs the benches on the RTL, measures their coverage,
judges them by drawn mutants and runs them again on the synthesized and routed netlists (``gatesim``).
The partition's surviving mutants are proved equivalent in SymbiYosys, a four-state simulation checks
that reset leaves no control output unknown, and the project's own reports and the read-back of the
hand-off views check the layouts and the files that leave the project.

How the benches know what to expect
-----------------------------------

The lane waveforms repeat every 256 samples, so every frame of a lane that starts at waveform sample *o*
gives the same 256 bins. The models write those bins for every start offset *o* (256 tables of 256 bins).
The bench cannot know which sample the FIFO hands to the FFT first, so it finds the offset once and then
predicts everything after it:

- The partition bench matches the first frame after each reset against all 256 offsets. Exactly one must
  fit. Later frames keep that offset, and a ``frame_restart`` on pop *p* moves it by *p* samples, so the
  tagged frame's offset is predicted, not searched.
- The top bench starts each acquisition with a raw record (both bypass bits set). Each present channel
  must then hold, in all 128 slots, the scaled value of *N* times the table entry at exactly one offset.
  The differences between the lanes' offsets stay fixed until a lane FIFO is reset, and the bench checks
  that they do. For a later acquisition whose first record is rotated, lane 0's offset follows from the
  header's reference phase and the others from the fixed differences.

Corrected records are compared bit for bit as well. A tolerance would not work, because a phase error of one
unit of 2\ :sup:`-16` turn becomes *t* units on tone *t*, and tones go up to 32,767. The bench therefore
repeats the gather arithmetic in integers (``tb/gather_arithmetic.sv``: scaling, the vectoring and
rotation CORDICs, rotation and correction). Its implementation is checked at time 0 of every top run
against the model's records in ``tests/cases/top/*_expected.hex``, so a stale table or a slip in the bench's
arithmetic stops the run before any RTL is judged.

Partition testbench
-------------------

``tb/rx_channel_tb.sv`` drives ``adc_clk`` at 10 ns through ``tb/adc_lane.sv`` (data changes on the falling
edge) and ``core_clk`` at the period given by ``+period_ns``. It plays the top: it counts ``lane_ready``
credits, pops only with credit, and in one process also sequences ``lane_rst`` and the synchronous release
of ``core_rst_n``, so that none of its own pops lands in the first cycle after a reset. During every reset,
and in the first cycle after a lane reset, it holds ``lane_pop`` and ``frame_restart`` high, which the
partition must ignore. A ``lane_ready`` seen at the first edge after a lane reset was driven while
``lane_rst`` was still high, so it gives no credit.

Checks that hold in every run:

- every bin equals the table entry at the frame's offset and position, and ``bin_pos`` follows the
  bit-reversed order;
- once the first frame is out, ``bin_valid`` equals the pop driven two cycles earlier, gaps included;
- ``lane_ready`` never announces more than 16 samples beyond the pops, and neither ``lane_ready`` nor
  ``bin_valid`` is high while a reset is held;
- ``bin_restart`` comes only with ``bin_first``. It marks exactly bin 0 of each frame begun by a restart
  pop, unless a later restart pop came before that bin left or with it. Valid bins follow every pop from
  the first frame on, so the *n*-th valid bin after a reset leaves with pop *n* + 272, and the restart on
  pop *p* tags valid bin *p*;
- ``fifo_ovf`` stays low except in the ``overflow`` and ``scan`` runs, and no control output is unknown
  after reset;
- outside scan mode, ``fifo_ovf`` is high only if the FIFO can have been full at its write side two to
  four cycles earlier. The bench bounds the fill from above by its credit plus the lane clock edges of
  the last five core cycles (samples not yet announced) and the pops of the last eight (pops the write
  side may not have seen yet);
- between pops, ``bin_first``, ``bin_restart``, ``bin_pos`` and ``bin_data`` hold their values whether
  ``bin_valid`` is set or not, from the fifth cycle after a reset or a shift on;
- after every reset but the first of a run, the first sample in the FIFO is not older than the one
  carried by the second lane clock edge after the core side can first have seen the lane side in reset
  (one core edge after the release of a chip reset is sampled, two after that of a lane reset). This is
  the reset handshake of the interface;
- after every release with the lane clock running through the reset and scan mode off, the first
  ``lane_ready`` comes no earlier than the handshake allows, counted in clock edges from the release at
  the pins. That is one lane edge for the lane clock to be seen running, two core edges of its
  synchronizer, two lane edges of the lane reset synchronizer and the lane edge that writes the first
  sample, then two core edges of the write pointer's synchronizer and the ``lane_ready`` flop. Only one
  lane edge is counted for the toggle because the specification lets the first of its two changes come
  from the synchronizer's reset value. At the nominal lane clock the pulse must also come within 113 ns
  of the release, as the interface gives.

Bins between a restart pop and its tagged frame are not checked, since the interface leaves them undefined.
The first reset of a run is left out of the handshake check because, from a random start, the handshake
can hold the lane side's reset input low from time 0. No edge then clears its synchronizer, which may
release the lane side after one lane clock edge instead of two. Silicon clears it while the reset is low.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - Full-scale noise, pops held back at random so that credits build up and pops come back to back,
       12 frames checked
     - throughput, pop handshake
   * - ``restart``
     - ``frame_restart`` at positions 0, 1, 128, 255, 37 and 200 of a frame, with and without held pops.
       Each tagged frame must start at the predicted sample
     - R1
   * - ``lane_reset``
     - A lane reset in mid-traffic, then eight resets of the minimum length (one cycle) after random
       traffic with random restarts, each started 0 to 7 cycles after a ``lane_ready``, so that every cycle
       of a FIFO transfer is hit. Then four more with the lane clock at 100 ns, each ending zero to three
       core cycles after a lane edge, and one at the nominal clock again. Frames must be exact from the
       first one after each reset
     - reset requirements, reset handshake
   * - ``chip_reset``
     - The same with ``core_rst_n`` at its minimum of two cycles, asserted at eight points within the
       cycle, every other one together with ``lane_rst``
     - reset requirements
   * - ``overflow``
     - Pops stop, and ``fifo_ovf`` must rise only with the FIFO full (at least 13 of 16 announced) and
       stay high for 400 cycles of dropped samples. Then pops resume. Counted from the first pop, the flag
       must still be high at the second core edge after the pop can have reached the write side (one core
       edge, then two lane edges), and low at the fourth core edge after the write side can write again
       (two core edges, then three lane edges). A restart on the first pop after the 16 samples stored
       before the gap begins a frame whose offset is searched again, and it and the next frame must be
       exact. This is done twice, and a third overflow ends in a lane reset, after which ``fifo_ovf`` must
       be 0 one cycle after the partition has registered ``lane_rst``
     - R21
   * - ``restart_pairs``
     - Two restart pops 1, 128, 255, 256, 260, 266, 271, 272, 273 and 300 pops apart, every other pair
       with held pops, then three restarts 100 and 100 pops apart and three 300 and 10 apart. A restart
       keeps its tagged frame only when the next one comes more than 272 pops later, so the bench expects
       15 tagged frames, each at the pop predicted for it. The last tagged frame of a group and the frame
       after it must be exact
     - restart tags
   * - ``fullscale``
     - Full-scale tone, DC of -8,192 (bin 0 = -32,768) and +8,191, a full-scale square wave and an impulse,
       each switched in with a restart
     - no FFT overflow
   * - ``stopped_clock``
     - The lane clock starts only after the chip reset, then stops for a frame in mid-frame and resumes.
       No sample may be lost or invented
     - R21
   * - ``power_up``
     - ``core_rst_n`` and ``lane_rst`` held from time 0 with the lane clock off, as at power-up with the
       LANES reset value. After the release the lane must stay quiet until its clock starts and then give
       exact frames. Then a lane reset while the clock is stopped, once with the clock returning during
       the reset and once after the release
     - reset requirements, R21
   * - ``scan``
     - Scan mode with ``scan_en`` low, ``adc_clk`` stopped and ``lane_rst`` high: at least 100 samples
       must be announced in 200 cycles, since ``core_clk`` clocks the lane side and the lane reset bit
       has no effect, and pops are still taken. A chip reset in scan mode, 40 cycles of shift with random
       ``scan_in``, then functional mode, a chip reset and exact frames. Outputs are not judged from the
       shift to that reset, because a netlist's chains move every output flop
     - scan mode

Top testbench
-------------

``tb/alwar_rx_tb.sv`` drives the four lanes with the waveforms of ``tests/cases/top/lane0..3.hex`` at
different clock phases, talks to the chip through ``tb/spi_master.sv`` at 10 MHz in mode 0, and receives
records with ``tb/result_receiver.sv``, which samples ``res_data`` on both edges of ``out_clk`` and queues
the 32-bit words. Besides the record contents, every run checks that:

- ``spi_miso`` changes within five core cycles (37.5 ns) of a falling SCLK at the pin and is 0 between
  frames;
- ``res_data`` and ``res_valid`` change only midway between ``out_clk`` edges (at least 7 ns from every
  edge) and ``res_valid`` stays high for both halves of every word;
- ``out_clk``, ``res_data``, ``res_valid`` and ``spi_miso`` change only in the time step of a rising
  ``core_clk`` edge (within a quarter period of it), since each comes from a flop on that edge and the
  simulation has no delays. A chip reset, which clears them at once, is the exception;
- ``out_clk`` is 0 while ``rst_n`` is low and, after every release, rises first on the fifth rising
  ``core_clk`` edge after ``rst_n`` rises and is then high for two core cycles and low for two. It is
  sampled on every falling ``core_clk`` edge, so a pulse of one cycle or of three is caught, and the first
  ten samples after a release are printed when any of them is wrong;
- the header's record count and buffer bit step by one record at a time from 0 after reset, and the
  bypass bits follow CONTROL;
- no record word is left unchecked at the end.

The pins are not judged before the first chip reset of a run, because from a random start the result
port may toggle until the reset reaches it. After the first raw record of a run, each lane's offset to
lane 0 must equal the difference of their lane clock edge counts within four samples, since after a
common release every lane's first popped sample is its first captured one.

The lane maps come from the rule for ``QUEUE_DEPTH`` = 2 (runs of at most 6 kept positions, each followed
by as many dropped ones).

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it does
     - Covers
   * - ``workload``
     - All lanes at 100 MS/s with phases 0, 3.1, 6.7 and 9.4 ns, core at 133 MHz, the map at the rule's
       limit with its last run ending the frame, reference at slot 127, 8-frame intervals, all 256 error
       terms of both ports loaded. One raw record, then six rotated and corrected ones. Prints
       ``FIGURE dropped_frames`` (frames lost between records) and ``FIGURE record_cycles`` (core cycles
       from the first to the end of the last word). Then SCALE 1 and terms aimed at the strongest rotated
       a1 wave, written while records run: both parts of its corrected value must land between -32,767
       and -24,577 and the b1 wave of the slot must saturate both ways, in a record checked bit for bit
     - R3, R13, R20, goals, saturation
   * - ``phases``
     - INTERVAL written as 2, which acts as 7 (8 frames). Five acquisitions, started by CONTROL and by
       ``trigger`` at different phases, one checked through
       the header phase. The inter-lane offsets must be the same in all of them. A trigger while running,
       then lane 2 reset alone in mid-interval: the record that lost it has zero waves and the
       channel_lost flag, the healthy lanes keep their offsets, lane 2 rejoins within one sample
     - R1, R8, cases 1, 2, 4
   * - ``lanes``
     - Lane 2's clock starts 3 us after the others, with its reset already released: the others must
       not overflow while it waits. Every lane is released about 15 us before its clock starts, so all
       four lane_stall bits must be set by then. Lane 3 disabled (zero waves, channel mask), then a1 disabled (rotation skipped and flagged, phase 0),
       both back through a lane reset. Lane 1's clock stopped right after the sample whose pop carries
       the last bin of an interval: that interval must come out exact, then the stall flag and no further
       record. Lane 1 disabled: the first record after the stall holds a frame across the other lanes'
       overflow and is checked for its fifo_ovf flag, and the following two must be exact and may not
       carry fifo_ovf
     - R8, R21
   * - ``tables``
     - Starts with 127 and 129 kept positions refused and flagged, the map read back, a map write while
       running refused and flagged, an error-term write landing late in a gather flagged in that record's
       status word only, a map against the rule showing queue_overflow. Then a map that keeps only the
       second half of the arrival order, so that every walk reads 128 dropped positions first, with a
       40-item burst read of the map across two walks: no item may be late or wrong. Exact records again
       after it
     - R2, R9, cases 3, 5
   * - ``spi``
     - Reset values in one burst read, burst writes and reads of registers, map and error terms, a frame
       cut inside its item, extra bits, a reserved command. SCLK at 10 MHz and at 10.6 MHz raises no ratio
       flag, a 20 MHz frame does, and the clear resets the measured half-period. A map read at 20 MHz
       right after a chip reset is due before the map clear ends and must set spi_late
     - R10, R11
   * - ``resets``
     - ``rst_n`` in the middle of a record, then an SPI read three core cycles after release (the earliest the
       interface allows), register reset values and a cleared map. Eight resets of the minimum length of
       two cycles after random traffic, stepped by 1.25 ns across a lane clock period, every other one
       while all lane resets are held. A reset inside an SPI frame cuts it. Exact records after recovery
     - reset requirements
   * - ``long``
     - 64-frame intervals with a shift of 6, rotated records
     - INTERVAL, SCALE
   * - ``start_write``
     - A trigger edge against an SPI map write, each placed by the bench's own count of the cycle rule
       (trigger start at edge 3, write step at edge 7), so that the meeting cycle is known. A write that
       drops a kept entry is swept over five delays around the meeting. Up to and in the meeting cycle
       the start must be accepted on 128 kept positions and the write refused (STATUS bit 4), and from
       one cycle later the write must be taken and the start refused (STATUS bit 3). A write that
       completes the map is swept over three delays. It must always be taken, and only the start a
       cycle after the meeting may be accepted. After each try STATE, STATUS and the entry read back
       must agree. The meeting is then left running: 128 kept and running in STATE, only STATUS bit 4,
       the entry unchanged and two exact records. A stop follows 150 ns after the first word of a
       record is due, so that its interval has finished and most of its gather is still to come. A
       map write while that record comes out must be refused, a write whose step falls 2,300 cycles
       after the stop must be taken, both records must be exact and no record may follow for 10 us.
       Without a chip reset, the map is then completed and a new start gives exact records
     - start and map write in one cycle, map release after a stop
   * - ``rejoin``
     - Lanes reset alone while running, each by one SPI frame that sets its LANES reset bit and the
       next that clears it, started in a chosen core cycle of the 30 ns beat (below). With all four
       lanes at 0 ns, eight rounds reset two lanes each in mid-interval, one after the other, so that
       every lane is reset once in each of the four core cycles of the beat. With all lanes at 5 ns,
       lane 0 is reset in mid-interval and lane 2 right after a start while running, and with the lanes
       at 0, 2.6, 5.1 and 7.7 ns, lane 3 in mid-interval and lane 1 right after a start. The phases are
       changed with every lane held in reset. Each raw record is searched for its offsets, and a record
       that lost a lane must carry channel_lost. In the first record with a lane back, its offset to a
       lane that was not reset may have moved by one sample at most, and it may be at most one sample
       from where the last common release put it. Where its clock leads the latest of the lanes that
       were not reset by less than one core cycle, it must be back at exactly the place that the
       catch-up rule leaves (below). The other lanes keep their offsets
     - R8, lane reset, catch-up pops
   * - ``catch_up``
     - Four turns, each after a chip reset taken while every lane runs, then with every lane released
       and its clock stopped, and each lane in turn the leading lane. The first lane's clock starts first and the backlog lane's
       115.8 ns later, so the backlog lane joins while the first is unsettled and keeps its bring-up
       backlog. The late and the leading lane start once both have settled, and a LANES write resets
       the first lane between their joins, so that the backlog lane is the only settled member, the
       late lane sits behind it and holds back the group pops, and the leading lane leads it only in
       the two cycles before each free cycle. The leading lane's sample must then be captured exactly
       4.7 ns before the backlog lane's, where the catch-up rule leaves it, two records of the other
       three lanes must be exact, and STATUS must read 0 at the end (rotation_skipped allowed when
       lane 0 is the first lane)
     - lane reset, catch-up pops
   * - ``overflow``
     - Lane 0's clock stops in mid-interval, then again after it has rejoined, then lane 2's. 3 us after
       each stop the host sets the stopped lane's reset bit. STATUS must then show the stopped lane's
       lane_stall, channel_lost and fifo_ovf for each of the other three lanes, every time, and nothing
       else but queue_overflow. The record of the interval that held the stall must carry fifo_ovf and
       channel_lost and is checked for its flags only. The next one must be exact without any flag, and
       so must every record after the stopped lane's clock runs again and its reset bit is cleared, up to
       the first one with the lane back
     - R21, fifo_ovf
   * - ``restart_tags``
     - Two ``trigger`` pulses of three core cycles, 2.58 to 2.76 us apart in eight steps, so that the
       frame tagged by the first restart pop leaves the FFT close to the second one. Then three pairs
       2.62, 2.68 and 2.74 us apart with a stop that takes effect 1.3 us after the first pulse, and
       three lane resets alone (lanes 1 to 3) with a trigger 2.62, 2.68 or 2.74 us after the lane's own
       ``frame_restart``, whose interval start the bench derives from the last record. After every
       case the first record of the new start must be exact with every lane, the offsets between the
       lanes must be those of the first acquisition (except after a lane reset), and STATUS must read 0
     - restart tags, R1

The backlog that a lane brings back from a reset depends on where its release falls against the clocks.
At the 7.5 ns core period the core and lane clocks line up again every 30 ns, a beat of four core cycles
and three lane cycles. ``rejoin`` starts the frame that sets a lane's reset bit on the falling
``core_clk`` edge that opens the chosen core cycle (0, 7.5, 15 or 22.5 ns after a multiple of 30 ns),
and the frame that clears it follows at once. Both frames last 760 core cycles, so the last rising SCLK
edge of each falls halfway between two rising ``core_clk`` edges. With equal lane phases, one of the four
cycles brings the lane back two samples ahead of the others and the other three bring it back one
sample ahead. With the spread phases it is never more than one. A backlog of one sample left in place is
within what the interface allows, so only that one cycle shows whether the catch-up pops took the
backlog. Which cycle it is depends on the phases and on the latency of the reset handshake, so every
lane is reset in all four cycles at 0 ns rather than only in the one that shows it now. A probing copy
of the RTL that counted the catch-up pops found the fourth cycle at 0 ns and the second at 5 ns.

The bench also holds each rejoined lane to the place that the last common release gave it, and not only
to its offset before the reset. A lane whose backlog was left in place at an earlier reset is already a
sample behind, and at the reset with the larger backlog it would move by only one sample more. The FIFO
of a reset lane starts empty and the catch-up brings the lane back to the lanes that kept running, so
the place it comes back to does not depend on where it was before.

Where the lane phases decide it, the bench asks for more than the interface's one sample. A catch-up
pop needs a lead over the latest settled lane in four cycles running. If the rejoined lane's clock leads
that lane's clock by less than one core cycle (equal phases included), the lane announces each sample at
most one cycle earlier, and because a lane announces in only three cycles of four, its lead breaks
within three cycles and the rule never pops it. One sample further ahead it would lead in every cycle
and be popped. The rule therefore leaves exactly one place, in which the sample that the lane pops with
the others was captured that clock lead before the latest lane's sample. For example, with the lanes
at 0, 2.6, 5.1 and 7.7 ns, lane 3 must come back with its sample captured 7.4 ns before that of lane 2
and not 2.6 ns after it. The bench keeps the time of each capture edge of its lane models, works out this lead for every rejoined
lane against the lanes that were not reset, and prints it. Leads of a core cycle or more are only held
to the one sample, because whether the rule pops the lane there depends on where the edges fall against
``core_clk``.

The sign-off runs see only the chip's queue depth of 2, and the bench may not override a parameter.
``make bench-depth`` (``tests/depth/depth.mk``, part of ``make ci``) therefore copies ``rtl/`` into
``build/depth/N`` with only the default of ``QUEUE_DEPTH`` set to N, builds the bench against each copy
with Verilator (``--timing`` as in sign-off, with the kit's cell and memory models) and gives every run
``+queue_depth=N``, which is how the bench knows the map rule. Two runs serve it and are not in the
sign-off list. ``map_limit`` loads the maps ``tests/cases/bench/limitN_*.hex`` at the limit of the
rule for depth N, which ``tests/gen_bench_cases.py`` writes. They are full runs of 3N kept positions
from the start of the frame and a shorter one to close it (at depth 8 five runs of 24 and one of 8),
the same with a full run closing the frame, a run across the frame boundary with 1, 3N/2, 3N - 3 or
3N - 1 of its positions before it, and four random maps with mostly full runs at random rotations.
With 3N - 3 positions before the boundary the walk of a record finds three pairs, which fill exactly
the 12 words that the result port waits for, and then reads 3N dropped positions. Every map has
its own lane phases, and the first one is run at three sets. The bench checks each map against the
rule, and then a raw record and the rotated ones after it must be exact, each in 2,056 cycles without
an empty word slot, with STATUS bit 22 clear. The run prints the empty slots of every map and fails at
its end if any map had one. ``start_reset`` resets each lane with a LANES write whose last SCLK edge
comes 0, 3, 20 or 40 SCLK periods after a trigger start, at two sets of lane phases. The lane's offset
to a healthy lane may then move by one sample, and the other lanes must keep theirs. Both runs are made
at depths 2, 4 and 8, ``workload`` and ``phases`` at 4 and 8, and ``lanes`` and ``long`` at 8.
``DEPTH_RTL`` points the copies at another RTL folder, ``DEPTH_THREADS`` sets Verilator's threads and
``DEPTH_JOBS`` the number of depths built side by side, which is three in CI. On a shared machine with
one depth at a time, each build took 8.7 to 9.7 minutes and the runs 49 s at depth 2, 63 s at depth 4
and 69 s at depth 8.

How to run
----------

``tests/gen_bench_cases.py`` writes ``tests/cases/bench/``: two extra partition waveforms (DC at +8,191 and a
full-scale square wave), the four top lanes' tables for every bin, so that any map can be checked, and the
maps ``map_end.hex``, ``map_break.hex`` and ``map_late.hex``. Run it again whenever ``model/gen_top_cases.py`` rewrites
the top cases.

The benches run under the sign-off tool, which builds them with Verilator (``--binary --timing``) and adds
``+period_ns=7.5``::

   signoff run signoff/rx_channel.toml --only design,bench
   signoff run signoff/alwar_rx.toml --only design,bench

A single run can be repeated from its ``.cmd`` file in the tool's output folder. The partition's ten runs
take about a second of simulation in all. The top's eleven took 79 s in run top-function-11 (the
machine loaded by other jobs), most of it in the SPI loading of the map (256 entries) and the error terms (512
words of 64 bits) at 10 MHz. The workload also prints ``FIGURE acquire_start_ns`` and ``FIGURE
acquire_end_ns``, which bound the window of steady acquisition for power. Coverage, mutants and
``gatesim`` run with ``--only coverage``, ``--only mutants`` and ``--only gatesim``, and a full
``signoff run`` includes all of them.

Partition results
-----------------

The bench, coverage and mutant figures below come from ``signoff run signoff/rx_channel.toml --only
design,bench,coverage,mutants`` on the partition's present RTL and bench (commit ae4f81e, run
rx-function-11). The other rows come from the full sign-off run rx-full-5 (SIGNOFF PASS) on the RTL
before the overflow flag and restart tag changes, and the random starts were run earlier still, with
the bench before its check of the first ``lane_ready`` after a release was added, built by hand with the
tool's Verilator command (the ``build.log.cmd`` of a bench run), once per run and start. They were not
repeated with the present bench, whose ``gatesim`` runs start from three random states.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - bench
     - all ten runs pass, 1.04 s of RTL simulation in all
   * - coverage
     - 100 % of lines (250 of 250) and of branches (138 of 138)
   * - mutants, all
     - 29 of 30 caught, one set aside by the tool as changing only a memory's idle pins, unused reads,
       word order or scan mode. The survivor is ``twiddle_multiply.sv:99``
   * - mutants, control
     - 18 of 20 caught. The survivors are ``fft_butterfly.sv:105`` and ``fft_butterfly.sv:118``
   * - gatesim
     - every run passes on the synthesized and on the routed netlist, from three random starts and from
       all ones
   * - random starts
     - every run passes from zeros, from all ones and from random states with seeds 1 to 12
       (``+verilator+rand+reset+2 +verilator+seed+N``), 126 runs, with the earlier bench

Two coverage points are excluded in ``signoff/rx_channel.tests.toml``, both default arms of the twiddle
ROM that no input reaches. The twiddle exponent is at most 3 x 63 = 189, so the fourth quadrant is never
used, and the cosine table is read at 64 at most. The ``scan`` run is the only one that reaches the reset
synchronizer's bypass and a step of the FFT input register without a pop.

The random starts matter for the reset handshake. On the RTL before the handshake, ``stopped_clock``
fails from seeds 1, 2, 3, 8, 9 and 11 and passes from zeros and all ones, with ``fifo_ovf`` rising
without an overflow or a first frame that matches no offset. The mutant runs start from all ones, so
they cannot see that case. ``power_up`` fails on that RTL from every start, at its later lane resets,
because the lane side leaves reset without waiting for the core side.

The hold check, the handshake check, the ``scan`` run and the pop in the first cycle after a lane reset
were each seen to fail on a bad design. The hold check fails on the mutant that keeps the FFT clock gate
open, the handshake check on the mutant that releases the lane side without the handshake, the ``scan``
run on copies of the RTL with the lane reset bit or the scan clock select no longer under ``scan_mode``,
and the first-cycle pop on the RTL whose lane reset register was cleared by a chip reset.

The check of the first ``lane_ready`` after a release was seen to fail both ways. The three mutants of
the reset handshake in the table below fail its floor, and a copy of the RTL that waits for three lane
clock toggles instead of two fails its upper limit in every run with a judged release ("first lane_ready
120.0 ns after the release, later than 113.0 ns"). At the nominal lane clock the design gives 97.5 to
105 ns in ``lane_reset``. A sweep of the lane clock's phase in 0.25 ns steps in a scratch copy of the
bench gave 97.5 ns for releases up to 2.25 ns after a lane clock edge, 112.5 ns for a release that meets
a lane clock edge exactly, and 105 ns otherwise. The interface's lower end of 105 ns therefore does not
hold at every phase, and the bench does not check it. The floor counted in edges is what catches a
shortened handshake. At 10 ns it leaves the design 30 ns or more of margin, since the documents do not
fix the core flops between the synchronizers, and the three mutants still pass it there. With a slow
lane clock the lane edges dominate, and at 100 ns the design comes 97.5 ns or more above the floor
while each mutant comes before the floor's lane edges have passed. That is why ``lane_reset`` ends with
four releases at a lane clock of 100 ns.

The last three rows of the table survived the partition's earlier full sign-off run (rx-eco-4), on the
bench before the check of the first ``lane_ready`` after a release, and are now caught by ``lane_reset``.
The ``--only mutants`` run drew the same three (numbers 10, 23 and 98) and showed them caught there, and
each was also applied by hand to a copy of the RTL and run through all nine runs of the bench built with
the tool's Verilator command. Only ``lane_reset`` fails on each copy, and the other eight runs pass.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Mutant
     - What it changes, and why no test catches it or which run does
   * - ``twiddle_multiply.sv:99``, position register of the first twiddle multiplier never reset
     - While a reset is held the FFT clock gate opens, and stage 3 steps its reset-less data once with
       the stale position before the register reloads 0 from the reset stage ahead of it. Only
       ``bin_data`` differs afterwards, in cycles where ``bin_valid`` is low. The interface leaves those
       values undefined, and they depend on what the pipeline held before the reset. ``make formal``
       proves that no valid bin changes (case ``m1``).
   * - ``fft_butterfly.sv:105``, stage 3 marks every step as a frame start once primed
     - Stage 3's frame flag only primes stage 4 and loads its restart tag, and stage 4 reads both at its
       position 16. That position is always reached through position 0, where the design loads the same
       tag, with no new frame start at stage 3 in between. No output changes, which ``make formal``
       proves (case ``m2``).
   * - ``fft_butterfly.sv:118``, stage 1's primed flag becomes not (primed or first)
     - Stage 1 reads the flag only at position 128. The frame start at position 0 clears it and it then
       toggles, so it is 1 at every even position, 128 included, as in the design. No output changes,
       which ``make formal`` proves (case ``m3``).
   * - ``reset_sync.sv:23``, ``scan_mode`` of ``u_capture_reset_sync`` stuck at 1
     - The lane side leaves reset as soon as the core side releases it, without the two lane clock edges
       of its synchronizer. At the nominal lane clock the first ``lane_ready`` comes 90 or 97.5 ns after
       the release, inside what the design gives at other phases. Caught by ``lane_reset`` with the
       100 ns lane clock: "first lane_ready 300.0 ns after the release, before the lane
       edges of the handshake (lane clock 100.0 ns)", in the tool's mutant run and on the hand-made copy.
   * - ``reset_sync.sv:23``, ``scan_mode`` of ``u_capture_reset_sync`` inverted
     - In functional mode the same bypass as the row above, and in scan mode the lane side is released
       through the synchronizer on ``core_clk``, and the ``scan`` run passes on it. Caught by
       ``lane_reset`` with the same message, in the tool's mutant run and on the hand-made copy.
   * - ``rx_channel.sv:119``, the lane clock change test of ``lane_changes_q`` inverted
     - The count of lane clock changes advances in cycles without a change, so it reaches two within two
       core cycles of the release and the handshake no longer waits for the lane clock. The first
       ``lane_ready`` comes 82.5 or 90 ns after the release at the nominal clock. Caught by ``lane_reset``
       with the 100 ns lane clock: "first lane_ready 307.5 ns after the release,
       before the lane edges of the handshake (lane clock 100.0 ns)", in the tool's mutant run and on the
       hand-made copy.

Formal proofs
-------------

The three survivors of rx-full-5 are the first three rows of the mutant table in `Partition results`_.
None changes a valid bin or a control output, as a comparison with the unmutated design in every cycle
of all nine runs from all ones showed. ``tests/formal/`` holds proofs for them, run by ``make formal``
(SymbiYosys, with ``tests/formal/formal.mk`` included by the Makefile). Each proof is a miter of
``fft256`` and a copy in which ``tests/formal/mutate.py`` has applied the mutant to the one instance.
Both start in an unknown state with the reset low and equal data, and the inputs are free apart from
what ``rx_channel`` gives the FFT, which ``tests/formal/fft_miter.sv`` states with the reductions it
makes. All three are proved by k-induction to depth 16 with yices, each over helper assertions of its
own (a define in the miter), which are proved along with the outputs and not assumed. The inductions
close within three steps and take 1 to 2 s each. The twiddle mutant (``m1``) clears its position at the
first gated edge of a reset, so it agrees again before the reset ends. Until then it can steer stage 3
differently, but the data it leaves in stage 3's delay line has flushed before the first frame start
leaves that stage. The helpers tie every register of the position pipeline to a step count since reset,
put each frame start at position 0, and mark which places of each delay line from stage 3 on are clean.
The stage 3 mutant (``m2``) raises its frame start early, but stage 4 reads its primed flag and restart
tag only at position 16, and both designs load the same values on the way there. The stage 1 mutant
(``m3``) toggles its flag from each frame start on, so the flag is 1 at position 128, where stage 1
reads it, as in the design.

Each proof has bad copies that must fail: ``m1_bad`` (the position held through a reset) and
``m1_data_bad`` (stage 3's block halves swapped) fail at step 2, ``m3_bad`` (the branch condition
inverted) at step 7. ``m2_bad`` (the position test stuck at 0) only differs once the first frame start
has reached stage 3, about 400 solver steps after reset, deeper than a search over every input sequence
reaches in CI time (smtbmc reached step 141 and ``abc bmc3`` frame 216 in 10 to 15 minutes). It
therefore runs bounded model checking on one fixed run (a single early reset, a pop in every cycle, no
restart) and fails at step 403. That fixed run can hide a failure of a bad copy but cannot invent one.
Without any helpers, in runs outside CI, ``m1_bad`` failed at the outputs at step 27, and
``m1_data_bad`` and ``m2_bad`` at step 549. ``make formal`` runs all seven cases in about 21 s in CI.

The sum banks' conditional-sum adder (a778b4e) is proved equal to the carry-chain bank it replaced by
``make formal-bank-add``. Yosys pairs every register and memory pin bit of ``bank_update`` with the
reference copy in ``tests/formal/bank_update_reference.sv`` and proves all 329 pairs equal by
induction (``equiv_simple -seq 2``), in under a second. The same proof on a copy whose top block of
the lower half ignores its carry in leaves 8 bits unproven and fails, as the target requires.

The RTL batch after the fifth route added two proofs by k-induction (SymbiYosys with yices): the new
interval control equal to the previous one in every output and register from reset, and the map
table's rule that ``kept_full`` equals ``kept_count == 128`` and that no write step and no count change
happen in a locked cycle or in a start's cycle. Both failed with the change taken out. They were run
outside the project's checks and their files are not in the repository, so ``make formal`` and CI do
not repeat them. The same holds for the comparison of the new rotation with the previous one in
simulation (3.2 million waves, equal a cycle later), in which a rotation with its low carry forced to 0
was caught.

Top results
-----------

The figures below come from ``signoff run signoff/alwar_rx.toml --only
lock,design,bench,coverage,mutants -j 8`` in the CI trial on commit cab89f1 (run ci-cab89f1), whose
RTL is the one rel-12's and rel-13's top was laid out from and whose bench has ``rejoin`` with its
exact place check and ``catch_up`` with its four turns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result on commit cab89f1
   * - bench
     - 19 of 19 items, every one of the twelve runs ``BENCH PASS``, 2,056 cycles a record and no frame
       dropped
   * - coverage
     - 99.2 % of lines and 98.6 % of branches
   * - mutants, all
     - 30 of 30 caught
   * - mutants, control
     - 19 of 20 caught. ``map_walk.sv:69`` survives and ``make formal`` proves it equivalent (below).
       ``lane_pop_control.sv:126``, the lead condition ``~catch_up[lane] | ~ahead_q[lane] |
       catch_pop[lane]`` stuck at 0 in the restart of ``ahead_count`` (lane 2's logic), is caught by
       ``catch_up`` (below)
   * - top bench at depths 2, 4 and 8
     - ``make bench-depth`` in the CI trial on commit cab89f1: all twelve runs pass
   * - gatesim
     - 24 of 24 items in rel-14's full sign-off (the RTL and bench of 1148c07, on the synthesized and
       on the routed netlist, each run from seeds 1 to 3 and all ones, ``catch_up`` included)
   * - random starts
     - from zeros, from all ones and from random states with seeds 1 to 6
       (``+verilator+rand+reset+2 +verilator+seed+N``), on the bench and RTL of commit a8660d8 with
       the bench that ``signoff run --only lock,design,bench`` built (run random-starts-14): 93 of 96
       runs pass; ``catch_up`` failed from seeds 1, 2 and 6 (below). With the bench that starts every
       turn of ``catch_up`` from a chip reset, ``catch_up`` passes from all eight starts (probing
       build of that bench, same Verilator options at -O0). The other eleven runs also passed from all
       eight starts on e8d25bb (random-starts-13)

On the same RTL with the earlier ``rejoin`` (commit 704c51b, run top-function-12a) the mutant run left
two more survivors in the catch-up, ``joined[3]`` stuck at 1 in
``~joined[lane]`` (the logic of ``catching``) and bit 0 of ``ahead_count[lane] + 2'd1`` stuck at 0.
The earlier ``rejoin`` reset lane 3 only once, with a backlog of one sample that may stay, and its
frames were not placed in the 30 ns beat, so only lane 1's first reset brought a backlog of two.
Applied by hand to copies of ``rtl/`` and built with the Verilator commands of ``make bench-depth``
at depth 2, both fail the present ``rejoin``, ``joined[3]`` stuck on "lane 3 rejoined -2 samples from
its offset to lane 0" and the count on "lane 2 rejoined -2 samples from its offset to lane 0", and the
mutant run on 69b99db caught both.

The survivor of the mutant runs on 69b99db and f6ffc76 in the catch-up, ``lane_pop_control.sv:126`` with
``~catch_up[lane] | ~ahead_q[lane] | catch_pop[lane]`` stuck at 0 in the logic of ``ahead_count``, makes
the count restart only after a catch-up pop, so a lead of a single cycle is popped at once. Sign-off
draws it in one lane's logic, lane 2's in this draw. In a rejoin or a bring-up such a lead is nearly
always followed by the settled lane's credit and so by a group pop, which leaves the mutant no cycle to
pop in. ``rejoin`` therefore passes on it, and a probing simulation of two copies of the pop control
side by side (RTL of 20fc48e, each with four copies of the partition's reset handshake and lane FIFO,
files not in the repository) saw no popped sample move over 40,000 rejoins and bring-ups. The mutant
changes the output when two lanes catch up at once against a settled lane that kept its bring-up
backlog. One new lane then sits behind it and holds back the group pops, and the other leads it only in
the two cycles before each free cycle, which the RTL never takes and the mutant takes once. The same
probing simulation found such starts in 61 of 3,000 random draws (RTL of 29ba8ec).

``catch_up`` replays one draw in four turns, each lane in turn the leading lane, and each turn starts
from a chip reset taken while all four lanes run. From power-up alone, a lane's reset inside the
partition stays low from time 0 until the first LANES write releases it, and a simulator clears an
asynchronous flop only on a falling reset, so that lane's clock toggle and capture reset keep their
random start state; the lanes then come up one or two core cycles sooner than from zeros. The earlier
first turn started from power-up and failed from seeds 1, 2 and 6 of random-starts-14 with "lane 1
caught up against lane 2 alone: lane 1 rejoined with its sample captured -5.3 ns before the latest
lane's, not 4.7 ns" (a probing copy of the bench printed the toggle at 1 from time 0). The first edges come
0.1, 115.9, 751.2 and 791.2 ns after a core edge for the first, the backlog, the late and the leading
lane, and the first lane's reset bit is set 118 core cycles after that edge. The LANES write's latency
of 743 core cycles was read from a probing copy of the bench. With the stuck-at applied by hand to one
lane at a time (a copy of ``rtl/`` built with the bench's Verilator command), the RTL passes every turn
from zeros and from all ones, and each lane's mutant fails in its own turn, for lane 2 with "lane 2
caught up against lane 3 alone: lane 2 rejoined with its sample captured -5.3 ns before the latest
lane's, not 4.7 ns"; with the chip reset in front of every turn the RTL passes and the lane-2 mutant
fails in its turn from zeros, all ones and seeds 1 to 6 (probing builds at -O0). In the first turn as
it was before, from power-up and from zeros, the RTL passes with the write moved from 8 core cycles earlier
to 4 later and with any one start moved by up to 1 ns, and the mutant fails from 5 cycles earlier to 4
later and at 15 of the 16 start moves. The first version of ``catch_up`` played only lane 1's turn,
and the mutant run of the CI trial on f6ffc76 left the survivor alive. With the four turns the mutant run on cab89f1 catches it in ``catch_up``.

The stricter check of ``rejoin`` fails on a copy of ``rtl/`` with the catch-up pops switched off, at
the first rejoin, where the one sample of slack would have let it pass: "lane 1 rejoined with its
sample captured 10.0 ns before the latest lane's, not 0.0 ns".

The RTL batch (commit ffd21af, run rtl-batch-6) splits the rotation's sums, shortens the interval
control's decisions and gives a start that meets a map write its present outcome. It ran ``signoff run
signoff/alwar_rx.toml --only design,bench`` into a scratch folder, with the bench carrying the new
``start_write``: design 14 of 14, bench 15 of 15, every run ``BENCH PASS``, 2,056 cycles a record and no
frame dropped. Against the earlier bench the new RTL fails ``start_write`` ("no trigger edge met the map
write in its cycle"), and the RTL before the batch fails the new one at the meeting cycle ("dropping
entry 0 against a trigger 4 cycles later: start 1, write 1"). Coverage, mutants, ``gatesim`` and the
random starts were not run on the RTL of the batch. The new lines of the map table (the start's
refusal and ``kept_full``) are to be reached by the new ``start_write``, which no coverage run has
confirmed yet.

Before the partition's release waited for its lane clock to run, ``phases`` failed from seed 2 and
``lanes`` from seeds 1, 3 and 8, all at a lane's rejoin after a lane reset, which landed two samples
from the lane's earlier offset where the interface allows one. The records themselves were exact. When
the handshake held the reset input of a lane's reset synchronizer low from time 0, no edge cleared the
synchronizer, so the lane side of one lane left reset after one lane clock edge or was cleared only at
its first edge and released at the fourth or fifth. That lane joined the pop group at another point than
it would in silicon, which clears the synchronizer while its reset is low.

Four coverage points are excluded in ``signoff/alwar_rx.tests.toml``. Two are the twiddle ROM's
default arms, which the partition excludes for the same reason. The other two are the wait of a map
write step that finds the map unlocked. Lookups run only while acquisition runs and walks only while a
finished buffer waits, and the map is locked in both cases, so such a step always gets the memory at
once. The run record of the RTL batch notes that this exclusion still matches its line. On RTL
a2c8d35 what stays uncovered is the saturation in the scaler and in the rotation, the header and
status waits for a full result FIFO, an SPI item that completes while the previous access still
waits, and the scan-mode paths of the reset synchronizer and the FFT input register.

Each check added with the earlier ``start_write`` run was seen to fail on a bad design or input:

- The core edge check failed on a copy of the RTL with the ``core_clk`` pad input inverted (the ``spi``
  run, outputs changing half a period after the edge), and it catches that mutant in the mutant runs.
- The stop at an interval's end failed on the mutant that closes an interval only at the next one's
  start (no record within 40 us). Moved one sample earlier, it also fails on the correct RTL, which
  shows that the stop falls exactly after the last bin of the interval.
- The map read across walks failed on the mutant whose SPI access never goes ahead of the walk (entry
  15 read as 0).
- The bound check of the aimed terms failed on copies of the RTL with the lower saturation bound moved to
  -24,576, once in the real and once in the imaginary part.
- The late start of lane 2 failed from random seed 1 on a copy of the RTL, from before the lane clock
  check of the reset handshake, in which lane 2's read side leaves reset without waiting for its lane
  side (every lane's FIFO overflowed). The mutant runs, which start from all ones, could not see that
  mutant.
- The offset check against the edge counts failed when lane 2's waveform was fed eight samples ahead of
  its clock (seven samples off). Its bound of four samples leaves room for the random starts.
- The INTERVAL value of 2 failed on a copy of the RTL without the floor of 7 (the first raw record
  matched no offset).
- The map read during the map clear failed when it ran at 10 MHz, which leaves it in time (no
  spi_late flag).
- The earlier ``start_write`` failed on a copy of the RTL with the mutant of ``map_walk.sv:69`` (the
  walk ends only on its 128th kept entry), built by hand with the tool's Verilator command: no record
  came within 120 us of the start that met the map write, since the first walk never ends.

The result port checks failed from random seed 2 on every run before that bench, on toggles of
``out_clk`` at 4 ns, before the first reset. They now wait for the first chip reset.

At the top, ``lane_pop`` never goes to a lane in the cycle after its ``lane_rst`` was high, as the
interface requires. A probing copy of the bench counted this at the partition pins in all seven runs
from zeros. A pop can still go out in the cycle in which ``lane_rst`` rises (3 times in ``lanes`` and 16
in ``resets``), because it was decided a cycle earlier. The partition ignores it, and the top clears
that lane's credit in the same cycle.

On RTL a2c8d35 no mutant survived. The one that had survived before, ``map_walk.sv:69``, makes the
walk end only on its 128th kept entry, which matters only to a walk over fewer than 128 kept entries.
That needed a start in the very cycle of a map write, which the earlier ``start_write`` drove. In the
mutant run the drawn mutant was this line's ``in_flight == 2'd0`` stuck at 0, which has the same
effect, and ``start_write`` caught it. Since the batch, an accepted start refuses a write step in its
own cycle, so every walk reads exactly 128 kept entries. The release run (rel-1, ``make signoff`` on
RTL ffd21af) drew the same mutant (number 105, control set) and no run caught it, so it now survives
at the top. ``make formal`` now proves it equivalent (case ``walk``, SymbiYosys with yices, one-step
k-induction, 312 s on one core in the CI trial on a079ecd; its time limit is 1,200 s). The miter (``tests/formal/walk_miter.sv``) runs the interval
control, the map table and the map walk (``walk_part.sv``) next to a copy whose walk carries the
mutant, with one shared model of the map memory, and compares every output of that part in every
cycle. Its helper assertions tie the kept count to ghost counts of the kept entries, keep the map
locked under every walk and show that a walk at its last position with nothing in flight has found
128 entries. They are all proved, none assumed. Three environment assumptions are stated at the top of
the miter: the reset is low in the first step, an SPI map access holds its request and data until the
cycle after its acknowledge, and ``rec_done`` comes only after 128 pairs have left the walk FIFO
since the last one. The last two are read from ``spi_slave`` and ``gather`` and not proved. Without
the third the induction fails, since a gather that finished early could unlock the map under a
running walk. The bad case ``walk_bad`` (the same test replaced by 1) must fail and does, at step
1,422 of a fixed run in which a walk reaches position 256 with two reads in flight and 127 entries
found, so its 128th pair is never queued. The mutant is still drawn by the tool's own mutant run,
which does not read these proofs, so it shows there as a survivor.

Four-state reset check
----------------------

``tests/xcheck/run.sh`` builds each level in Icarus Verilog 13 with the kit's standard-cell, memory
(``FUNCTIONAL``) and I/O models, starts every flop and memory at X, applies the reset once for its
minimum length while the clocks run, and samples the control outputs on every falling ``core_clk`` edge
for 1,000 cycles. A value with any X or Z bit fails, and a run must show activity: at least one
``lane_ready`` and one valid bin at the partition, and a toggling ``out_clk`` at the top. With
``--selftest`` two broken copies must fail as well, the partition without the reset of the FIFO's
``announced`` count (``lane_ready`` unknown at 120 ns) and the top without the reset of the result
port's ``phase_q`` (``out_clk`` unknown at 52.5 ns). On the RTL of commit f837f72 the check passed
1,002 cycles at each level, with 742 ``lane_ready`` pulses and 468 valid bins at the partition and
``out_clk`` high in 498 cycles at the top, and both broken copies failed. It runs in CI. With the SPI
idle the top keeps all lanes in reset, so ``res_data`` is never checked there, and only the functional
mode is run.

Project reports
---------------

The scripts in ``scripts/reports`` (``make reports``) measure on the final databases what sign-off does
not judge. Each session prints one ``FIGURE`` line per figure and ``PASS`` or ``FAIL`` against its
limit, and a missing tool or file, a missing report section or a line that cannot be read is a
``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Step
     - What is checked
     - Limit
   * - ``scan``
     - every chain traced in the netlist, then all ones, all zeros and random bits shifted through
       every chain at once in Verilator with every reset source held at 1 and then 0
     - no lost bit, every flop on a chain
   * - ``timing``
     - flat setup and hold over both levels, each partition with its own parasitics
     - 0 ns
   * - ``lane``
     - window slack, data less clock arrival and lane clock insertion for every lane bit and edge
     - slack 0, spread 0.5 ns, insertion 3.5 ns
   * - ``clock``
     - ``core_clk`` arrival at every flop of both levels, split into the parts of the skew budget,
       and the result pin spread over both edges
     - insertion 6.0 ns, skew 0.7 ns, pins 0.6 ns
   * - ``floorplan``
     - partition utilization, channels, die aspect
     - 53 +- 1%, 40 um, 1.6 +- 0.01
   * - ``ir``
     - drop per rail from sign-off's ir check of each level, and the sum
     - 0.5% partition, 2.5% top, 3% in all

``make reports-selftest`` passes only when each of the 20 bad inputs in ``tests/cases/reports`` is
rejected for its own reason. They are a chain cut by tying the first scan input low, a flop reset by the
lane reset input while ``scan_mode`` is high, a core clock of 1 ns, missing parasitics and a missing top
netlist, lane data that change 9.9 ns after the edge or 0.5 ns before it, constraints without the lane
clock, an insertion limit of 0.1 ns, a spread limit of 50 ps, skew and partition spread limits of
10 ps, a clock cell of the branch to ``u_chan1`` held at 1 ns and a leaf of the top's tree held at
1.5 ns, channels held to 30 um, a missing or wrong database, and sign-off reports without the ir check,
without a drop in percent, and with 1.4% of drop inside the partition. Some cases run on the top's
placed or routed database, so the self-test needs those. ``make signoff`` runs it after the reports
and the views, and CI does not. The run records give no result of the self-test.

On the partition's final database (rx-eco-4) every report passes. On the fifth route after its closing
rounds the reports pass scan shift through all eight chains, functional flat hold (+0.014 ns at fast),
the result pin spread (0.541 ns at slow, 0.471 ns at fast), the lane spread and insertion, the
``core_clk`` insertion (5.556 ns), the channels and the die ratio. They miss flat setup (-0.919 ns),
shift-mode flat hold (-3.340 ns at slow on the lane inputs, against the earlier tester window of 1.0 ns
on the lane pins, where the present 8.0 ns leaves 3.6 ns), the
lane window at slow (lane 0 -0.097 ns), ``core_clk`` skew (1.467 ns) and the static drop. That run
judged the drop against the earlier shares of 1.0% and 2.0%. The misses and what has been done about
them are listed in the integration notes (known misses).

Hand-off views
--------------

``make views`` reads every view back once with the tool that consumes it, as the integration notes
describe: OpenSTA for the netlists, Liberty, parasitics and constraints of every corner and mode,
OpenROAD for the LEF and the physical netlist, and KLayout for the GDS. A view that cannot be read is
marked FAIL in the manifest and fails the target. ``make views-selftest`` passes only when each bad input
in ``tests/cases/views`` fails exactly its own view for the expected reason:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Input
     - Must fail
   * - ``missing_port``
     - the partition's functional constraints with a budget on a port that the partition does not have
     - ``rx_channel_func.sdc``, "not found"
   * - ``truncated_gds``
     - the first half of the partition's GDS, as an interrupted copy leaves it
     - ``rx_channel.gds``, by KLayout

The run records give no result of ``make views`` or of its self-test on any database.

Chip DRC in windows
-------------------

Sign-off leaves the kit's maximal deck out above 10,000 cells, which takes the fill, latch-up and
slit rules with it, and its run of the main deck on the chip GDS did not show a broken recommended
rule (TM2.bR) that the main deck finds when run alone. ``make chip-drc`` runs both decks with all their rules on the chip GDS in windows of
600 um (``scripts/chip_drc.py``). Each window is cut out with a 30 um halo and checked alone, and a
marker counts only where it touches its window, because the cut itself breaks rules in the halo.
A marker on a window's edge can count twice. A marker that reaches the cut's own edge inside the die,
such as the acute corner that a cut through a slanted edge leaves, is the cut's and is left to the
neighbouring window, inside whose cut it lies; one that reaches further into the window counts. Seal.n is not judged in windows, since every cut breaks
the Passiv ring around the seal ring, and sign-off's whole-chip run of the main deck judges it.
The check ends with ``PASS`` only without a counted marker, and a window whose deck crashes, writes
no report or logs an error fails it. ``make signoff`` runs it beside the top's sign-off.

``make chip-drc-selftest`` runs in CI. The check must find the four faults of ``bad.gds`` (GatPoly
fill flush with the Activ fill under it, a Metal1 fill piece 0.6 um wide, two Metal2 fill pieces
0.3 um apart, and a 3 um TopMetal2 line 4 um beside a 10 um one over 100 um), and nothing on a 400 um
die that has been through the chip GDS steps (seal ring, Activ and GatPoly fill, metal fill and the
kit's TopMetal fill). On each metal the die has two wires beside one fill square that leave it two
parts joined by a neck 0.8 um wide and 0.3 um long. The metal fill of fe5cad4 opened such a neck
and kept both parts 0.3 um apart, and the die then failed on M1Fil.b, M2Fil.b, M3Fil.b and M4Fil.b.
``bad.gds`` is checked a second time in windows of 60 um, which cut its faults and its long TopMetal2
marker at window edges, and must show the same four rules. Both layouts are written by
``tests/cases/chip_drc/cases.py``.

Continuous integration
----------------------

``make ci`` runs, each to its end:

- the models' self-tests (``model/rx_channel_model.py``, ``model/accumulator_model.py`` and
  ``model/gather_model.py``);
- the four-state reset check with its broken copies (``tests/xcheck/run.sh --selftest``);
- the closing rounds' test of a sign-off timing run on its cases (``make closing-selftest``);
- the chip DRC check on its two layouts (``make chip-drc-selftest``, about two minutes);
- the partition's formal proofs (``make formal``, seven cases, about 21 s);
- ``signoff run --only lock,design,bench,coverage,mutants`` on both levels;
- the top bench at queue depths 2, 4 and 8 (``make bench-depth``, three depths side by side);
- the partition's flow through placement with its checks for unconstrained endpoints, unmatched
  constraints, illegal macros and unconnected supplies, and the floorplan and scan check
  (``scripts/check_floorplan.tcl``) with its six bad cases in ``tests/cases/floorplan``;
- ``signoff run --early`` on the placed partition and on the synthesized top.

Note that the gather model's self-test holds the vectoring phase error to 3.0 units of 2\ :sup:`-16`
turn over 20,000 random vectors of magnitude 4,096 or more, and passes at 2.61. An exhaustive search
of every vector with 16-bit components (``model/phase_search.py -32768 32768``, outside CI) finds 3.77
units at (-3352, -2771), so the bound holds only for the sample it draws. The specification gives the
searched bounds.

It ends with ``CI PASS`` or ``CI FAIL``. On a clean clone of commit c32eccf with an empty HOME and
four cores it gave ``CI PASS`` in 2,143 s, the top bench at the three depths and the mutant runs with
the stricter ``rejoin`` included.
``gatesim``, the project's reports with their self-test and the views are not part of CI. They run in
``make signoff``.

What is not covered or not run
------------------------------

- A Gray pointer that resolves a cycle late cannot happen in simulation. Pops bunch in the benches only
  through the lane phases and the partition bench's held pops, which is the effect R13 is about but not
  its cause. Three or more late pops placed the worst way around a run at the limit of the map rule lose
  a queue entry, which is flagged, and no run drives that pattern.
- Timing at the pins (lane capture window, MISO path, DDR spread) is left to static timing. The benches
  check the cycle-level behaviour with zero-delay models.
- Scan shift is simulated on the netlists by the project's scan report, through every chain of both
  levels. No capture through the chains is checked on a netlist, and no scan patterns were generated.
- The saturated and spi_late flags are provoked once each. The interval_skipped and result_underflow
  flags appear in the records of ``map_late.hex`` and are allowed there but not required. Saturation in
  the scaler and in the rotation is never reached, and intervals longer than 64 frames are not run.
- Lane reset at its minimum length is tested at the partition only. At the top the LANES bit stays set
  for at least one SPI frame.
- Except in the partition's ``power_up`` run, every reset in the benches falls after time 0. A simulator
  clears an asynchronous flop only on the reset's falling edge or at a clock edge while it is low, so a
  reset held from time 0 with the lane clocks stopped leaves the lane side in its start state until its
  clock runs, which silicon would not do. ``power_up`` holds both resets from time 0 to test that case.
- Gate-level simulation is only what sign-off's ``gatesim`` does: every bench run on the synthesized and
  on the routed netlist, with the cells from Liberty and no delays. No run with back-annotated delays
  was made at either level. At the top ``gatesim`` passed on the present RTL in rel-12's full sign-off,
  with the bench before ``rejoin``'s exact place check.
- The stop's release of the map with two finished records (at most 4,500 cycles in the interface) was
  derived and not reached in simulation. In the bench every stop had at most one finished record, and
  a scratch copy of the bench with a monitor on internal signals saw the map unlocked at most 1,877
  cycles after a stop (24 stops over the eight runs).
- ``make bench-depth`` runs only ``map_limit``, ``start_reset``, ``workload``, ``phases``, ``lanes`` and
  ``long`` at depths 4 and 8. ``tables`` would fail there, because its broken map breaks the rule only
  at depth 2.
