# Equivalence of fft256 with the partition's surviving mutants, each applied by mutate.py to one
# instance. The reductions and their reasons are stated at the top of fft_miter.sv. Cases ending in
# _bad change behaviour and must fail. m3 is proved by induction over the helper assertions of
# SAME_CONTROL. m1 and m2 are searched by PDR, which gave no verdict in 15 minutes on m1 and in
# 400 s on m2.

[tasks]
m1 track_data search
m1_bad track_data search
m1_data_bad track_data search
m2 control_only search
m2_bad control_only search
m3 same_control induction
m3_bad same_control induction

[options]
mode prove
multiclock on
induction: depth 16

[engines]
search: abc pdr
induction: smtbmc yices

[script]
read_verilog -formal -sv clock_reset.sv
track_data: read_slang -D TRACK_DATA --top fft_miter cells.sv clock_gate.sv fft256.sv fft_butterfly.sv flop_delay.sv memory_delay.sv sram_64x64.sv twiddle_multiply.sv twiddle_rom.sv fft_taint.sv fft_miter.sv mutant.sv
control_only: read_slang --top fft_miter cells.sv clock_gate.sv fft256.sv fft_butterfly.sv flop_delay.sv memory_delay.sv sram_64x64.sv twiddle_multiply.sv twiddle_rom.sv fft_taint.sv fft_miter.sv mutant.sv
same_control: read_slang -D SAME_CONTROL --top fft_miter cells.sv clock_gate.sv fft256.sv fft_butterfly.sv flop_delay.sv memory_delay.sv sram_64x64.sv twiddle_multiply.sv twiddle_rom.sv fft_taint.sv fft_miter.sv mutant.sv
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
