# Alwar-RX

Alwar-RX is the four-channel receiver of a nonlinear network analyzer, built on IHP SG13G2. Four
external 14-bit ADCs deliver the waves a1, b1, a2 and b2 at 100 MS/s on their own forwarded clocks. The
channel partition `rx_channel`, hardened once and placed four times, captures one lane, crosses it into
`core_clk` (133 MHz) and runs a streaming 256-point FFT with its long delays in two 64x64 memories. The
top `alwar_rx` maps 128 tones out of the 256 bins, accumulates them over an interval of 8 to 65,536
frames in four banks, rotates each record to the reference tone's phase with CORDIC, applies eight
complex error terms per bin and sends one record of 128 bins by four waves per interval through a 16-bit
DDR result port. Registers, the map and the error terms load over SPI.

![alwar_rx routed](runs/alwar_rx/route.png)

The picture is the top's second route (run `top-route-2`, see runs/): the pad ring with its bond
pads, the four partitions (south in R0, north mirrored) and the middle band with the banks, the map
and the error-term memories.

## Status

The design is not signed off. The partition's full `signoff run` ends in SIGNOFF PASS (rx-eco-4), and
a clean clone rebuilds its signed-off database byte for byte (`make rx_channel-abstract`, the flow and
its two closing ECO rounds, 48 minutes at 4 threads). The top's third route (top-route-3, flow of
commit 4ca7f88 on the partition's signed-off views) went through every check but drc and lvs
(top-flow-3) and misses setup, hold, electrical, clock slew and IR limits, every miss a row in
signoff/pending. After its closing ECO round (`make alwar_rx-closed`) the timing checks alone
(top-eco-1) leave setup at -0.848 ns on 68 endpoints, with every hold, recovery and clock slew item
met, 12 slew and 5 capacitance pins over. Figures name their run (runs/README.rst); partition figures
come from RTL a2c8d35 with the flow of commit 9704abe, top figures from RTL a2c8d35 with the flow of
commit 4ca7f88.

RTL freeze is declared at commit a2c8d35. From here an RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

Closed:

- Specification with its derivations, interface, design review (R1 to R27), integration and
  verification plan in doc/.
- Bit-exact models of the partition, the accumulation and the gather (model/), which write the cases in
  tests/cases/.
- Full-size RTL of both levels, all 15 memories, pads, clock gates, synchronizers and scan ports.
- Testbenches: 9 partition runs and 8 top runs, from zeros, all ones and random starts. Coverage
  100% of lines and branches at the partition, 99.2% of lines and 98.6% of branches at the top.
  Mutants in CI at both levels. The top's new run start_write catches map_walk.sv:69, and the
  partition's lane_reset run now catches reset_sync.sv:23 (two mutants) and rx_channel.sv:119 by the
  time of the first lane_ready after a release. The interface now gives the outcome of a start that
  meets a map write.
- One survivor (fft_butterfly.sv:117) is proved equivalent by SymbiYosys (`make formal`, in CI, with a
  mutation that must fail).
- Partition (rx-eco-4): SIGNOFF PASS in full with --record, 0 DRC, LVS clean, IR drop 0.12%, 54.8 mW.
- Top, top-flow-3: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
  crossings, placement, macros, grid, antenna, power, corners, parasitics, sdc, constrained and
  exceptions pass. equiv and rtl pass since the partitions' scan_in pins are held in the functional
  comparison (no partition reads them with scan_en low), so their two 'tool:' rows are gone.
- The project's own reports (scripts/reports, `make reports`), each rejecting its bad inputs.
- CI (`make ci`): 584 s on a clean clone of 2b829cb with an empty HOME.

Open:

- Top timing after the ECO round (top-eco-1, sign-off's timing checks only): setup -0.848 ns at slow
  on 68 endpoints (bank update add, result FIFO gate enables), 12 pins over slew (diodes on long
  partition input nets) and 5 over capacitance (memory read data pins up to 69.6 fF against 64).
  Hold, recovery and clock slew pass. Before the round (top-flow-3): -1.817 ns on 278 endpoints,
  hold down to -0.599 ns. The other checks were not rerun on the ECO database.
- Top IR drop 2.55% on VDD against the top's 2% share: the partitions' power now comes through their
  signed-off views (281 mW at the top), and VDD enters over six pad pins.
- Top DRC and LVS were not run on the third route. The second route's DRC (main rules) failed metal
  density (Metal2 30.9% globally, and 800 um windows over the partitions, whose insides have no
  metal fill), Activ and GatPoly density just under their minimums, GatPoly fill off the 5 nm grid,
  Metal1 spacing at the memories and n-well spacing at the memories' sides. The last four are mended
  in the flow (denser fill on the grid, rail cut, memory halo clearance) but not yet checked.
- The routing check counts the kit's bond pads (TopMetal2 only) as routing above TopMetal1 ('tool:'
  row); the flow's wire length per layer (0 um of signal wire on TopMetal2) stands in.
- Two partition survivors have no proof or catching test: twiddle_multiply.sv:99 and
  fft_butterfly.sv:104 (the proofs in `make formal-open` were undecided within 15 and 7 minutes).
- The map stays locked after a stop when a start met a map write (interface, start, stop and
  restart); only a chip reset recovers. This is a design weakness found by the new top run.
- No alwar_rx row in runs/signoff.csv (no full top run with --record). scripts/stage.py is not called
  by the level rules. Flat core_clk skew (1.075 ns against 0.7 ns) and flat top timing were measured on
  an older top and not repeated.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at slow, core_clk 7.5 ns, partition | WNS >= 0 at sign-off | +0.292 ns func, +13.9 ns shift | rx-eco-4 |
| Hold, partition | >= 0 at every corner | +0.031 ns (fast, both modes) | rx-eco-4 |
| Setup at slow, top | WNS >= 0 | -0.848 ns (68 endpoints) after the ECO round; -1.817 ns before | top-eco-1, top-flow-3 |
| Hold, top | >= 0 | met at every corner in both modes after the ECO round; -0.599 ns before | top-eco-1, top-flow-3 |
| Throughput | no dropped frame | 0 dropped frames | bench workload, a2c8d35 |
| Record time | about 2,050 cycles, goal 2,080 | 2,056 core cycles | bench workload, a2c8d35 |
| Lane window | slack >= 0, spread <= 0.5 ns, insertion <= 3.5 ns | partition window +0.262 ns at slow, lane clock 0.92 ns; at the top spread 0.341 ns and insertion 1.317 ns from the pad | rx-eco-4 and the top of 05:56 (reports) |
| core_clk insertion <= 6.0 ns, skew <= 0.7 ns | flat | 5.203 ns, skew 1.075 ns | top of 05:56 with rx-route-1 (reports) |
| core_clk in the partition | insertion 2.5 ns | 2.25 ns at the latest flop, skew 0.33 ns, port skew 0.18 ns | rx-eco-4 (reports, sign-off) |
| Result pin spread <= 0.6 ns | both edges | 0.545 ns slow, 0.477 ns fast | top of 05:56 (reports) |
| Partition utilization | 53% | 52.52% (report), 55.7% by sign-off's count with taps and fill | rx-eco-4 |
| Channels between partitions | <= 40 um | 39.84 um by construction (pad_ring.tcl), report not rerun | top-route-3 |
| Die ratio | 1.6:1 | 4,368 x 2,730 um = 1.600 | top-route-2 |
| Static IR drop | <= 3% (1.0% partition, 2.0% top) | 0.12% partition, 2.55% top | rx-eco-4, top-flow-3 |
| DRC, LVS | clean | partition 0 DRC, LVS clean; top not run on the third route | rx-eco-4 |
| Cells, partition | about 16,000 | 34,204 synthesized, 27,890 logic cells | rx-eco-4 |
| Cells, top without partitions | about 17,000 | 31,688 logic cells at QUEUE_DEPTH 2 | top-place-2 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top FAIL (items in signoff/pending) | rx-eco-4, top-flow-3 |

The die outline follows from the partition outline (1,760.16 x 680.4 um at 53% utilization), the
pad rows and the 1.6:1 ratio: 4,368 x 2,730 um, 11,924,640 um2 (doc/spec.rst, floorplan).

## Running

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the formal proof of the partition survivor (`make formal`), `signoff run --early` on the placed
partition and on the synthesized top, the partition's flow through placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, the floorplan
and scan check (scripts/check_floorplan.tcl) with its bad cases, and the four-state reset check
(tests/xcheck/run.sh --selftest). It ends with `CI PASS` or `CI FAIL`.

Other targets: `make rx_channel-place`, `make alwar_rx-place` (each stage has its own target, and each
database is kept under build/), `make signoff` (every level from RTL to GDS, the full sign-off runs and
the project's reports, hours, not run in CI), `make reports` and `make reports-selftest`.
`python3 model/rx_channel_model.py` and `python3 model/gather_model.py` run the
models' self-tests; `model/gen_partition_cases.py` and `model/gen_top_cases.py` rewrite tests/cases/.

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
