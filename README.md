# Alwar-RX

Alwar-RX is the four-channel receiver of a nonlinear network analyzer, built on IHP SG13G2. Four
external 14-bit ADCs deliver the waves a1, b1, a2 and b2 at 100 MS/s on their own forwarded clocks. The
channel partition `rx_channel`, hardened once and placed four times, captures one lane, crosses it into
`core_clk` (133 MHz) and runs a streaming 256-point FFT with its long delays in two 64x64 memories. The
top `alwar_rx` maps 128 tones out of the 256 bins, accumulates them over an interval of 8 to 65,536
frames in four banks, rotates each record to the reference tone's phase with CORDIC, applies eight
complex error terms per bin and sends one record of 128 bins by four waves per interval through a 16-bit
DDR result port. Registers, the map and the error terms load over SPI.

![alwar_rx blocks](runs/alwar_rx/overview.png)

The block in the Release 1.0 layout (runs/alwar_rx/release1.rst): the pad ring with its bond pads
(supply pads pink), the four partitions (south in R0, north mirrored), the four accumulation banks, the
map and the two error-term memories in the middle band. runs/alwar_rx/route.png shows that routed layout,
and runs/alwar_rx/rel15_route.png the latest one (rel-15).

## Status

**The design is not signed off. Release 1.0 (commit b9a949b, run rel-1) stays the last release.**

The latest layout is **rel-15** (runs/alwar_rx/release15.rst): one `make signoff NUM_CORES=11
RX_NUM_CORES=6 SIGNOFF_RX_JOBS=3` from an empty build at fe5cad4's flow, whose fill scripts changed
during its closing rounds, so that `make signoff` at fe5cad4 would redo its top from the final stage.

- Partition `rx_channel`: **SIGNOFF PASS** (29 checks; setup +0.17957 ns, hold +0.005202 ns at fast,
  54.821 mW). The rebuild from RTL gave rel-11's layout figure for figure.
- Top `alwar_rx`: **SIGNOFF FAIL**, 29 checks passed (runs/alwar_rx/rel15_signoff.txt). drc fails
  the global Activ and GatPoly densities (AFil.g 34.96% and GFil.g 14.89% against 35% and 15%), and
  the routing 'tool:' row is open (the bond pads on TopMetal2; signoff/pending). Setup +0.002577 ns
  at slow, hold +0.059077 ns, lvs 28 of 28, gatesim 24 of 24, power 281.66 mW.
- The project's reports with sign-off's extraction: flat timing over both levels met (func setup
  +0.0026 ns at slow, hold +0.0052 ns at fast); one clock budget missed, the top's registers 0.274 ns
  outside the partitions' span of `core_clk` at slow against 0.25 ns (signoff/pending).
- The chip GDS of rel-15 has not been checked whole with the kit's two decks; nine windows round
  rel-14's faults showed no GFil.j, M1Fil.a1 or TM2.bR, and one window showed fill 0.42 um apart or
  closer (M2Fil.b 32, M3Fil.b 12, M4Fil.b 2).

Main after rel-15 mends these, not yet in a layout of its own (runs/alwar_rx/fill16.rst, probes on
rel-15's final layout):

- 7734a52: the metal fill drops pieces that break the fill spacing among themselves, and the Activ
  and GatPoly fill cell is larger (3.6 x 4.4 um Activ, 4.1 x 3.0 um GatPoly). On rel-15's layout the
  kit's density deck then reads Activ 35.52% and GatPoly 15.68% without a marker.
- 7734a52: the tree stage aims the partitions' registers at the middle of the top's, with an
  allowance for the branches' double-width wires that the placement estimate does not know. On
  rel-15's placement it adds a 0.144 ns buffer ahead of the partitions' tree, where rel-15 added none.
- a8428a4 and 1151d3a: the whole-chip kit-deck check (`make chip-drc`) leaves markers of its own
  cuts to the neighbouring window, runs in flat mode, and runs beside the top's sign-off. On rel-15's
  layout with main's fill (3.6 x 4.0 um Activ) it ran to its end over the whole chip: 5,329 markers,
  every one in a kit cell placed unchanged (list below), and none of the fill rules.

The next layout, rel-16, is being built from an empty build folder at 1151d3a's flow. Routed, before
its closing rounds, its top's registers lie 0.2365 ns outside the partitions' span at slow (sign-off's
extraction of the first closing check, runs/alwar_rx/fill16.rst), and that check reads setup
-1.148 ns; its rounds, sign-off and reports have not run. A `make signoff` at main (partition and top, full sign-off, reports and the whole-chip check)
takes longer than seven hours on this machine.

Known issues of the chip GDS, from the whole-chip check of both kit decks on rel-15's layout with
main's fill (runs/alwar_rx/fill16.rst), each in the kit's cells placed unchanged:

- Pad.kR, 3,960 markers: TopVia2 under a pad opening, where the bond pads sit on the I/O cells, for
  example at (129.02, 502.02) um.
- Pad.fR (metal exit length of 7 um): Metal2 575, Metal3 to TopMetal1 121 each, TopMetal2 143, at
  the bond pads, for example at (145.00, 582.00) um.
- Pad.d1R, 59 markers: the I/O cells' Activ within 11.2 um of a pad opening, for example at
  (361.28, 141.93) um.
- metal1_pin_Offgrid, 108 markers: pins 1 nm off the grid in the memories' cell
  RM_IHPSG13_1P_BLDRV, for example at (834.17, 441.52) um.

Repairs in this layout against rel-10 (five functional faults found by chip-level simulation and
two requirements that the constraints and the partition grid did not meet), each fault with a
test that fails on the RTL before its repair and passes after it:

- a013e1d (merge), partition: `fifo_ovf` is high while the lane side drops samples instead of
  holding a level until reset, and a restart pop cancels the restart tags of frames already in the
  FFT (the interface's pop handshake gives the exact rule). Partition bench runs `overflow`
  (rewritten) and `restart_pairs` (new).
- f837f72 (merge) and 5e9cadd, top: `out_clk` starts with a full period after reset; a lane that
  rejoins alone is popped alone until its backlog is drained (5e9cadd registers the lead, which
  rel-11's first top run missed by 0.878 ns at placement); STATUS bits 15:12 follow `fifo_ovf` in
  every cycle and status word bit 28 marks the interval in which it was high; a restart tag is
  taken only 200 pops after the latest restart pop. Top bench: an `out_clk` check in every run and
  the runs `rejoin`, `overflow` and `restart_tags` (a079ecd, `rejoin` reworked in 69b99db).
- 2713c98 (merge), gather: above queue depth 4 the gather queues walk pairs and holds the header
  until the queue and its raw entries are full, so records at depth 8 have no gaps; the
  specification's gather lead section derives the lead and gives the header's time at depths 2, 4
  and 8. Tests: `make bench-depth` (cff2cb8) builds the top bench at depths 2, 4 and 8 and runs
  `map_limit` (maps at the limit of the rule) and `start_reset` at each; on the earlier gather the
  depth-8 `map_limit` fails on empty word slots.
- c6dded7, partition grid: Metal5 straps across the TopMetal1 straps, as the layer plan asks
  (runs/rx_channel/metal5_grid.rst).
- 705d85e, shift mode: `scan_en` is timed against a tester window of 8.0 to 20.0 ns
  (runs/alwar_rx/scan_enable.rst); 4bf135a lists the lane data's capture path, live in shift mode
  since then, among the crossings.

The top bench's `lanes` run now requires all four `lane_stall` bits after the bring-up release
with the lane clocks stopped (0611617), which fails on the mutant `credit[lane] <= 5'd1` at
rtl/lane_pop_control.sv line 166 (seeds 1 to 3 and from zeros, a probing build) and passes on the RTL
(sign-off's bench 19 of 19 in rel-15). A release of one lane alone with its clock stopped is not
checked for the flag, and the extra pop of an empty FIFO that the mutant makes when a lane clock
stops is not seen by any record check.

Verification on main's RTL (doc/verification.rst): partition bench 14 of 14, lines 250 of 250,
branches 138 of 138, mutants 29 of 30 and 18 of 20 (rx-function-11, ae4f81e); top bench 19 of 19,
lines 99.2%, branches 98.6%, mutants 30 of 30 and 19 of 20, the one survivor (`map_walk.sv:69`)
proved equivalent by `make formal` (rel-14's sign-off and the CI trial on 1148c07). The top bench's
`catch_up` run, two lanes catching up at once against a settled lane that kept its bring-up backlog,
in four turns, catches the catch-up mutant that earlier runs left. Its first turn had started from
power-up, where a lane's reset inside the partition stays low from time 0 and a simulator never clears
the lane side's asynchronous flops, and it failed from three of six random starts (random-starts-14);
every turn now starts from a chip reset taken while the lanes run (5ff7123), and `gatesim` in rel-14's
sign-off passes it from seeds 1 to 3 and all ones on both netlists. `make bench-depth` passes 12 of 12
runs (1148c07), and the top bench's other eleven runs pass from zeros, all ones and six random start
states (random-starts-13 and -14).

CI: `bash .ci/run` on a clean clone with an empty HOME (4 cores, beside the runs): CI PASS on
1151d3a in 2,522 s (its successors change documents and records only), with `make chip-drc-selftest`
and `make bench-depth` (12 of 12 runs).

Open work:

- `core_clk` budget at the top (signoff/pending): in rel-15 the top's registers arrive 0.039 ns before
  and 0.235 ns after the partitions' span at slow (0.274 ns against 0.25 ns; rel-14 read 0.267 ns).
  The repair in the tree stage (7734a52) has not yet been through routing and the clock report.
- Specification, Gather lead: it says a phasor needs 14 cycles, and its lead table takes a busy
  stretch of 6 x QUEUE_DEPTH (+1) bank cycles, where a search over the scatter schedule, made while
  deriving the header's bound, found stretches without a free bank cycle of 17, 29 and 53 cycles at
  depths 2, 4 and 8. Not yet read against the RTL or changed.
- The partition views' check that every data input states its `max_transition` has not been seen to
  fail (its parasitic annotation check has, abstract-negative-14).
- scripts/stage.py counts the absolute paths of some inputs (the partition's memory views under
  build/) in a stage's key, so a checkout at another path redoes every stage even with a copy of the
  build folder; rel-14 was run at the path of rel-13's clone for that reason.
- Antenna diodes at the partitions' inputs came out of the top's closing rounds over the slew limit
  until the second round put repeaters on their net (rel-8, rel-10, rel-12). In rel-14, whose
  partition pins state a 0.6 ns transition limit, the check after the first round found nothing to
  repair; whether that holds for other layouts is not known.
- The top's closing rounds' functional pass times the database that their first pass changed with
  the parasitics of the layout before the round (runs/alwar_rx/release10.rst).
- scripts/stage.py counts the whole design description (designs/NAME.json), the bench's run list
  included, among the synthesis stage's inputs, so a change to the run list redoes the layout.
- Bank write data: the specification's reach of about 100 um per bank path is not met (the
  longest net from a memory to its update logic is 402 to 1,214 um at placement in rel-9b;
  runs/alwar_rx/release9.rst, runs/alwar_rx/bank_fence6.rst). The memories' clocks also arrive
  0.5 ns before some of their data registers' at slow and 0.2 ns after at fast (rel-6).
- The clock pre-route's own global route reports vertical congestion at the result FIFO's gated
  clocks (usage 315 against 30 on one edge, exp13); not yet read further.
- The `routing:top_layer` 'tool:' row (the 103 bond pads on TopMetal2). Tried again on rel-14's
  closing and full sign-off runs, on rel-15's full sign-off run and with `--only routing` on rel-15's
  database after the tool's notes on closing changed (routing-retry-16): unchanged. Standing in: sign-off's routed wire length on
  TopMetal2 is 0 um (rel-14 too).

Trial and probe scripts kept under runs/ (runs/alwar_rx/scan_enable_sta.tcl, bank_rows7.tcl,
clock_detour1/ and bank_add1/) are outside the build and CI. Each belongs to the run record beside
it, which names the layout and commit it ran on; scan_enable_sta.tcl ran on rel-10's routed top
with the shift constraints of 705d85e.

Setup of the top before and after its closing rounds, by run (sign-off's timing check, func, slow):

| Run | Commit | Before the rounds | After round 1 | After round 2 | After round 3 |
|---|---|---|---|---|---|
| rel-6 | d5bc914 | -2.357 ns, 245 endpoints | -0.332 ns, 45 | -0.190 ns | -0.153 ns, 5 (full sign-off) |
| rel-8 | b288508 | -1.489 ns, 153 | -0.002 ns, 1 | -0.246 ns, 4 | stopped |
| rel-9b | 570a9e7 | -2.533 ns, 465 | -0.171 ns, 7 | stopped | - |
| rel-10 | fce3673 | -1.115 ns, 60 (TNS -13.64 ns) | -0.020 ns, 2 (TNS -0.032 ns) | **+0.0098 ns, met** (full sign-off) | not needed |
| rel-12 | 4b96378 | -0.729 ns, 30 (TNS -6.372 ns) | +0.0127 ns (diodes over slew) | -0.0109 ns, 1 | **+0.0206 ns, met** (full sign-off) |
| rel-14 | 1148c07 | -0.938 ns, 46 (TNS -11.835 ns) | **+0.0131 ns, met** (full sign-off) | not needed | not needed |
| rel-15 | fe5cad4 | -0.818 ns, 41 | -0.033 ns | -0.043 ns | **+0.0026 ns, met** (full sign-off) |

Flow changes since rel-6, each at a cause found in a run (details in the records):

- 46d7b60, synthesis: the bank update, multipliers, CORDIC and (24fd6b9) rotation are mapped each
  on its own, since ABC's area script relaxed every path of the flat top up to its longest
  (runs/alwar_rx/synth_timed.rst).
- b288508, global route: the stage had timed every signal net without wire after reading the
  clock's parasitics back; it is timed with placement parasitics since, and hold repair keeps
  1.0 ns of setup slack (runs/alwar_rx/grt_parasitics.rst).
- 47bd113 and d75ec6b, global route: nets made by the stage's repairs are routed at once, since the
  detailed router loads no guide while any net lacks one (runs/alwar_rx/release9.rst).
- 570a9e7, placement: hard blockages close the channels behind both memory rows, where the placer
  had put bank 0's logic (-14.423 ns in rel-9, runs/alwar_rx/release9.rst).
- 037eb31, estimates: the flow's wire capacitance is scaled by 1.12 at slow and 0.88 at fast, as
  sign-off writes its parasitics (runs/alwar_rx/layer_rc.rst).
- fce3673, closing rounds: the second and third rounds run only where the sign-off timing run
  before them fails slack, clocks or electrical (scripts/closing_clean.py).
- 7fc0d9e, detailed route: its session first repairs with global-route parasitics
  (flow/alwar_rx/grt_repair.tcl). rel-10's worst path before the rounds ran through a buffer of
  size 1 that drove one load 895 um away round the map memory (591 fF at sign-off), where the
  global-route stage, timed with placement parasitics, had seen 176 fF. On rel-10's global-route
  database the repair took setup from -0.539 to +0.041 ns (TNS -5.94 to 0). rel-10 itself was
  routed before this change, and rel-12 is the first layout routed with it (-0.767 to +0.023 ns
  with global-route parasitics, 0 violations and 0 antenna nets after the detailed route).
- 4b96378, global route: no buffer is removed inside an incremental global route, where rel-11's
  top stopped with GRT-0013 (runs/alwar_rx/release12.rst).

## Targets and results

Figures are of main's design in rel-15, the latest layout (partition and top from an empty build
at fe5cad4's flow, runs/alwar_rx/release15.rst), unless a row names another run (rel-11: the
partition's layout, which rel-15 rebuilt unchanged, runs/rx_channel/release11.rst; rel-14: the
top's previous layout, 1148c07). The project's reports (scripts/reports) read sign-off's layout
netlists and sign-off's extraction at each corner.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS (29 checks); top **SIGNOFF FAIL**, 29 checks passed, drc (global Activ and GatPoly density) failed, the routing 'tool:' row open | rel-15 |
| Setup at slow, partition | WNS >= 0 at sign-off | +0.180 ns func, +15.27 ns shift | rel-11, rel-15 |
| Hold, partition | >= 0 at every corner | +0.005 ns (fast, both modes) | rel-11, rel-15 |
| Setup at slow, top | WNS >= 0 | +0.0026 ns (func) | rel-15 (after three closing rounds) |
| Hold, top | >= 0 | met at every corner in both modes (+0.0591 ns) | rel-15 |
| Flat timing over both levels | WNS >= 0 | setup +0.0026 ns func slow, hold +0.0052 ns fast; shift +3.593 ns and +0.0052 ns | rel-15 (project report) |
| Throughput | no dropped frame | 0 dropped frames | top-function-12b (bench) |
| Record time | about 2,050 cycles, goal 2,080 | 2,056 core cycles | top-function-12b (bench) |
| Gaps at queue depths 2, 4 and 8 | none within the map rule | none in `map_limit` at each depth | depth-12 (`make bench-depth`) |
| Lane window | slack >= 0 at both corners, spread <= 0.5 ns, insertion <= 3.5 ns | setup +0.901 to +1.000 ns and hold +0.787 to +0.833 ns at slow, +1.118 to +1.143 and +1.171 to +1.184 ns at fast; spread at most 0.333 ns; insertion at most 2.349 ns | rel-15 (project report) |
| core_clk insertion <= 6.0 ns, skew <= 0.7 ns | flat, flops only | insertion 4.524 ns, skew 0.521 ns at slow (1.969 and 0.174 ns at fast); by part 0.226 ns inside a partition (0.35), 0.014 ns branch mismatch (0.10), **not met**: the top's registers 0.274 ns outside the partitions' span at slow (0.25; 0.042 ns at fast) | rel-15 (project report; signoff/pending) |
| Result pin spread <= 0.6 ns | both edges | 0.540 ns slow, 0.466 ns fast | rel-15 (project report) |
| Static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | partition 0.119% VDD, 0.152% VSS; top VDD 1.388%, VSS 1.451%; totals 1.507% and 1.603% | rel-15 (project report) |
| DRC, LVS | clean | partition: sign-off drc 3 of 3, lvs 10 of 10. Top: sign-off drc fails AFil.g and GFil.g (Activ 34.96%, GatPoly 14.89%), lvs 28 of 28. Kit decks on the chip GDS: not run whole on rel-15's own; on rel-15's layout with main's fill, 5,329 markers, all in kit cells (Status) | rel-15; fill16 |
| Partition grid | Metal5 and TopMetal1 | Metal5 straps across the TopMetal1 straps; grid 7 of 7 | rel-11 |
| Channels between partitions | <= 40 um | 39.84 um between partitions, 40.0 um to the band | rel-15 (project report) |
| Die | 1.6:1, at most 11,924,640 um2 | 4,368 x 2,730 um = 1.600, 11,924,640 um2 | rel-15 |
| Partition utilization | 53% | 56.1% by sign-off's count with taps and fill | rel-11 |
| Cells, partition | about 16,000 | 33,956 synthesized (27,713 logic cells) | rel-11 |
| Power | (for information) | 281.66 mW with the four partitions (54.82 mW each) | rel-15 |
| Hand-off views | every view read back | 20 of 20 (`make views`) | rel-14 (views branch at 1148c07, clean); rel-15's views not recorded |

The die outline follows from the partition outline (1,760.16 x 680.4 um at 53% utilization), the
pad rows and the 1.6:1 ratio (doc/spec.rst, floorplan).

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the top bench at
queue depths 2, 4 and 8 (`make bench-depth`, tests/depth/depth.mk), the formal proofs of the surviving mutants of both levels (`make formal`) and of the bank adder (`make formal-bank-add`), `signoff run --early` on the placed
partition and on the synthesized top, the partition's flow through placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan
and scan check (scripts/check_floorplan.tcl) with its bad cases, the four-state reset check
(tests/xcheck/run.sh --selftest) and the closing rounds' test of a sign-off timing run
(`make closing-selftest`, on tests/cases/closing) and the chip DRC check's self-test (`make chip-drc-selftest`). It ends with `CI PASS` or `CI FAIL`.

Other targets: `make rx_channel-place`, `make alwar_rx-place` (each stage has its own target, and each
database is kept under build/), `make signoff` (every level from RTL to GDS, the full sign-off runs and
the project's reports, hours, not run in CI), `make reports`, `make reports-selftest` and
`make alwar_rx-grt-probe` (the top's global-route database timed with global-route parasitics). A
layout repeats exactly only at the thread count it was made with: rel-11's partition was made at 6
threads and the top's runs since rel-4 at 11, so `make signoff NUM_CORES=11 RX_NUM_CORES=6` rebuilds
them (rel-13: four hours on this machine to the top's sign-off, shared with other runs).
`python3 model/rx_channel_model.py` and `python3 model/gather_model.py` run the
models' self-tests; `model/gen_partition_cases.py` and `model/gen_top_cases.py` rewrite tests/cases/.

### Hand-off views

`make views` (also run by `make signoff`) collects what chip integration receives from the final
databases and full sign-off runs of both levels into build/views/:

| View | Files |
|---|---|
| GDS | alwar_rx.gds (the chip with seal ring and fill), rx_channel.gds |
| LEF | rx_channel.lef |
| Liberty | rx_channel_slow.lib, rx_channel_typ.lib, rx_channel_fast.lib |
| Verilog | alwar_rx.v and rx_channel.v without physical-only cells, alwar_rx_physical.v and rx_channel_physical.v with them |
| SPEF | LEVEL_CORNER.spef at the three sign-off corners, as the sign-off runs extracted them |
| SDC | LEVEL_func.sdc and LEVEL_shift.sdc, the constraints that sign-off reads |

Each view is read back once by the tool that consumes it, and manifest.csv gives its level, corner or
mode, the command that made it, its SHA-256, the checkout's commit with a clean or dirty flag and the
read-back result. OpenSTA reads the netlist, Liberty, parasitics and constraints of every corner and
mode, and fails a view on an unannotated net or on any warning while the constraints are read. Only
the clock tree's dummy loads, whose outputs have no net, and the pads' nets, which are joined by
abutment, carry no parasitics. OpenROAD reads the LEF and links the physical netlist, and KLayout reads
the GDS. A view that cannot be read
back is marked FAIL and fails the target. The inputs can be pointed at another build with
VIEWS_TOP_DIR, VIEWS_RX_DIR, VIEWS_RX_ABSTRACT and VIEWS_SIGNOFF (or VIEWS_TOP_SIGNOFF and
VIEWS_RX_SIGNOFF), and `make views-selftest` checks that the bad inputs in tests/cases/views fail it.
Note that the constraints source the sign-off tool's SDC helper and expect SIGNOFF_MODE to be set, as
sign-off reads them.

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with OpenROAD and Yosys (with its built-in read_slang), the IHP SG13G2 PDK,
Verilator 5, Icarus Verilog 13, KLayout and Python 3 with numpy. `.ci/run` installs what the machine
lacks (make, python3-venv, numpy).

## Documents

- doc/spec.rst: the specification, with its floorplan, clocking and derived sizes and margins
- doc/interface.rst: ports, registers, SPI, tables, record format, resets
- doc/design_review.rst: the review findings and what covers each
- doc/verification.rst: the test plan and what is not covered
- doc/integration.rst: notes for chip integration
- runs/: the run table and a record of each run that decided something
