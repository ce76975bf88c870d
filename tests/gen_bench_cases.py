#!/usr/bin/env python3
"""Write the testbench cases that the model folders do not hold into tests/cases/bench/.

Partition: NAME.wave.hex holds 256 lane codes and NAME.bins.hex the frame for each start
offset o in output order (line 256 o + m), as in tests/cases/partition/. A waveform that
looks the same from every start (DC) gets one offset only.

Top: topN.bins.hex holds every bin of lane N of tests/cases/top/ by bin index (line
256 o + k), so the bench can check any map. map_end.hex is at the limit of the map rule
with its last run ending the frame. map_break.hex is the same limit map with the gap after
its first run cut to one position, against the rule. map_late.hex keeps the second half of the
arrival order, so every walk of the map starts with 128 dropped positions.

limitD_*.hex are maps at the limit of the map rule for QUEUE_DEPTH D = 2, 4 and 8, runs of up to
3 D kept positions, each followed by exactly as many dropped ones. start begins the frame with a
full run and ends it with the shorter one, end closes the frame with a full run, acrossS puts S
positions of the first run before the frame boundary (S = 1, 3 D / 2, 3 D - 3 and 3 D - 1), and
randomN has runs of random lengths, mostly full, in random order and at a random rotation.
"""

import os
import random
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import rx_channel_model as model  # noqa: E402

HEADER = "// Written by tests/gen_bench_cases.py\n"
OUTPUT = os.path.join(ROOT, "tests", "cases", "bench")


def dc_high():
    return np.full(model.FRAME, 8191, dtype=np.int64)


def square():
    # Full-scale square wave at bin 3: the sign pattern that drives one bin hardest, so
    # it stresses the unscaled last stages more than a tone does.
    n = np.arange(model.FRAME)
    return np.where(np.cos(2 * np.pi * 3 * n / model.FRAME + 0.2) >= 0, 8191, -8192).astype(np.int64)


WAVES = (("dc_high", dc_high, 1), ("square", square, model.FRAME))
TOP = os.path.join(ROOT, "tests", "cases", "top")
# the chip's scatter queue depth, which sets the map rule
QUEUE_DEPTH = 2


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def signed14(code):
    return code - (1 << 14) if code & (1 << 13) else code


def top_tables():
    offsets = np.arange(model.FRAME)
    order = np.array([model.bit_reverse(k) for k in range(model.FRAME)])
    for lane in range(4):
        wave = np.array([signed14(code) for code in read_hex(os.path.join(TOP, "lane%d.hex" % lane))])
        frames = wave[(offsets[:, None] + offsets[None, :]) % model.FRAME]
        overflow = model.Overflow()
        real, imag = model.fft256(frames, overflow)
        if overflow.count:
            raise SystemExit("top lane %d: %d overflows" % (lane, overflow.count))
        real, imag = real[:, order], imag[:, order]
        with open(os.path.join(OUTPUT, "top%d.bins.hex" % lane), "w") as handle:
            handle.write(HEADER)
            handle.writelines("%08x\n" % model.pack_bin(real[o, k], imag[o, k])
                              for o in range(model.FRAME) for k in range(model.FRAME))

    arrival = [model.bit_reverse(j) for j in range(model.FRAME)]
    write_map("map_end.hex", end_map(), arrival)
    write_map("map_break.hex", broken_map(), arrival)
    write_map("map_late.hex", list(range(128, 256)), arrival)
    print("top tables and maps written for QUEUE_DEPTH %d" % QUEUE_DEPTH)
    for depth in LIMIT_DEPTHS:
        for name, kept in limit_maps(depth):
            if not obeys_rule(kept, depth):
                raise SystemExit("%s breaks the map rule at depth %d" % (name, depth))
            write_map(name, kept, arrival, "// Map at the limit of the map rule for QUEUE_DEPTH %d\n" % depth)
        print("limit maps written for QUEUE_DEPTH %d" % depth)


def limit_runs():
    # 128 kept positions in runs of 3 x QUEUE_DEPTH, the remainder in one shorter run before the last
    run = 3 * QUEUE_DEPTH
    runs = [run] * (128 // run)
    if 128 % run:
        runs.insert(len(runs) - 1, 128 % run)
    return runs


def end_map():
    # The last run ends the frame, and the dropped positions that follow it open the next frame.
    runs = limit_runs()
    kept = []
    position = runs[-1]
    for run in runs[:-1]:
        kept.extend(range(position, position + run))
        position += 2 * run
    kept.extend(range(position, position + runs[-1]))
    if position + runs[-1] != 256:
        raise SystemExit("map_end: the runs do not fill the frame")
    return kept


def broken_map():
    # The failing case of the map rule: the gap after the first run is cut to one position, so the
    # second run starts while the queues still hold the first.
    runs = limit_runs()
    kept = list(range(0, runs[0])) + list(range(runs[0] + 1, runs[0] + 1 + runs[1]))
    position = 2 * (runs[0] + runs[1])
    for run in runs[2:]:
        kept.extend(range(position, position + run))
        position += 2 * run
    return kept


# depths with limit maps, and the number of random ones for each
LIMIT_DEPTHS = (2, 4, 8)
RANDOM_MAPS = 4


def runs_to_kept(runs, rotation):
    # each run followed by as many dropped positions, the first run starting at the rotation
    kept = []
    position = 0
    for run in runs:
        kept.extend((position + rotation + i) % model.FRAME for i in range(run))
        position += 2 * run
    if position != model.FRAME:
        raise SystemExit("runs %s do not fill the frame" % runs)
    return kept


def obeys_rule(kept, depth):
    kept = set(kept)
    if len(kept) != 128:
        return False
    # walk from the first kept position after a dropped one, so no run is cut at the boundary
    first = next(j for j in range(model.FRAME) if j in kept and (j - 1) % model.FRAME not in kept)
    flags = [((first + i) % model.FRAME) in kept for i in range(model.FRAME)]
    i = 0
    while i < model.FRAME:
        run = 0
        while i < model.FRAME and flags[i]:
            run += 1
            i += 1
        gap = 0
        while i < model.FRAME and not flags[i]:
            gap += 1
            i += 1
        if run > 3 * depth or gap < run:
            return False
    return True


def limit_maps(depth):
    full = 3 * depth
    runs = [full] * (128 // full)
    if 128 % full:
        runs.append(128 % full)
    ending = runs[:-2] + runs[-1:] + runs[-2:-1]
    maps = [("limit%d_start.hex" % depth, runs_to_kept(runs, 0)),
            ("limit%d_end.hex" % depth, runs_to_kept(ending, ending[-1]))]
    # With 3 D - 3 positions before the boundary the walk finds three pairs, which fill exactly
    # the 12 words the result port waits for, and then reads 3 D dropped positions.
    for before in sorted({1, full // 2, full - 3, full - 1}):
        maps.append(("limit%d_across%d.hex" % (depth, before), runs_to_kept(runs, model.FRAME - before)))
    generator = random.Random(1000 + depth)
    for number in range(1, RANDOM_MAPS + 1):
        lengths = []
        while sum(lengths) < 128:
            length = full if generator.random() < 0.6 else generator.randint(full // 2, full - 1)
            lengths.append(min(length, 128 - sum(lengths)))
        generator.shuffle(lengths)
        maps.append(("limit%d_random%d.hex" % (depth, number),
                     runs_to_kept(lengths, generator.randrange(model.FRAME))))
    return maps


def write_map(name, kept, arrival, note=""):
    if len(set(kept)) != 128 or max(kept) > 255:
        raise SystemExit("%s: %d kept positions" % (name, len(set(kept))))
    entries = [0] * model.FRAME
    for j in kept:
        position = arrival[j]
        entries[position] = (1 << 15) | (((j * 37) % 128) << 8) | ((position * 57) % model.FRAME)
    with open(os.path.join(OUTPUT, name), "w") as handle:
        handle.write(HEADER + note)
        handle.writelines("%04x\n" % entry for entry in entries)


def main():
    os.makedirs(OUTPUT, exist_ok=True)
    for name, make, count in WAVES:
        wave = make()
        offsets = np.arange(count)
        frames = wave[(offsets[:, None] + np.arange(model.FRAME)[None, :]) % model.FRAME]
        overflow = model.Overflow()
        real, imag = model.fft256(frames, overflow)
        if overflow.count:
            raise SystemExit("%s: %d overflows" % (name, overflow.count))
        reference = model.reference_bins(wave)
        error = max(np.abs(real[0] - reference.real).max(), np.abs(imag[0] - reference.imag).max())
        if error > model.TOLERANCE_LSB:
            raise SystemExit("%s: %.1f LSB from the floating-point FFT" % (name, error))
        if len({tuple(real[o]) + tuple(imag[o]) for o in range(count)}) != count:
            raise SystemExit("%s: two start offsets give the same frame" % name)

        with open(os.path.join(OUTPUT, name + ".wave.hex"), "w") as handle:
            handle.write(HEADER)
            handle.writelines("%04x\n" % model.sample_code(sample) for sample in wave)
        with open(os.path.join(OUTPUT, name + ".bins.hex"), "w") as handle:
            handle.write(HEADER)
            handle.writelines("%08x\n" % model.pack_bin(real[o, m], imag[o, m])
                              for o in range(count) for m in range(model.FRAME))
        peak = max(np.abs(real).max(), np.abs(imag).max())
        print("%s: %d offsets, peak |component| %d, %.1f LSB from floating point" % (name, count, peak, error))
    top_tables()


if __name__ == "__main__":
    main()
