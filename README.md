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

**Two runs of the current flow were under way and are stopped unfinished** (figures as of their stop):

- rel-6 (runs/alwar_rx/release6.rst): `make signoff NUM_CORES=11` on d5bc914 in rel-5's build
  folder, the partition kept, the top from synthesis. The route stage took 2 h 33 min (12 detailed
  route iterations, one slow tile; two antenna rounds) and is clean; sign-off's routing check has no
  rule violation left (the trunk's four of rel-5 are gone), only the 'tool:' row. Before any closing
  round the top's setup is -2.357 ns on 245 endpoints (rel-5 at the same point: -3.794 ns on 479),
  bank write data leading; the gather's angle register has +2.787 ns. **After the first closing
  round: -0.332 ns on 45 endpoints, TNS -5.65 ns** (rel-5 after its first: -2.646 ns on 79), hold and
  clocks met, 37 of the 45 bank write data pins, two partition input diodes over the slew limit. The
  run was stopped in the second round; rounds 2 and 3, the full sign-off runs, the reports and the
  views have no result.
- rel-7: `make signoff NUM_CORES=11 RX_NUM_CORES=12` in a clean clone of 2516594 (the same design and
  flow as rel-6), from 21:05. The partition took 65 min and came out the same as the signed-off one
  (routed and final databases and the Liberty and LEF views identical to rel-3's; the GDS differs in
  its time stamps only). The top repeated rel-6's synthesis, placement and tree exactly but not its
  global route: the antenna repair after it found 121 violations against 120, so from there on rel-7 is
  a layout of its own. It was in detailed routing at the stop; its finished stages are kept.

**The latest full run is rel-5, on commit 44f95ee** (runs/alwar_rx/release5.rst). `make signoff
NUM_CORES=11` built the top's route stage, final stage and both closing rounds and ran the full
sign-off runs of both levels (15:31 to 18:26); the project's reports and the hand-off views that
follow were under way when the run was stopped at 18:47. It is not a clean-clone
run: scripts/stage.py kept the partition's stages (rel-3, 12 threads) and the top's stages up to the
tree (rel-4, 12 threads) in the same build folder, since their inputs were unchanged, and an earlier
start on 4458191 (13:18) had routed the top and stopped in the first closing round (DRT-0206 on the
clock trunk's root net, fixed by 44f95ee). **Release 1.0 (commit b9a949b, run rel-1) stays the last
run from a clean clone.** The design is not signed off: the partition is, the top is not. Figures
below are rel-5's unless a line names another run.

- Partition `rx_channel`: **SIGNOFF PASS** (29 checks; setup +0.292 ns, hold +0.031 ns, the same
  figures as rel-1).
- Top `alwar_rx`: **SIGNOFF FAIL, not signed off.** 27 checks pass, drc (3 of 3),
  lvs (28 of 28), ir, power, grid, clocks, antenna, equiv, gatesim, bench, coverage and mutants among
  them; electrical's own items all pass (slew and capacitance met at every corner), and hold is met
  at every corner in both modes (+0.050 ns). Open:
  - setup -0.268 ns at slow on 27 endpoints (TNS -2.57 ns): the gather's phase register to its angle
    register (-0.268 ns) and bank 1's read data to its write data pins (-0.238 ns and after);
  - the routing check counts the kit's bond pads (TopMetal2 only) as routing above TopMetal1 ('tool:'
    row, tried again in rel-5, unchanged); sign-off's wire length per layer (0 um of signal wire on
    TopMetal2) stands in;
  - two pending rows that rel-5 no longer needs (electrical and shift hold pass): sign-off fails
    each with "nothing fails under the pending row: remove the row", since the run read the rows of
    44f95ee; the rows are gone from signoff/pending since;
  - record: the setup figure moved from the recorded -1.218 ns; runs/signoff.csv was renewed after
    the run with `signoff run signoff/alwar_rx.toml --only slack --record` on the same layout.
- Project reports on rel-5: the partition's passed in the run; the top's were run afterwards on the
  same layout and sign-off data (`make reports-alwar_rx` in rel-5's build folder,
  runs/reports/rel5_top_summary.txt). All pass but two: flat setup -0.268 ns (as at sign-off) and
  the skew budget's part for the top's own registers, 0.314 ns late against 0.25 ns; the whole
  core_clk skew is 0.698 ns at slow against 0.7 ns (1.913 ns in rel-1) and insertion 4.755 ns.
- Hand-off views: not built from rel-5 (same reason); Release 1.0 built and read back 20 of 20.

From the route stage to the end, in rel-5 (records in runs/alwar_rx/release5.rst):

| Point | Setup at slow | Other misses |
|---|---|---|
| Flow database after the route stage (flow extraction) | -3.168 ns, TNS -176.2 ns | shift hold -0.425 ns |
| First closing sign-off run (top_close1) | -3.794 ns, 479 endpoints, TNS -325.7 ns | recovery -0.706 ns; shift hold -0.400 ns; 19 slew and 12 capacitance pins; 2 clock pins over 150 ps; 4 same-net spacing violations on the clock trunk |
| After the first round (top_close2, timing only) | -2.646 ns, 79 endpoints, TNS -46.9 ns | 10 slew pins (partition input diodes), 3 capacitance pins |
| After the second round (full sign-off) | -0.268 ns, 27 endpoints, TNS -2.57 ns | none but the routing 'tool:' row: electrical, shift hold, recovery, clock slew and the trunk's spacing met |

The second round took 67 of the route stage's hold delay cells on failing paths down to buffers where
hold allowed and put in 33 repeater chains on long nets of failing paths; on the route stage's
database the worst bank path carried three such delay cells (2.07 ns).

After rel-5, main carries these changes, which no full run has finished with yet:

- 6c2bd96 gives the clock trunk the closing round's rule (double width on Metal3 to Metal5 only) from
  the tree stage on, judged on rel-5's routed database in a scratch trial (trunk-ndr-1,
  runs/alwar_rx/trunk_rule1.rst: the routing check's four spacing violations gone, partition clock
  pins 0.02 ns later).
- d5bc914 forms the gather's entry angle over two cycles (runs/alwar_rx/angle_pipeline.rst: rel-5's
  worst path was this one-cycle product; bench 15 of 15, 2,056 cycles a record, no dropped frame),
  adds a third closing round to the top's flow (runs/alwar_rx/round3.rst: on rel-5's layout it took
  the failing endpoints from 27 to 19 and bank 1's write data from -0.238 to -0.190 ns, but made the
  angle path 0.08 ns worse), and runs the two full sign-off runs side by side.

CI: `bash .ci/run` on a clean clone of 05217cd with an empty HOME: CI PASS in 1,825 s
(SIGNOFF_CORES=4, beside rel-6 and rel-7), on the machine of rel-5; on d5bc914 1,539 s.

Open work:

- Top setup, the last 27 endpoints of rel-5 (-0.268 ns): the angle path is changed in the RTL and the
  bank paths get a third closing round (d5bc914); rel-6 and rel-7 carry both and were stopped before
  their closing rounds.
- Bank write data: the bank update logic still lies up to about 1 mm from its memory's pins after
  placement (bank 3's `A_DIN[2]` net at 230 fF on the routed flow database of the scratch trial
  place-7c, whose placement rel-5 repeats); four fences along the pin
  row have cost more at placement than they gained (runs/alwar_rx/bank_fence6.rst), and the
  specification's reach of about 100 um per bank path is not met.
- A full run from a clean clone of the current flow: rel-7 is one, stopped in the top's detailed
  route. From the stage times of rel-3, rel-5 and rel-6 the whole run takes about six and a half hours
  at 11 threads (partition 65 min, top route one to two and a half hours, three closing rounds about
  two hours, sign-off runs about one hour, reports and views about half an hour), so it is run in
  parts: scripts/stage.py keeps each finished stage by the content of its inputs.
- The hand-off views on rel-5's layout were not built (the stop of the run came first).
- core_clk skew budget, the top's own part (signoff/pending): 0.314 ns late against 0.25 ns at slow
  in rel-5; the whole skew (0.698 ns) and insertion (4.755 ns) are met.
- The `routing:top_layer` 'tool:' row: tried again in rel-5's full sign-off: unchanged, the 103 bond pads.

## Targets and results

Figures are from the Release 1.0 run (rel-1, commit b9a949b), unless a row names another run (rel-5:
commit 44f95ee, runs/alwar_rx/release5.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS at both levels | partition SIGNOFF PASS; top SIGNOFF FAIL on setup (and stale pending rows), routing 'tool:' row | rel-5 |
| Setup at slow, partition | WNS >= 0 at sign-off | +0.292 ns func, +13.9 ns shift | rel-1 |
| Hold, partition | >= 0 at every corner | +0.031 ns (fast, both modes) | rel-1 |
| Setup at slow, top | WNS >= 0 | -0.268 ns (27 endpoints, TNS -2.57 ns) | rel-5 |
| Hold, top | >= 0 | +0.050 ns, met at every corner in both modes | rel-5 |
| Throughput | no dropped frame | 0 dropped frames | rel-1 (bench workload) |
| Record time | about 2,050 cycles, goal 2,080 | 2,056 core cycles | rel-1 (bench workload) |
| Lane window | slack >= 0 at both corners, spread <= 0.5 ns, insertion <= 3.5 ns | setup +0.870 to +0.921 ns and hold +0.812 to +0.824 ns at slow, +1.104 to +1.128 and +1.174 to +1.175 ns at fast; spread at most 0.393 ns; insertion at most 2.316 ns | rel-5 (runs/reports/rel5_top_summary.txt) |
| core_clk insertion <= 6.0 ns, skew <= 0.7 ns | flat, flops only | insertion 4.755 ns, skew 0.698 ns at slow (2.147 and 0.346 ns at fast); by part 0.325 ns inside a partition (0.35), 0.057 ns branch mismatch (0.10), the top's registers 0.314 ns late (0.25, missed) | rel-5 (runs/reports/rel5_top_summary.txt) |
| Result pin spread <= 0.6 ns | both edges | 0.543 ns slow, 0.473 ns fast | rel-5 |
| Static IR drop | <= 3% per rail (0.5% partition, 2.5% top) | partition 0.118% VDD, 0.122% VSS; top VDD 1.391%, VSS 1.455%; totals 1.510% and 1.577% | rel-5 (project report) |
| DRC, LVS | clean | partition clean; top DRC (3 of 3) and LVS (28 of 28) clean | rel-5 |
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
the project's reports, hours, not run in CI), `make reports` and `make reports-selftest`. A layout
repeats exactly only at the thread count it was made with: the signed-off partition was made at 12
threads and the top's runs since rel-4 at 11, so `make signoff NUM_CORES=11 RX_NUM_CORES=12` rebuilds
them (about six and a half hours on this machine, from the stage times of rel-3 and rel-5).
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
