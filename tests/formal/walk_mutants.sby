# Equivalence of the map walk's part with the top's surviving mutant of map_walk.sv:69, applied by
# mutate.py to u_walk. The assumptions and the helper argument are stated at the top of
# walk_miter.sv. The helpers make the proof a one-step induction. walk_bad only differs at step
# 1,422, after the map clear, 128 map writes, a start, one interval and most of a walk, so like
# m2_bad it runs BMC on the fixed run of STRAIGHT_RUN. Its trace is written by Yosys sim, since
# smtbmc takes far too long to replay that many steps.

[tasks]
walk proof
walk_bad straight

[options]
proof: mode prove
proof: depth 1
straight: mode bmc
straight: depth 1440
straight: vcd_sim on

[engines]
proof: smtbmc yices
straight: abc bmc3

[script]
proof: read_slang --top walk_miter map_memory.sv interval_control.sv map_table.sv map_walk.sv sram_256x16.sv walk_part.sv walk_miter.sv mutant.sv
straight: read_slang -D STRAIGHT_RUN --top walk_miter map_memory.sv interval_control.sv map_table.sv map_walk.sv sram_256x16.sv walk_part.sv walk_miter.sv mutant.sv
prep -top walk_miter

[files]
map_memory.sv
walk_part.sv
walk_miter.sv
../../rtl/interval_control.sv
../../rtl/map_table.sv
../../rtl/map_walk.sv
../../rtl/sram_256x16.sv
walk: mutant.sv ../../build/formal/src/walk.sv
walk_bad: mutant.sv ../../build/formal/src/walk_bad.sv
