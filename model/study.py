"""Worst-case search of the modulo bound, and the decoding cost of the branch-metric clip.

    python3 -m model.study --out build/model/study.txt --workers 4
"""

import argparse
import math
import multiprocessing
import time

import numpy as np

from .decoder import Decoder
from .search import random_inputs, worst_case
from .transmitter import Transmitter, awgn, pack, unpack

SEED = 5208
DIFFERENCE_BOUND = 60
SPREAD_BOUND = 45
UNCLIPPED = 4095


def noisy_input(seed, steps, esn0, phase=0.0, misalign=0):
    rng = np.random.default_rng(seed)
    words = [int(w) for w in rng.integers(0, 2048, steps + 1)]
    points, _ = Transmitter().send(words)
    stream = points.reshape(-1)[misalign:misalign + 4 * steps]
    return words[:steps], pack(*awgn(stream, esn0, rng, phase=phase))


def synthetic_input(seed, steps, kind):
    rng = np.random.default_rng(seed)
    if kind == "saturated":
        i = np.where(rng.integers(0, 2, (steps, 4)) == 1, 15, -16)
        q = np.where(rng.integers(0, 2, (steps, 4)) == 1, 15, -16)
        return pack(i, q)
    if kind == "extreme":
        return pack(*random_inputs(rng, steps))
    chosen, _, _, _ = worst_case(np.zeros(64, dtype=np.int64), steps, rng,
                                 clip=int(kind.split()[-1]))
    return chosen


def search_run(task):
    label, seed, steps, source = task
    if isinstance(source, str):
        data = synthetic_input(seed, steps, source)
    else:
        data = noisy_input(seed, steps, *source)[1]
    rows = []
    for clip in (15, 31):
        result = Decoder(clip=clip, arithmetic="true").run([1] * len(data), data)
        worst = None
        if result.over_bound:
            i, q = unpack([data[result.worst_slot]])
            worst = (result.worst_slot, list(zip(i[0].tolist(), q[0].tolist())))
        rows.append((label, steps, clip, result.max_candidate_difference, result.max_spread,
                     result.over_bound, worst))
    return rows


def error_run(task):
    esn0, seed, steps = task
    words, data = noisy_input(seed, steps, esn0)
    rows = []
    for clip in (15, 31, UNCLIPPED):
        outputs = Decoder(clip=clip, arithmetic="true").run([1] * steps, data).outputs
        errors = sum(bin(a ^ b).count("1") for a, b in zip(outputs, words))
        word_errors = sum(a != b for a, b in zip(outputs, words))
        rows.append((esn0, clip, 11 * steps, errors, word_errors))
    return rows


def growth_run(task):
    label, seed, steps, source = task
    if isinstance(source, str):
        data = synthetic_input(seed, steps, source)
    else:
        data = noisy_input(seed, steps, *source)[1]
    windows = Decoder(window_code=6).run([1] * len(data), data).windows
    return label, sum(growth for _, growth in windows) / (len(windows) * 1024)


def growth_tasks(steps):
    tasks = []
    for esn0 in (None, 16.0, 12.0, 9.0, 6.0):
        name = "noise-free" if esn0 is None else f"{esn0:.0f} dB"
        tasks.append((f"aligned, {name}", 60, steps, (esn0,)))
        for shift in (1, 2, 3):
            tasks.append((f"misaligned by {shift}, {name}", 61, steps, (esn0, 0.0, shift)))
        tasks.append((f"rotated by pi/8, {name}", 62, steps, (esn0, math.pi / 8)))
    tasks.append(("saturated random", 63, steps, "saturated"))
    return tasks


def search_tasks(steps):
    tasks = []
    for esn0 in (6.0, 16.0):
        tasks.append((f"aligned, {esn0:.0f} dB", 1, 2 * steps, (esn0,)))
        for shift in (1, 2, 3):
            tasks.append((f"misaligned by {shift}, {esn0:.0f} dB", 10 + shift, steps, (esn0, 0.0, shift)))
        tasks.append((f"rotated by pi/8, {esn0:.0f} dB", 20, steps, (esn0, math.pi / 8)))
        tasks.append((f"misaligned by 1, rotated by pi/8, {esn0:.0f} dB", 21, steps,
                      (esn0, math.pi / 8, 1)))
    tasks.append(("saturated random", 30, steps, "saturated"))
    tasks.append(("random extreme", 31, steps, "extreme"))
    for seed in range(4):
        tasks.append((f"greedy search for clip 15, seed {seed}", 40 + seed, 3000, "greedy 15"))
        tasks.append((f"greedy search for clip 31, seed {seed}", 50 + seed, 3000, "greedy 31"))
    return tasks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/model/study.txt")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--steps", type=int, default=50000)
    parser.add_argument("--error-steps", type=int, default=200000)
    arguments = parser.parse_args()
    start = time.time()

    tasks = [(label, SEED + seed, steps, source)
             for label, seed, steps, source in search_tasks(arguments.steps)]
    error_tasks = [(esn0, SEED + 100 + k, arguments.error_steps)
                   for k, esn0 in enumerate((11.5, 12.0, 12.5, 13.0))]
    with multiprocessing.Pool(arguments.workers) as pool:
        searches = pool.map_async(search_run, tasks, chunksize=1)
        errors = pool.map_async(error_run, error_tasks, chunksize=1)
        growths = pool.map_async(growth_run, [(label, SEED + seed, steps, source)
                                              for label, seed, steps, source in growth_tasks(8192)],
                                 chunksize=1)
        search_rows = [row for rows in searches.get() for row in rows]
        error_rows = [row for rows in errors.get() for row in rows]
        growth_rows = growths.get()

    lines = ["Worst-case search (true arithmetic, shift 6)", ""]
    lines.append(f"{'input':46s} {'steps':>7s} {'clip':>4s} {'difference':>10s} {'spread':>6s} {'over 63':>7s}")
    for label, steps, clip, difference, spread, over, _ in search_rows:
        lines.append(f"{label:46s} {steps:7d} {clip:4d} {difference:10d} {spread:6d} {over:7d}")
    clipped = [row for row in search_rows if row[2] == 15]
    largest_difference = max(row[3] for row in clipped)
    largest_spread = max(row[4] for row in clipped)
    verdict = ("within" if largest_difference <= DIFFERENCE_BOUND and largest_spread <= SPREAD_BOUND
               else "OUTSIDE")
    lines += ["", f"Clip 15: largest candidate difference {largest_difference}, largest spread "
              f"{largest_spread}, {verdict} the bounds {DIFFERENCE_BOUND} and {SPREAD_BOUND}."]
    broken = [row for row in search_rows if row[2] == 31 and row[5]]
    if broken:
        lines.append("Clip 31 breaks the modulo bound (candidate difference of 64 or more):")
        for label, _, _, difference, _, over, (slot, symbols) in broken:
            lines.append(f"  {label}: {over} steps, largest {difference} at step {slot}, "
                         f"input (I, Q) {symbols}")
    else:
        lines.append("Clip 31 keeps every candidate difference below 64 in these runs.")

    lines += ["", "Decoded bit errors by clip level (shift 6, true arithmetic, same input per Es/N0)", ""]
    lines.append(f"{'Es/N0':>6s} {'clip':>6s} {'bits':>9s} {'errors':>7s} {'BER':>9s} {'words':>6s}")
    for esn0, clip, bits, bit_errors, word_errors in error_rows:
        name = "none" if clip == UNCLIPPED else str(clip)
        lines.append(f"{esn0:6.1f} {name:>6s} {bits:9d} {bit_errors:7d} {bit_errors / bits:9.2e} "
                     f"{word_errors:6d}")
    lines += ["", "Monitor growth per valid step (clip 15, 1,024-step windows, 8,192 steps)", ""]
    for label, growth in growth_rows:
        lines.append(f"{label:46s} {growth:6.3f}")
    lines += ["", f"Run time {time.time() - start:.0f} s with {arguments.workers} workers, "
              f"seed {SEED}."]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if verdict != "within":
        raise SystemExit(1)


if __name__ == "__main__":
    main()
