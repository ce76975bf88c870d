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

The picture is the top's fourth route after its two closing ECO rounds (run `top-full-4`, see
runs/): the pad ring with its bond pads, the four partitions (south in R0, north mirrored) and the
middle band with the banks, the map and the error-term memories.

## Status

The design is not signed off. The partition's full `signoff run` ends in SIGNOFF PASS (rx-eco-4), and
a clean clone rebuilds its signed-off database byte for byte (`make rx_channel-abstract`, 48 minutes at
4 threads). The top's full `signoff run --record` on its fourth route after two closing ECO rounds
(top-full-4) ends in SIGNOFF OPEN: 26 checks pass, drc and lvs among them, and the four that miss are
rows in signoff/pending: setup -0.625 ns at slow on 42 endpoints, one memory read data pin at 65.7 fF
against 64, VDD drop 2.358% against the top's 2% share, and the routing check's count of the bond
pads as TopMetal2 routing ('tool:' row). Figures name their run (runs/README.rst). Partition figures
come from RTL a2c8d35 with the flow of commit 9704abe. Top figures come from RTL a2c8d35 with the flow
of this README's commit (flow/alwar_rx as of the commit that adds runs/alwar_rx/route4.rst), built in
a separate checkout with the same files, and were not rebuilt from a clean clone.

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
  Mutants in CI at both levels. The top's run start_write catches map_walk.sv:69, and the
  partition's lane_reset run catches reset_sync.sv:23 (two mutants) and rx_channel.sv:119 by the
  time of the first lane_ready after a release.
- The three partition survivors (twiddle_multiply.sv:99, fft_butterfly.sv:104 and :117) are proved
  equivalent by k-induction in SymbiYosys (`make formal`, in CI, about 21 s), each with bad copies
  that must fail. One of them (m2_bad) fails only on a fixed run, since a search over every input does
  not reach its first difference, about 400 steps after reset, in CI time.
- Partition (rx-eco-4): SIGNOFF PASS in full with --record, 0 DRC, LVS clean, IR drop 0.12%, 54.8 mW.
- Top (top-full-4): lock, design, size, placement, antenna, structure, parasitics, corners, equiv,
  constrained, clocks, bench, grid, exceptions, sdc, crossings, coverage, gatesim, power, macros, rtl,
  lvs, mutants, drc, levels and goals pass. Drc passes with the project's own Metal1 to Metal5 fill
  (flow/alwar_rx/metal_fill.py) and the rails cut short of the memories. Every hold, recovery, slew
  and clock slew item is met in both modes.
- The project's own reports (scripts/reports, `make reports`), each rejecting its bad inputs. On the
  top they pass scan shift through all eight chains, result pin spread, lane spread and insertion,
  channels and die ratio (runs/reports/top4_summary.txt).
- CI (`make ci`): CI PASS in 731 s on a clean clone of ab9af49 with an empty HOME.

Open:

- Top setup (top-full-4): -0.625 ns at slow on 42 endpoints (TNS -9.97 ns): the interval's frame
  index to its channel mask, the rotation's 34-bit sums (a carry chain of about 50 gate levels) and
  the bank 3 write data. Two ECO rounds took it from -1.807 ns (runs/alwar_rx/route4.rst, eco.rst).
- One capacitance pin: bank 2's A_DOUT[61] at 65.7 fF against 64.
- Top IR drop 2.358% on VDD against the top's 2% share; with the partition's 0.118% the total is
  2.48%, within the specification's 3%. TopMetal2 runs east to west and meets the ring only at its
  sides, so the east half is fed along 1.3 mm of the 10 um ring. A wide TopMetal2 feed over the
  north and south strips needs a new floorplan run and was not tried.
- The routing check counts the kit's bond pads (TopMetal2 only) as routing above TopMetal1 ('tool:'
  row, tried again with signoff 1.6d); the flow's wire length per layer (0 um of signal wire on
  TopMetal2) stands in.
- Project reports on the top that miss (rows without a colon in signoff/pending): flat setup
  -0.927 ns, flat hold -0.0005 ns functional and -3.798 ns in shift mode on the lane inputs (the
  capture flops take core_clk through the partition's scan clock mux after the top's trunk), lane
  window setup -0.089 ns (lane 0) and -0.002 ns (lane 2) at slow, core_clk insertion 6.013 ns
  against 6.0 and skew 1.648 ns against 0.7.
- The map stays locked after a stop when a start met a map write (interface, start, stop and
  restart); only a chip reset recovers. This is a design weakness found by a top run.
- scripts/stage.py is not called by the level rules, so the flow's stages are redone by date, not by
  content. The top's figures were not reproduced by a rebuild from a clean clone.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at slow, core_clk 7.5 ns, partition | WNS >= 0 at sign-off | +0.292 ns func, +13.9 ns shift | rx-eco-4 |
| Hold, partition | >= 0 at every corner | +0.031 ns (fast, both modes) | rx-eco-4 |
| Setup at slow, top | WNS >= 0 | -0.625 ns (42 endpoints, TNS -9.97 ns) after two ECO rounds; -1.807 ns before | top-full-4, top-close-1 |
| Hold, top | >= 0 | +0.048 ns, met at every corner in both modes; -0.612 ns before the rounds | top-full-4, top-close-1 |
| Throughput | no dropped frame | 0 dropped frames | bench workload, a2c8d35 |
| Record time | about 2,050 cycles, goal 2,080 | 2,056 core cycles | bench workload, a2c8d35 |
| Lane window | slack >= 0, spread <= 0.5 ns, insertion <= 3.5 ns | partition window +0.262 ns at slow; from the pads, setup slack -0.089 ns (lane 0) at slow, spread at most 0.389 ns, insertion at most 1.408 ns | rx-eco-4, top-full-4 database (reports) |
| core_clk insertion <= 6.0 ns, skew <= 0.7 ns | flat | 6.013 ns, skew 1.648 ns at slow (2.618 ns and 0.626 ns at fast) | top-full-4 database (reports) |
| core_clk in the partition | insertion 2.5 ns | 2.25 ns at the latest flop, skew 0.33 ns, port skew 0.18 ns | rx-eco-4 (reports, sign-off) |
| Result pin spread <= 0.6 ns | both edges | 0.540 ns slow, 0.470 ns fast | top-full-4 database (reports) |
| Partition utilization | 53% | 52.52% (report), 55.7% by sign-off's count with taps and fill | rx-eco-4 |
| Channels between partitions | <= 40 um | 39.84 um between partitions, 40.0 um to the band | top-full-4 database (reports) |
| Die ratio | 1.6:1 | 4,368 x 2,730 um = 1.600 | top-full-4 database (reports) |
| Static IR drop | <= 3% (1.0% partition, 2.0% top) | VDD 0.118% partition, 2.358% top, 2.477% in all; VSS 1.904% in all | rx-eco-4, top-full-4 |
| DRC, LVS | clean | clean at both levels (main rules at the top) | rx-eco-4, top-full-4 |
| Cells, partition | about 16,000 | 34,204 synthesized, 27,890 logic cells | rx-eco-4 |
| Cells, top without partitions | about 17,000 | 31,688 logic cells at QUEUE_DEPTH 2 | top-place-2 |
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF OPEN (four checks in signoff/pending) | rx-eco-4, top-full-4 |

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
