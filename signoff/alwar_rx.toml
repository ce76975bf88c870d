include = ["signoff/alwar_rx.limits.toml", "signoff/alwar_rx.tests.toml"]
design = "designs/alwar_rx.json"
patience = 4

[vars]
top = "build/alwar_rx/results/ihp-sg13g2/alwar_rx/base"
views = "build/rx_channel/views"

# The chip GDS holds the seal ring and the fill besides the routed layout.
[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_chip.gds"

# Pad views beside the kit's cells, at the locked corners

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/alwar_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alwar_rx_shift.sdc"]

# Budgets that the specification leaves to test
# The tester drives and strobes the scan ports on core_clk in both modes, and while shifting the
# outputs with the scan ports' shift budget. The lane data changes only from 8.0 to 30.0 ns after a
# shift clock edge, since in the capture cycle the lane capture flops take core_clk through the
# trunk and the scan clock mux, up to 5.4 ns after the pin. scan_en changes only from 8.0 to 20.0 ns
# after the edge for the same reason. rst_n is held, and trigger and the SPI inputs keep their
# functional bound. The functional mode cuts the chain ports.
# While shifting, the lane clock pins carry core_clk's waveform (see the shift constraints).

[[timing.clock]]
name = "adc_clk*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [1.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [8.0, 30.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [8.0, 20.0]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "out_clk"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Output pads drive the 10 pF board load, which their Liberty tables cover (4 mA to 10 pF,
# 16 mA to 15 pF, 30 mA to 30 pF) but their stated limits (0.7 to 2.6 pF, 1.2 ns) do not.
[[timing.macro_pin]]
name = ["*.g_4ma.u_pad/pad", "*.g_16ma.u_pad/pad", "*.g_30ma.u_pad/pad"]
reason = "a pad's outside pin drives the board load of the specification, within its tables' range"

# Memories

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Channel partition, hardened once and placed four times

[[macro]]
name = "rx_channel"
lef = "$views/rx_channel.lef"
gds = "$views/rx_channel.gds"
lib = { slow = "$views/rx_channel_slow.lib", typical = "$views/rx_channel_typ.lib", fast = "$views/rx_channel_fast.lib" }
# The partition's own full sign-off run on the same GDS, where `make signoff` writes it, stands for
# its inside at the top's lvs.
report = "build/signoff_runs/rx_channel/report.json"

# Asynchronous inputs

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset from a pad, asserted asynchronously and released through reset_sync"

[[crossing]]
scheme = "other"
from = ["u_reset_sync.stage2_q"]
modes = ["func"]
reason = "synchronized chip reset into the lane clocks, synchronized again inside each partition (u_capture_reset_sync)"

[[crossing]]
scheme = "other"
from = ["adc_data*"]
to = ["u_chan*.adc_data"]
modes = ["shift"]
reason = "capture cycle of scan test: the lane capture flops run on core_clk through each partition's scan clock mux, while the partition's functional timing view hangs them on adc_clk, whose pins the shift constraints give core_clk's waveform; the path is timed against the tester's lane data window of 8.0 to 30.0 ns, and it is live since scan_en is free in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["trigger"]
modes = ["func", "shift"]
reason = "outside trigger pin, two-flop synchronizer at the west pads"

[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
modes = ["func", "shift"]
reason = "SPI master pins, sampled by core_clk through two-flop synchronizers of equal depth"

# Scan

[[allow]]
what = "latch"
names = ["scan_lockup0", "scan_lockup1", "scan_lockup2", "scan_lockup3", "scan_lockup4", "scan_lockup5", "scan_lockup6", "scan_lockup7"]
reason = "lockup latches where the top's chain segments enter the partitions"

[[inserted]]
hold = { scan_en = 0, "u_chan*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis, and after placement each chain gets a top segment and a lockup latch ahead of its partition, which then drives the partition's scan_in in place of the scan_in port; with scan_en low no partition reads its scan_in"

# Mutants

[[mutants.keep]]
module = "rise_delay"
reason = "its delays are its function: a stuck delayed input changes only when a rising bit arrives, which a zero-delay simulation cannot show; the lane capture report checks it"

# Decks
# The kit's extra rules are left out at the top, as a release does above 10,000 cells. Their
# tiles held 28 GB of the machine's 48 GB on the second route before they were stopped.
[decks]
extra_rules = false
