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
map and the two error-term memories in the middle band. runs/alwar_rx/route.png shows the routed layout.

## Status

**Release 1.0 is commit b9a949b, run rel-1.** The design is not signed off: the partition is, the top
is not. `make signoff NUM_CORES=12` ran once on a clean clone of b9a949b with an empty build folder
(06:50 to 10:33, 3 h 44 min; it ends with exit status 2, since the top misses). It built both levels from RTL to GDS with their closing rounds, ran the
full sign-off of both levels, the project's reports and the hand-off views
(runs/alwar_rx/release1.rst, sign-off lines in runs/alwar_rx/release1_signoff.txt). The figures below
are that run's unless a row names another. The commits after b9a949b add the gated-branch trim to the
closing round (0d91f51, measured on a copy of the release's database as top-trim-1 and top-full-7, not
part of the release), the changes listed below (bank adder, mutant proof, route settings), records
and documents. The CI result of the latest commit that changes more than records is given at the end of this section.

- Partition `rx_channel`: **SIGNOFF PASS** (29 checks; setup +0.292 ns, hold +0.031 ns, drc and lvs
  clean, static drop 0.122%).
- Top `alwar_rx`: **SIGNOFF OPEN, not signed off.** 28 checks pass, drc (main rules), lvs (28 of 28),
  ir, grid, power, equiv, gatesim, bench, coverage and mutants among them. Open, each a row in
  signoff/pending:
  - setup -1.218 ns at slow on 38 endpoints (TNS -8.70 ns), bank 3's read data to its write data pins;
  - shift-mode hold -0.038 ns at slow on one endpoint (scan_in[6] to bank 0's stage2_addr[3]);
  - 8 pins over the slew limit and 3 memory read data pins over their 64 fF at slow;
  - the routing check counts the kit's bond pads (TopMetal2 only) as routing above TopMetal1 ('tool:'
    row, tried again in rel-1, unchanged); sign-off's wire length per layer (0 um of signal wire on
    TopMetal2) stands in.
- Project reports on the release: scan shift through every chain, lane capture, floorplan and static
  drop pass; the core clock report misses skew (1.913 ns against 0.7 ns) and insertion (6.008 ns
  against 6.0 ns); flat timing misses where sign-off does.
- Hand-off views: 20 of 20 built and read back (`make views`, VIEWS PASS).

The release's second closing round left the partition tree's root net open again, as on the sixth
route. The round's new check (b9a949b) caught it with sign-off's parasitics check and put the first
round's layout back, so the release's layout is connected. The cause in the router is not fixed.

After the release, the closing round removes the delay cells that the tree stage put behind each clock
gate in excess of what the routed database needs (0d91f51). On a copy of the release's database
(top-full-7, runs/alwar_rx/top_full7.txt) insertion fell to 5.418 ns (met), skew to 1.328 ns at slow
and 0.728 ns at fast, setup to -1.216 ns on 26 endpoints and shift hold to -0.005 ns, with the same
sign-off verdict (OPEN, 28 checks pass).

Since the release, main carries these changes. None of them is yet in a final layout or a sign-off
run:

- The sum banks add with a conditional-sum adder of four-bit blocks (a778b4e): 2.98 ns from the read
  data flops to the write pins at slow before wires, against 4.16 ns for the carry chain (bank-add-1).
  `make formal-bank-add` proves the bank equal to the old one register by register.
- The top's surviving mutant (`rtl/map_walk.sv:69`) is proved equivalent by `make formal` (case
  `walk`, b0564b9) under three stated assumptions about the SPI port, the reset and the gather.
- The top's route stage gives Metal3 an adjustment of 0.40 and the router 100 rounds (c7748ad).
- The top's route stage routes the clock network first (flow/alwar_rx/clock_preroute.tcl: 43adfcb,
  62b5e7c, c2d393b, 35ec760, 160c601). The clock nets are routed global and detailed while every
  other signal net is held back; the signal nets' global route then counts the clock wires as used,
  the stage's repair times the clock from their extraction, and as the stage ends the clock wires are
  removed and the detailed router routes the clock nets along their own guides.
- The antenna repair after the top's detailed route runs in a hook of its own
  (flow/alwar_rx/drt_antenna.tcl, 64faa41) with the clock nets' non-default rules taken off, since
  the flow's own loop stopped with GRT-0183 (rel-3-route-4). In rel-3-route-5 it found 80 antenna
  violations, put in 185 diodes and passed that point.
- Soft placement blockages keep global placement out of the strips between the map memory and the
  bank rows and off the bank rows' west ends (flow/alwar_rx/channel_blockages.tcl, 79c921e), where
  the detailed route's late violations lay. Judged on rel-3's floorplan in a scratch clone
  (place-7c, runs/alwar_rx/channels7.rst): setup met after the tree (+0.005 ns against -1.123 ns),
  global-route wire 4.38 m against 5.12 m, and a detailed route clean after 8 iterations in 57 min at
  8 threads, against 17 iterations and 3 h 03 min at 12 threads without them (rel-3-route-5).

Runs since the release (records in runs/alwar_rx/release2.rst, release3.rst, release4.rst,
channels7.rst and bank_fence6.rst, one row each in runs/README.rst):

- rel-2 (a778b4e, then c7748ad): setup met after the tree (+0.031 ns against -0.570 ns in rel-1);
  global route first overflowed, then the clock wires moved by its congestion rounds put hold at
  -2.6 ns; stopped.
- rel-3 (c2d393b to 64faa41, one clone pulled to each fix, stage keys kept): with the clock routed
  first, global route without overflow and the repair found no setup violation and met hold (at least
  +0.052 ns). The detailed route first stopped on pins without access point (fixed by 35ec760 and
  160c601), then, on a new machine, ran clean in 3 h 33 min and the flow's antenna repair stopped with
  GRT-0183 (rel-3-route-4). With 64faa41 it ran clean in 2 h 59 min and the antenna repair passed
  (rel-3-route-5); the detailed route after the diodes started again and the run was stopped there at
  11:28 for the run of 79c921e. No routed database of rel-3 reached the final stage.
- place-7a and place-7b: each bank's logic in a fence along its pin row, with the conditional-sum
  adder: bank wires down to 239 to 297 um, but setup after the placement repair -1.095 and -2.749 ns
  against met. Not taken; with place-6a and place-6c, four fences have missed.
- rel-4: `make signoff NUM_CORES=12` on 79c921e in the same build folder (partition stages kept, the
  top from synthesis, since its settings changed), started at 11:28: the top routed clean in 32 min and the run was
  stopped at about 13:00 in the antenna repair's second round (runs/alwar_rx/release4.rst).

Open work:

- A full release run of the current flow from a clean clone. With the blockages the top's detailed
  route took 32 min at 12 threads in rel-4 (3 h 03 min before), which should bring the whole run back
  to about four hours. Not yet run to its end.
- The detailed route after the antenna diodes restarts from its first iteration (8,528 violations in
  rel-3-route-5). With the blockages, in the scratch trial, the hook's two rounds (109 diodes) took
  24 min and left no antenna violation, and the whole route step 1 h 22 min at 8 threads (place-7c);
  not yet measured in a release run.
- Bank write data: on the scratch trial's routed flow database (place-7c, before any closing round)
  setup is -3.187 ns, all on bank write data. The worst path carries three hold delay cells (2.07 ns)
  that the route stage's hold repair put on the add's shared logic, a read data flop driving 160 fF
  with a 1.01 ns slew, and a block carry chain of about 30 gates (runs/alwar_rx/channels7.rst,
  place7c_path.txt). Bank read data flops still sit up to 1.7 mm from bank 1's and bank 3's pins after
  placement; four fences at the pin row have cost more than they gained.
- core_clk skew and insertion: on the same scratch database the top's flops span 3.719 to 4.429 ns
  at slow (0.710 ns) and the four partition clock pins 2.084 to 2.087 ns; the flat figure over both
  levels (the specification's skew of 0.7 ns and insertion of 6.0 ns) needs the project's clock
  report on a sign-off run, which has not been made on this flow.
- One hold check at global route in place-7c (-0.012 ns on a scan input of bank 3's entry data)
  against a repair margin of 0.1 ns, left to the closing round.
- The second closing round's open net on the partition tree's root (cause in the incremental router).
- Electrical pins and shift hold: after the trim, the second round left no open net and its layout
  meets shift hold and all but one slew pin (bank 0 A_DIN[15], 0.608 ns against 0.595 ns), with setup
  -1.351 ns on 13 endpoints (top-full-8, runs/alwar_rx/release1.rst). That round is not in the release.
- The `routing:top_layer` 'tool:' row, tried again on the scratch trial's flow database (place-7c):
  unchanged, the 103 bond pads on TopMetal2. The same check found four spacing violations on the
  double-width partition clock trunk (three on Metal2, one on TopMetal1) that the router did not
  count; cause not traced (the antenna hook takes the trunk's rule off before its repair).

CI: `bash .ci/run` on a clean clone of 79c921e with an empty HOME: CI PASS in 1,639 s
(SIGNOFF_CORES=4), on the machine of rel-3-route-5. The commits after it change records only.

## Targets and results

Figures are from the Release 1.0 run (rel-1, commit b9a949b), unless a row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN on slack and electrical, routing 'tool:' row | rel-1 |
| Setup at slow, partition | WNS >= 0 at sign-off | +0.292 ns func, +13.9 ns shift | rel-1 |
| Hold, partition | >= 0 at every corner | +0.031 ns (fast, both modes) | rel-1 |
| Setup at slow, top | WNS >= 0 | -1.218 ns (38 endpoints, TNS -8.70 ns); -1.216 ns (26 endpoints) with the trim | rel-1, top-full-7 |
| Hold, top | >= 0 | func met at every corner (+0.032 ns at fast); shift -0.038 ns at slow (1 endpoint); -0.005 ns with the trim | rel-1, top-full-7 |
| Throughput | no dropped frame | 0 dropped frames | rel-1 (bench workload) |
| Record time | about 2,050 cycles, goal 2,080 | 2,056 core cycles | rel-1 (bench workload) |
| Lane window | slack >= 0 at both corners, spread <= 0.5 ns, insertion <= 3.5 ns | setup +0.867 to +0.881 ns and hold +0.793 to +0.821 ns at slow, +1.104 to +1.111 and +1.163 to +1.173 ns at fast; lanes within 14 ps; spread at most 0.393 ns; insertion at most 2.335 ns | rel-1 (runs/reports/lane_capture_rel1.txt) |
| core_clk insertion <= 6.0 ns, skew <= 0.7 ns | flat, flops only | 6.008 ns, skew 1.913 ns at slow (2.890 and 1.064 ns at fast); with the trim 5.418 ns and 1.328 ns (0.728 ns at fast); branch mismatch 0.064 ns | rel-1 (runs/reports/core_clock_rel1.txt), top-trim-1 (core_clock_trim1.txt) |
| Result pin spread <= 0.6 ns | both edges | 0.547 ns slow, 0.477 ns fast | rel-1 |
| Static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | partition 0.118% VDD, 0.122% VSS; top VDD 1.480%, VSS 1.456%; totals 1.599% and 1.578% | rel-1 |
| DRC, LVS | clean | partition clean; top DRC (main rules) and LVS (28 of 28) clean | rel-1 |
| Channels between partitions | <= 40 um | 39.84 um between partitions, 40.0 um to the band | rel-1 (reports) |
| Die | 1.6:1, at most 11,924,640 um2 | 4,368 x 2,730 um = 1.600, 11,924,640 um2 | rel-1 |
| Partition utilization | 53% | 55.7% by sign-off's count with taps and fill | rel-1 |
| Cells, partition | about 16,000 | 34,204 synthesized | rel-1 |
| Power | (for information) | 281.7 mW with the four partitions (54.8 mW each) | rel-1 |
| Hand-off views | every view read back | 20 of 20 | rel-1 |

The die outline follows from the partition outline (1,760.16 x 680.4 um at 53% utilization), the
pad rows and the 1.6:1 ratio (doc/spec.rst, floorplan).

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the formal proofs of the surviving mutants of both levels (`make formal`) and of the bank adder (`make formal-bank-add`), `signoff run --early` on the placed
partition and on the synthesized top, the partition's flow through placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan
and scan check (scripts/check_floorplan.tcl) with its bad cases, and the four-state reset check
(tests/xcheck/run.sh --selftest). It ends with `CI PASS` or `CI FAIL`.

Other targets: `make rx_channel-place`, `make alwar_rx-place` (each stage has its own target, and each
database is kept under build/), `make signoff` (every level from RTL to GDS, the full sign-off runs and
the project's reports, hours, not run in CI), `make reports` and `make reports-selftest`.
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
