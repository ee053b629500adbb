"""Worst-case search of the modulo bound, the decoding cost of the branch-metric clip, and the monitor rates.

    python3 -m model.study --out build/model/study.txt --workers 4
    python3 -m model.study sparse --out build/model/sparse.txt --workers 4
    python3 -m model.study spacing --out build/model/spacing.txt --workers 4
"""

import argparse
import functools
import math
import multiprocessing
import time

import numpy as np

from .decoder import PAGE, PRED_TABLE, SUBSET_TABLE, Decoder
from .search import random_inputs, worst_case
from .transmitter import AMPLITUDE, Transmitter, awgn, pack, unpack
from .trellis import STATES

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


# Phase flag

PHASE_STEPS = 1 << 18
PHASE_WINDOWS = (1024, 2048, 4096)
PHASE_SNRS = (None, 16.0, 14.0, 12.0, 10.0, 9.0, 6.0)
PHASE_INPUTS = (
    ("aligned", 0.0, 0),
    ("rotated by pi/16", math.pi / 16, 0),
    ("rotated by pi/8", math.pi / 8, 0),
    ("misaligned by 1", 0.0, 1),
    ("misaligned by 2", 0.0, 2),
    ("misaligned by 3", 0.0, 3),
    ("rotated by pi/4", math.pi / 4, 0),
)
PHASE_AMPLITUDES = (11.5, 11.75, 11.95, 12.05, 12.25, 12.5)


def power_held_amplitude(esn0):
    """Signal amplitude when a gain control holds signal plus noise at the power of amplitude 12."""
    return AMPLITUDE / math.sqrt(1 + 10 ** (-esn0 / 10))


PHASE_POWER_HELD = (12.0, 16.0)


@functools.lru_cache(maxsize=2)
def phase_points(seed, steps):
    words = [int(w) for w in np.random.default_rng(seed).integers(0, 2048, steps + 1)]
    return Transmitter().send(words)[0].reshape(-1)


def phase_input(seed, point):
    _, number, esn0, phase, misalign, amplitude = point
    stream = phase_points(seed, PHASE_STEPS)[misalign:misalign + 4 * PHASE_STEPS]
    return pack(*awgn(stream, esn0, np.random.default_rng([seed, number]), amplitude, phase))


def step_terms(streams, chunk=16384):
    """Growth g of the smallest kept metric and subtracted minimum m of every step.

    The streams run side by side in true arithmetic from zero metrics, as the
    decoder does after reset. The minimum does not depend on how ties are
    broken, so g equals the modulo decoder's growth.
    """
    decoder = Decoder()
    count, steps = len(streams), len(streams[0])
    bm = np.zeros((count, steps, 16), dtype=np.int16)
    smallest = np.zeros((count, steps), dtype=np.int64)
    for k, data in enumerate(streams):
        for start in range(0, steps, chunk):
            rows, _, subset_metric = decoder.metrics(data[start:start + chunk])
            bm[k, start:start + chunk] = rows
            smallest[k, start:start + chunk] = subset_metric.min(axis=1) >> decoder.shift

    growth = np.zeros((count, steps), dtype=np.int64)
    metric = np.zeros((count, STATES), dtype=np.int64)
    for t in range(steps):
        metric = (metric[:, PRED_TABLE] + bm[:, t][:, SUBSET_TABLE]).min(axis=2)
        growth[:, t] = metric.min(axis=1)
        metric -= growth[:, t, None]
    return growth, smallest


def phase_run(task):
    seed, points = task
    growth, smallest = step_terms([phase_input(seed, point) for point in points])
    rows = []
    for k, point in enumerate(points):
        sums = {}
        for window in PHASE_WINDOWS:
            g = growth[k].reshape(-1, window).sum(axis=1)
            m = smallest[k].reshape(-1, window).sum(axis=1)
            sums[window] = (g + m, g, m)
        rows.append((point, sums))
    return rows


def phase_agreement(task):
    """The side-by-side growth sums against the decoder's own window results."""
    seed, points, steps = task
    mismatches = 0
    for point in points:
        data = phase_input(seed, point)[:steps]
        result = Decoder(window_code=6).run([1] * steps, data)
        growth, _ = step_terms([data])
        g = growth[0].reshape(-1, 1024).sum(axis=1)
        mismatches += [total for _, total in result.windows] != g.tolist()
    return len(points), steps, mismatches


def phase_points_list():
    points = []
    for esn0 in PHASE_SNRS:
        for label, phase, misalign in PHASE_INPUTS:
            points.append((label, len(points), esn0, phase, misalign, AMPLITUDE))
    for amplitude in PHASE_AMPLITUDES:
        for label, phase, misalign in (PHASE_INPUTS[0], PHASE_INPUTS[2]):
            points.append((label, len(points), 12.0, phase, misalign, amplitude))
    for esn0 in PHASE_POWER_HELD:
        for label, phase, misalign in (PHASE_INPUTS[0], PHASE_INPUTS[2]):
            points.append((label, len(points), esn0, phase, misalign, power_held_amplitude(esn0)))
    return points


def phase_tasks(seed):
    points = phase_points_list()
    groups = [points[k:k + 7] for k in range(0, 7 * len(PHASE_SNRS), 7)]
    rest = points[7 * len(PHASE_SNRS):]
    groups += [rest[k:k + 4] for k in range(0, len(rest), 4)]
    return [(seed, group) for group in groups]


def snr_name(esn0):
    return "noise-free" if esn0 is None else f"{esn0:g} dB"


def phase_report(rows, agreement):
    table = {(point[0], point[2], point[5]): sums for point, sums in rows}
    lines = ["", f"Phase sum P per window (growth g plus subtracted minimum m >> 6), "
             f"{PHASE_STEPS:,} steps per input", ""]
    checked, steps, mismatches = agreement
    lines.append(f"Side-by-side sums against the decoder, {checked} inputs of {steps:,} steps: "
                 f"{'equal' if not mismatches else f'{mismatches} DIFFER'}")

    def largest(label, snrs, window=1024, amplitude=AMPLITUDE):
        return max(int(table[(label, esn0, amplitude)][window][0].max()) for esn0 in snrs)

    def smallest(label, snrs, window=1024, amplitude=AMPLITUDE):
        return min(int(table[(label, esn0, amplitude)][window][0].min()) for esn0 in snrs)

    aligned_top = largest("aligned", (12.0, 14.0, 16.0))
    rotated_bottom = smallest("rotated by pi/8", (12.0,))
    threshold = (aligned_top + rotated_bottom) // 2

    def flagged(sums):
        return int((sums[1024][0] > threshold).sum())

    header = (f"{'input':18s} {'P/step':>7s} {'1,024 steps':>17s} {'flagged':>7s} "
              f"{'4,096 steps':>17s} {'g/step':>6s} {'m/step':>7s}")

    def row(label, sums):
        p, g, m = sums[1024]
        wide = sums[4096][0]
        return (f"{label:18s} {p.sum() / PHASE_STEPS:7.2f} {p.min():8d} {p.max():8d} "
                f"{flagged(sums):3d}/{len(p):3d} {wide.min():8d} {wide.max():8d} "
                f"{g.sum() / PHASE_STEPS:6.3f} {m.sum() / PHASE_STEPS:7.2f}")

    for esn0 in PHASE_SNRS:
        lines += ["", f"Amplitude 12, {snr_name(esn0)} (smallest and largest window, and "
                  f"windows over the default threshold)", header]
        for label, _, _ in PHASE_INPUTS:
            lines.append(row(label, table[(label, esn0, AMPLITUDE)]))

    lines += ["", "12 dB by amplitude", f"{'amplitude':>9s} " + header]
    for amplitude in sorted(PHASE_AMPLITUDES + (AMPLITUDE,)):
        for label in ("aligned", "rotated by pi/8"):
            lines.append(f"{amplitude:9.2f} " + row(label, table[(label, 12.0, amplitude)]))

    lines += ["", "Gain control holding signal plus noise at the power of amplitude 12",
              f"{'Es/N0':>6s} {'amplitude':>9s} " + header]
    for esn0 in PHASE_POWER_HELD:
        amplitude = power_held_amplitude(esn0)
        for label in ("aligned", "rotated by pi/8"):
            lines.append(f"{esn0:6g} {amplitude:9.2f} " + row(label, table[(label, esn0, amplitude)]))

    lines += ["", "Subtracted minimum alone (m summed over 1,024 steps)",
              f"{'Es/N0':>10s} {'input':18s} {'m/step':>7s} {'m smallest':>10s} {'m largest':>9s} "
              f"{'P smallest':>10s} {'P largest':>9s}"]
    for esn0 in PHASE_SNRS:
        for label in ("aligned", "rotated by pi/8"):
            p, _, m = table[(label, esn0, AMPLITUDE)][1024]
            lines.append(f"{snr_name(esn0):>10s} {label:18s} {m.sum() / PHASE_STEPS:7.2f} "
                         f"{m.min():10d} {m.max():9d} {p.min():10d} {p.max():9d}")

    lines += ["", "Separation from aligned input (largest aligned window against the smallest "
              "rotated one, and the midpoint)",
              f"{'Es/N0':>10s} {'window':>6s} {'code':>4s} {'aligned':>8s} "
              f"{'pi/16':>8s} {'gap':>6s} {'threshold':>9s} {'pi/8':>8s} {'gap':>6s} {'threshold':>9s}"]
    for esn0 in PHASE_SNRS:
        for window in PHASE_WINDOWS:
            top = largest("aligned", (esn0,), window)
            cells = []
            for label in ("rotated by pi/16", "rotated by pi/8"):
                bottom = smallest(label, (esn0,), window)
                middle = str((top + bottom) // 2) if bottom > top else "none"
                cells.append(f"{bottom:8d} {bottom - top:6d} {middle:>9s}")
            lines.append(f"{snr_name(esn0):>10s} {window:6d} {int(math.log2(window)) - 4:4d} "
                         f"{top:8d} " + " ".join(cells))

    lines += ["", f"Threshold at amplitude 12: the largest aligned window at 12 to 16 dB is "
              f"{aligned_top}, the smallest pi/8 window at 12 dB is {rotated_bottom}, so the "
              f"midpoint is {threshold} ({threshold / 1024:.2f} per step), with margins of "
              f"{threshold - aligned_top} below and {rotated_bottom - threshold} above. The "
              f"windows over it in the tables above are counted against this threshold."]
    return lines, not mismatches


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


# Depth with gaps in the input

SPARSE_SEED = 6120
SPARSE_ESN0 = 12.0
SPARSE_PERIODS = (1, 2, 4, 8, 16, 64)
SPARSE_SEEDS = 4
SPARSE_STEPS = 8192


def sparse_run(task):
    """Bit errors of one valid step every period cycles, in the hardware's arithmetic."""
    period, seed, steps = task
    words, data = noisy_input(seed, steps, SPARSE_ESN0)
    valid = ([1] + [0] * (period - 1)) * steps
    slots = [0] * len(valid)
    slots[::period] = data
    outputs = Decoder().run(valid, slots).outputs
    errors = sum(bin(a ^ b).count("1") for a, b in zip(outputs, words))
    word_errors = sum(a != b for a, b in zip(outputs, words))
    return period, seed, 11 * steps, errors, word_errors


def sparse_report(rows):
    lines = [f"Decoded bit errors with one valid step every P cycles, {SPARSE_ESN0:g} dB Es/N0, "
             f"modulo arithmetic, {SPARSE_SEEDS} seeds of {SPARSE_STEPS:,} steps from seed "
             f"{SPARSE_SEED}", "",
             f"{'P':>3s} {'depth (valid steps)':>19s} {'bits':>9s} {'errors':>7s} {'BER':>9s} "
             f"{'words':>6s} {'errors per seed':>24s}"]
    for period in SPARSE_PERIODS:
        own = [row for row in rows if row[0] == period]
        bits = sum(row[2] for row in own)
        errors = sum(row[3] for row in own)
        words = sum(row[4] for row in own)
        depth = f"{PAGE / period:g} to {(2 * PAGE - 1) / period:.3g}"
        per_seed = " ".join(f"{row[3]:5d}" for row in sorted(own, key=lambda row: row[1]))
        lines.append(f"{period:3d} {depth:>19s} {bits:9d} {errors:7d} {errors / bits:9.2e} "
                     f"{words:6d} {per_seed:>24s}")
    return lines


# Clean steps around an erased step

SPACING_SEED = 6310
SPACING_CLEAN = (1, 2, 3, 4, 6, 8, 12, 16, 64)
SPACING_SNRS = (None, 14.0)
SPACING_SEEDS = 4
SPACING_TRAINS = 64
SPACING_TRAIN = 8
SPACING_LEAD = 128
SPACING_GAP = 64
ROTATION_BITS = (1 << 3) | (1 << 7) | (1 << 10)


def spacing_layout(clean):
    """Erase marks: trains of erased steps with clean steps between them, after a clean start.

    At 64 clean steps every erased step stands alone.

    The decoder starts with every state at metric zero, so the first steps
    after reset are clean and decide the state before the first train.
    """
    train = ([True] + [False] * clean) * (SPACING_TRAIN - 1) + [True]
    layout = [False] * SPACING_LEAD
    for _ in range(SPACING_TRAINS):
        layout += train + [False] * SPACING_GAP
    return np.array(layout)


def spacing_run(task):
    """Erased steps with the symbols of other words and zero branch metrics, as ERASE_EN gives them.

    They keep the parallel-transition choices of their own symbols. A step
    counts as lost when w1 to w3 differ from the word sent.
    """
    clean, esn0, seed = task
    rng = np.random.default_rng(seed)
    erased = spacing_layout(clean)
    steps = len(erased)
    words = [int(w) for w in rng.integers(0, 2048, steps)]
    points, _ = Transmitter().send(words)
    points[erased] = rng.integers(0, 8, (int(erased.sum()), 4))
    data = pack(*awgn(points.reshape(-1), esn0, rng))

    decoder = Decoder()
    bm, choice, _ = decoder.metrics(data)
    bm[erased] = 0
    outputs = decoder.run([1] * steps, data, bm=bm, choice=choice).outputs

    coded_lost = 0
    clean_lost = 0
    clean_errors = 0
    for t in range(steps):
        difference = outputs[t] ^ words[t]
        if erased[t]:
            coded_lost += (difference & 0b111) != 0
        else:
            mask = 0x7FF & ~ROTATION_BITS if t > 0 and erased[t - 1] else 0x7FF
            clean_lost += (difference & 0b111) != 0
            clean_errors += bin(difference & mask).count("1")
    return clean, esn0, seed, int(erased.sum()), coded_lost, steps - int(erased.sum()), clean_lost, clean_errors


def spacing_report(rows):
    lines = [f"Trains of {SPACING_TRAIN} erased steps carrying the symbols of other words, with "
             f"the given number of clean steps between them; {SPACING_TRAINS} trains "
             f"{SPACING_GAP} clean steps apart after {SPACING_LEAD} clean steps, {SPACING_SEEDS} "
             f"seeds from {SPACING_SEED}", "",
             f"{'Es/N0':>10s} {'clean':>5s} {'erased':>6s} {'w1-w3 lost':>10s} "
             f"{'runs with a loss':>16s} {'lost per seed':>22s} {'clean steps':>11s} "
             f"{'w1-w3 wrong':>11s} {'bit errors':>10s}"]
    for esn0 in SPACING_SNRS:
        for clean in SPACING_CLEAN:
            own = sorted((row for row in rows if row[0] == clean and row[1] == esn0),
                         key=lambda row: row[2])
            erased = sum(row[3] for row in own)
            lost = sum(row[4] for row in own)
            runs = sum(row[4] > 0 for row in own)
            per_seed = " ".join(f"{row[4]:4d}" for row in own)
            lines.append(f"{snr_name(esn0):>10s} {clean:5d} {erased:6d} {lost:10d} "
                         f"{runs:>11d} of {len(own):d} {per_seed:>22s} "
                         f"{sum(row[5] for row in own):11d} {sum(row[6] for row in own):11d} "
                         f"{sum(row[7] for row in own):10d}")
    return lines


def side_study(arguments):
    start = time.time()
    if arguments.study == "sparse":
        tasks = [(period, SPARSE_SEED + seed, SPARSE_STEPS)
                 for period in SPARSE_PERIODS for seed in range(SPARSE_SEEDS)]
        work, report = sparse_run, sparse_report
    else:
        tasks = [(clean, esn0, SPACING_SEED + seed)
                 for esn0 in SPACING_SNRS for clean in SPACING_CLEAN for seed in range(SPACING_SEEDS)]
        work, report = spacing_run, spacing_report
    with multiprocessing.Pool(arguments.workers) as pool:
        rows = pool.map(work, tasks, chunksize=1)
    lines = report(rows)
    lines += ["", f"Run time {time.time() - start:.0f} s with {arguments.workers} workers."]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("study", nargs="?", default="bounds", choices=("bounds", "sparse", "spacing"),
                        help="bounds (the default) runs the search, clip and monitor studies")
    parser.add_argument("--out", default="build/model/study.txt")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--steps", type=int, default=50000)
    parser.add_argument("--error-steps", type=int, default=200000)
    arguments = parser.parse_args()
    if arguments.study != "bounds":
        side_study(arguments)
        return
    start = time.time()

    tasks = [(label, SEED + seed, steps, source)
             for label, seed, steps, source in search_tasks(arguments.steps)]
    error_tasks = [(esn0, SEED + 100 + k, arguments.error_steps)
                   for k, esn0 in enumerate((11.5, 12.0, 12.5, 13.0))]
    agreement_points = [point for point in phase_points_list()
                        if point[2] == 12.0 and point[5] == AMPLITUDE and point[4] == 0][:3]
    with multiprocessing.Pool(arguments.workers) as pool:
        phases = pool.map_async(phase_run, phase_tasks(SEED + 70), chunksize=1)
        agreement = pool.apply_async(phase_agreement, ((SEED + 70, agreement_points, 8192),))
        searches = pool.map_async(search_run, tasks, chunksize=1)
        errors = pool.map_async(error_run, error_tasks, chunksize=1)
        growths = pool.map_async(growth_run, [(label, SEED + seed, steps, source)
                                              for label, seed, steps, source in growth_tasks(8192)],
                                 chunksize=1)
        search_rows = [row for rows in searches.get() for row in rows]
        error_rows = [row for rows in errors.get() for row in rows]
        growth_rows = growths.get()
        phase_rows = [row for rows in phases.get() for row in rows]
        agreement_result = agreement.get()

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
    phase_lines, phase_settled = phase_report(phase_rows, agreement_result)
    lines += phase_lines
    lines += ["", f"Run time {time.time() - start:.0f} s with {arguments.workers} workers, "
              f"seed {SEED}."]
    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    if verdict != "within" or not phase_settled:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
