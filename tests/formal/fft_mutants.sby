# Equivalence of fft256 with the partition's surviving mutants, each applied by mutate.py to one
# instance. The reductions and their reasons are stated at the top of fft_miter.sv. Each mutant is
# proved by k-induction over the helper assertions of its own define in fft_miter.sv, which close
# within three steps. Cases ending in _bad change behaviour and must fail. m2_bad only differs once
# the first frame start has reached stage 3, about 400 steps after reset, which no search over every
# input sequence reaches in CI time. It runs BMC on the straight run of STRAIGHT_RUN instead.

[tasks]
m1 index_reset
m1_bad index_reset
m1_data_bad index_reset
m2 early_first
m2_bad early_first
m3 primed_phase
m3_bad primed_phase

[options]
mode prove
m2_bad: mode bmc
multiclock on
depth 16
m2_bad: depth 480

[engines]
~m2_bad: smtbmc yices
m2_bad: abc bmc3

[script]
~m2_bad: read_verilog -formal -sv clock_reset.sv
m2_bad: read_verilog -D STRAIGHT_RUN -formal -sv clock_reset.sv
index_reset: read_slang -D TRACK_DATA -D SAME_CONTROL -D FRAME_ORDER -D INDEX_RESET --top fft_miter cells.sv clock_gate.sv fft256.sv fft_butterfly.sv flop_delay.sv memory_delay.sv sram_64x64.sv twiddle_multiply.sv twiddle_rom.sv fft_taint.sv fft_miter.sv mutant.sv
m2: read_slang -D SAME_CONTROL -D FRAME_ORDER -D EARLY_FIRST --top fft_miter cells.sv clock_gate.sv fft256.sv fft_butterfly.sv flop_delay.sv memory_delay.sv sram_64x64.sv twiddle_multiply.sv twiddle_rom.sv fft_taint.sv fft_miter.sv mutant.sv
m2_bad: read_slang -D STRAIGHT_RUN -D SAME_CONTROL -D FRAME_ORDER -D EARLY_FIRST --top fft_miter cells.sv clock_gate.sv fft256.sv fft_butterfly.sv flop_delay.sv memory_delay.sv sram_64x64.sv twiddle_multiply.sv twiddle_rom.sv fft_taint.sv fft_miter.sv mutant.sv
primed_phase: read_slang -D SAME_CONTROL -D PRIMED_PHASE --top fft_miter cells.sv clock_gate.sv fft256.sv fft_butterfly.sv flop_delay.sv memory_delay.sv sram_64x64.sv twiddle_multiply.sv twiddle_rom.sv fft_taint.sv fft_miter.sv mutant.sv
prep -top fft_miter

[files]
cells.sv
fft_taint.sv
fft_miter.sv
clock_reset.sv
../../rtl/clock_gate.sv
../../rtl/fft256.sv
../../rtl/fft_butterfly.sv
../../rtl/flop_delay.sv
../../rtl/memory_delay.sv
../../rtl/sram_64x64.sv
../../rtl/twiddle_multiply.sv
../../rtl/twiddle_rom.sv
m1: mutant.sv ../../build/formal/src/m1.sv
m1_bad: mutant.sv ../../build/formal/src/m1_bad.sv
m1_data_bad: mutant.sv ../../build/formal/src/m1_data_bad.sv
m2: mutant.sv ../../build/formal/src/m2.sv
m2_bad: mutant.sv ../../build/formal/src/m2_bad.sv
m3: mutant.sv ../../build/formal/src/m3.sv
m3_bad: mutant.sv ../../build/formal/src/m3_bad.sv
