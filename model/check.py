"""Self-checks of the reference model and of the committed testbench cases."""

import argparse
import contextlib
import io
import sys
import tempfile
import time
import traceback
from pathlib import Path

import numpy as np

from . import cases
from .decoder import Decoder, SelectError, branch_metrics, symbol_metrics
from .search import worst_case
from .transmitter import Transmitter, awgn, pack
from .trellis import (GROUP, INPUTS, NEXT, PRED, STATES, SUBSET, bit, encoder_step,
                      group_predecessors, parity_residue, reachable)

CASE_FILES = ("input.hex", "expect.hex", "sent.hex", "windows.hex", "params.hex")
CASE_DIGITS = {"input.hex": 11, "expect.hex": 3, "sent.hex": 3, "windows.hex": 7, "params.hex": 8}
WINDOW_START = {"reset_b": 20}
MISALIGNED_CASES = ("monitor_misaligned", "monitor_misaligned_2", "monitor_misaligned_3")


class CheckError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckError(message)


# Trellis

def check_parity_equation():
    rng = np.random.default_rng(11)
    for _ in range(50):
        state = 0
        x = {0: [], 1: [], 2: [], 3: []}
        for _ in range(120):
            x1, x2, x3 = (int(b) for b in rng.integers(0, 2, 3))
            state, x0 = encoder_step(state, x1, x2, x3)
            for k, value in enumerate((x0, x1, x2, x3)):
                x[k].append(value)
        expect(not any(parity_residue(x[0], x[1], x[2], x[3])),
               "encoder output violates h3 x3 + h2 x2 + h1 x1 + h0 x0 = 0")
    return "50 random sequences of 120 steps satisfy the parity-check equation"


def check_branches():
    for s in range(STATES):
        for j in range(INPUTS):
            n, x0 = encoder_step(s, bit(j, 0), bit(j, 1), bit(j, 2))
            expect(NEXT[s][j] == n, f"next state of {s} on {j}")
            expect(PRED[n][j] == s, f"predecessor of {n} on {j} is {PRED[n][j]}, encoder says {s}")
            expect(x0 == bit(n, 5), f"parity of branch {s} -> {n} is not n5")
            expect(SUBSET[n][j] == 8 * bit(j, 2) + 4 * bit(j, 1) + 2 * bit(j, 0) + x0,
                   f"subset of branch {s} -> {n}")
    return "512 branches agree with the encoder in next state, predecessor, parity and subset"


def check_groups():
    members = {}
    for n in range(STATES):
        predecessors = sorted(PRED[n])
        expect(predecessors == group_predecessors(GROUP[n]),
               f"predecessors of state {n} do not follow the group formula")
        members.setdefault(GROUP[n], set()).add(tuple(predecessors))
    expect(all(len(sets) == 1 for sets in members.values()) and len(members) == 8,
           "states of a group do not share their predecessors")
    group_zero = [n for n in range(STATES) if GROUP[n] == 0]
    expect(group_zero == [0, 3, 9, 10, 20, 23, 29, 30], f"group 0 holds {group_zero}")
    expect(sorted(PRED[0]) == [0, 6, 18, 20, 40, 46, 58, 60], "predecessors of group 0")
    return "eight groups of eight states share their predecessors; group 0 matches the example"


def check_reach():
    for s in range(STATES):
        sizes = [len(reachable(s, steps)) for steps in (1, 2, 3)]
        expect(sizes == [8, 32, 64], f"state {s} reaches {sizes} states in 1, 2, 3 steps")
    expect(NEXT[0][0] == 0 and NEXT[0][4] == 20 and NEXT[20][2] == 0,
           "state 0 does not remerge directly and through state 20")
    return "every state reaches 8, 32 and 64 states in 1, 2 and 3 steps; 0 -> 20 -> 0 on inputs 4, 2"


def check_shift_register_trellis():
    """The shift-register wiring 8 j + n[5:3] is a different trellis."""
    differing = sum(1 for n in range(STATES)
                    if sorted(PRED[n]) != sorted(8 * j + (n >> 3) for j in range(INPUTS)))
    wrong_branches = sum(1 for n in range(STATES) for j in range(INPUTS)
                         if PRED[n][j] != 8 * j + (n >> 3))
    expect(differing > 0, "shift-register predecessors agree with the encoder")
    successors = {s: {n for n in range(STATES) for j in range(INPUTS) if 8 * j + (n >> 3) == s}
                  for s in range(STATES)}
    two_step = {n for m in successors[0] for n in successors[m]}
    return (f"shift-register wiring differs: {differing} of 64 predecessor sets and "
            f"{wrong_branches} of 512 branches, and it reaches {len(two_step)} states in two "
            f"steps from state 0 against 32")


# Metrics

def check_symbol_metric():
    metrics, choices = symbol_metrics(np.array([[12, 8, -16, 0]]), np.array([[0, 8, 15, 0]]))
    expect(metrics[0].tolist() == [[1924, 2560, 4096, 2560], [2648, 2048, 2648, 4096],
                                   [1200, 3968, 1381, 128], [4096, 4096, 4096, 4096]],
           f"symbol metrics {metrics[0].tolist()}")
    expect(choices[0].tolist() == [[0, 0, 0, 1], [0, 0, 0, 0], [1, 1, 0, 0], [0, 0, 0, 0]],
           f"choice bits {choices[0].tolist()}")
    return "hand-worked symbol metrics and choice bits"


def reference_subsets(i, q):
    """Subset metrics and choices by enumerating the 256 points of every subset."""
    weights = [181, 128, 181, 128]
    projections = [[i[k], i[k] + q[k], q[k], q[k] - i[k]] for k in range(4)]
    results = []
    for s in range(16):
        x0, x1, x2, x3 = s & 1, (s >> 1) & 1, (s >> 2) & 1, (s >> 3) & 1
        best = None
        for byte in range(256):
            x4, x5, x6, x7, x8, x9, x10, x11 = ((byte >> b) & 1 for b in range(8))
            a = 4 * x11 + 2 * x8 + x4
            b = 4 * x10 + 2 * x6 + x2
            c = 4 * x9 + 2 * x5 + x1
            d = 4 * x7 + 2 * x3 + x0
            z = [a % 8, (a + b) % 8, (a + c) % 8, (a + b + c + d) % 8]
            total = 0
            for k in range(4):
                coset = z[k] % 4
                sign = 1 if z[k] < 4 else -1
                total += 4096 - weights[coset] * sign * projections[k][coset]
            combination = 8 * x5 + 4 * x6 + 2 * x8 + x4
            key = (total, combination, sum(zk >> 2 for zk in z))
            if best is None or key < best[0]:
                best = (key, byte)
        results.append((best[0][0], best[1]))
    return results


def check_branch_metric():
    rng = np.random.default_rng(12)
    i = rng.integers(-16, 16, size=(150, 4))
    q = rng.integers(-16, 16, size=(150, 4))
    i[:20] = np.where(rng.integers(0, 2, (20, 4)) == 1, 15, -16)
    q[:20] = np.where(rng.integers(0, 2, (20, 4)) == 1, 15, -16)
    i[20:30] = 0
    q[20:30] = rng.integers(-3, 4, size=(10, 4))
    bm, choice, subset_metric = branch_metrics(*symbol_metrics(i, q))
    for t in range(len(i)):
        reference = reference_subsets(i[t].tolist(), q[t].tolist())
        for s in range(16):
            expect(subset_metric[t, s] == reference[s][0], f"subset metric, step {t}, subset {s}")
            expect(choice[t, s] == reference[s][1],
                   f"choice, step {t}, subset {s}: {choice[t, s]:02x} against {reference[s][1]:02x}")
        expect(bm[t].min() == 0 and bm[t].max() <= 15, f"branch metric range, step {t}")
    return "subset metrics and choices of 150 steps equal a search over all 256 points per subset"


# Decoding

def decode_case(case):
    return Decoder(window_code=case.window_code, threshold=case.threshold,
                   window_start=case.window_start).run(case.valid, case.data)


def check_noise_free_continuous():
    case = cases.Case("continuous", 0, np.random.default_rng(13))
    case.stretch(case.words(3000))
    result = decode_case(case)
    expect(result.outputs == case.sent, "noise-free continuous input is not decoded exactly")
    return "3,000 noise-free steps from slot 0 decoded exactly"


def check_noise_free_gaps():
    rng = np.random.default_rng(14)
    case = cases.Case("gaps", 0, rng)
    case.stretch(case.words(5))
    case.bubbles(200)
    case.to_page_boundary()
    case.bubbles(1)
    case.stretch(case.words(70))
    case.sparse(case.words(12), 16)
    for _ in range(80):
        if rng.random() < 0.5:
            case.bubbles(int(rng.integers(1, 140)))
        case.stretch(case.words(int(rng.integers(1, 40))))
    result = decode_case(case)
    expect(result.outputs == case.sent, "noise-free input with gaps is not decoded exactly")
    return f"{len(case.sent)} noise-free steps in {len(case.valid)} slots with gaps and a stop decoded exactly"


def check_remerge():
    case = cases.remerge(cases.SEED)
    result = decode_case(case)
    count = cases.remerge_count(case.states)
    expect(count >= 12, f"only {count} remerges")
    expect(result.outputs == case.sent, "remerge case is not decoded exactly")
    return f"remerge case with {count} passes through 0, 20, 0 decoded exactly"


def check_modulo_against_true():
    rng = np.random.default_rng(15)
    transmitter = Transmitter()
    words = [int(w) for w in rng.integers(0, 2048, 3000)]
    points, _ = transmitter.send(words)
    data = pack(*awgn(points.reshape(-1), 6.0, rng))
    saturated = pack(np.where(rng.integers(0, 2, (1000, 4)) == 1, 15, -16),
                     np.where(rng.integers(0, 2, (1000, 4)) == 1, 15, -16))
    worst, _, _, _ = worst_case(np.zeros(STATES, dtype=np.int64), 300, rng)
    data = data + saturated + worst
    valid = [1] * len(data)
    modulo = Decoder(window_code=0, threshold=20).run(valid, data)
    true = Decoder(window_code=0, threshold=20, arithmetic="true").run(valid, data)
    expect(all(np.array_equal(modulo.decisions[k], true.decisions[k]) for k in modulo.decisions),
           "modulo decisions differ from true-arithmetic decisions")
    expect(modulo.outputs == true.outputs and modulo.windows == true.windows,
           "modulo outputs or windows differ from true arithmetic")
    expect(true.max_candidate_difference <= 60 and true.max_spread <= 45,
           f"bound broken: difference {true.max_candidate_difference}, spread {true.max_spread}")
    return (f"modulo ACS and tree equal true arithmetic over {len(data)} steps "
            f"(largest candidate difference {true.max_candidate_difference}, "
            f"spread {true.max_spread})")


def pair_differences(valid, data):
    """Largest lower-minus-upper candidate difference of each state's four pairs, true arithmetic."""
    bm, _, _ = Decoder().metrics(data)
    pred = np.array(PRED)
    subset = np.array(SUBSET)
    metric = np.zeros(STATES, dtype=np.int64)
    largest = np.full((STATES, 4), -1000, dtype=np.int64)
    for v, step_bm in zip(valid, bm):
        if not v:
            continue
        candidates = metric[pred] + step_bm[subset]
        np.maximum(largest, candidates[:, 0::2] - candidates[:, 1::2], out=largest)
        metric = candidates.min(axis=1)
        metric -= metric.min()
    return largest


def check_pair_bound():
    """The two candidates of one pairwise compare differ by at most 3 B = 45.

    Their predecessors differ in state bits 1 and 2 only, and every state
    reaches both of them or neither in two steps. So the argument of the
    modulo bound, taken two steps back instead of three, bounds their path
    metrics to 2 B apart, and the branch metrics add at most B.
    """
    two_steps = [reachable(x, 2) for x in range(STATES)]
    for n in range(STATES):
        for i in range(4):
            lower, upper = PRED[n][2 * i], PRED[n][2 * i + 1]
            expect(lower ^ upper == 6, f"state {n} pair {i}: predecessors {lower} and {upper}")
            expect(all((lower in r) == (upper in r) for r in two_steps),
                   f"state {n} pair {i}: predecessors not reached together in two steps")

    rng = np.random.default_rng(18)
    saturated = pack(np.where(rng.integers(0, 2, (1000, 4)) == 1, 15, -16),
                     np.where(rng.integers(0, 2, (1000, 4)) == 1, 15, -16))
    worst, _, _, _ = worst_case(np.zeros(STATES, dtype=np.int64), 1000, rng)
    data = saturated + worst
    largest = pair_differences([1] * len(data), data)
    for name in ("extremes", "remerge"):
        case = getattr(cases, name)(cases.SEED)
        np.maximum(largest, pair_differences(case.valid, case.data), out=largest)
    expect(largest.max() <= 45, f"pair difference {largest.max()} over the bound of 45")
    return (f"pairs compare predecessors reached together in two steps; largest pair difference "
            f"{largest.max()} (states 60 and 33: {largest[60].max()} and {largest[33].max()})")


def check_select_error():
    """Clip 31 on saturated input breaks the bound, and the one-hot select must notice."""
    rng = np.random.default_rng(16)
    data = pack(np.where(rng.integers(0, 2, (500, 4)) == 1, 15, -16),
                np.where(rng.integers(0, 2, (500, 4)) == 1, 15, -16))
    try:
        Decoder(clip=31).run([1] * len(data), data)
    except SelectError as error:
        return f"clip 31 on saturated input stops the decoder: {error}"
    raise CheckError("clip 31 on saturated input passed the one-hot select")


# Case files

def read_hex(path, digits):
    lines = path.read_text().split("\n")
    expect(lines[-1] == "", f"{path} does not end in a newline")
    values = []
    for number, line in enumerate(lines[:-1], 1):
        expect(len(line) == digits and all(c in "0123456789abcdef" for c in line),
               f"{path} line {number} is not {digits} hex digits: {line!r}")
        values.append(int(line, 16))
    return values


def check_case_files(folder):
    folder = Path(folder)
    names = sorted(p.name for p in folder.iterdir() if p.is_dir())
    expected_names = sorted(["workload", "remerge", "gaps", "reset_a", "reset_b", "monitor_aligned",
                             "monitor_rotated", "monitor_alternating", "extremes", "near_ties",
                             "pair_ties"]
                            + list(MISALIGNED_CASES) + [f"rotation_{k}" for k in range(cases.ROTATIONS)])
    expect(names == expected_names, f"case folders {names}")
    default_growths = []
    for name in names:
        files = {f: read_hex(folder / name / f, CASE_DIGITS[f]) for f in CASE_FILES}
        params = files["params.hex"]
        expect(len(params) == 8, f"{name}: params.hex has {len(params)} lines")
        slots, valid_count, window_count, window_code, threshold, _, differences, _ = params
        expect(len(files["input.hex"]) == slots, f"{name}: slot count")
        expect(all(word >> 42 == 0 for word in files["input.hex"]), f"{name}: input wider than 42 bits")
        valid = [(word >> 40) & 1 for word in files["input.hex"]]
        data = [word & ((1 << 40) - 1) for word in files["input.hex"]]
        expect(sum(valid) == valid_count == len(files["expect.hex"]) == len(files["sent.hex"]),
               f"{name}: valid slot counts")
        expect(all(word >> 41 == 0 for word in files["input.hex"]), f"{name}: in_erase set")
        expect(not any(valid[-cases.TRAILING_BUBBLES:]),
               f"{name}: fewer than {cases.TRAILING_BUBBLES} trailing bubbles")

        result = Decoder(window_code=window_code, threshold=threshold,
                         window_start=WINDOW_START.get(name, 0)).run(valid, data)
        expect(result.outputs == files["expect.hex"], f"{name}: expect.hex differs from the model")
        windows = [(flag << 24) | growth for flag, growth in result.windows] or [0]
        expect(windows == files["windows.hex"] and len(result.windows) == window_count,
               f"{name}: windows.hex differs from the model")
        expect(cases.bit_differences(files["expect.hex"], files["sent.hex"]) == differences,
               f"{name}: bit difference count")

        if name == "extremes":
            true = Decoder(window_code=window_code, threshold=threshold,
                           arithmetic="true").run(valid, data)
            expect(true.outputs == result.outputs, f"{name}: modulo and true arithmetic differ")
            expect(true.max_candidate_difference <= 60 and true.max_spread <= 45,
                   f"{name}: bound broken")
            extremes = (true.max_candidate_difference, true.max_spread)

        flags = [word >> 24 for word in files["windows.hex"]]
        if name in ("remerge",):
            expect(differences == 0, f"{name}: noise-free case not decoded exactly")
        if name == "monitor_aligned":
            expect(not any(flags), f"{name}: flagged windows")
        if name in MISALIGNED_CASES:
            expect(any(flags), f"{name}: no flagged window")

        # The whole case is one window at the default window code, and the testbench expects
        # the sum of the 16-step growths there, flagged for every offset.
        if name == "monitor_aligned" or name in MISALIGNED_CASES:
            total = sum(word & 0xFFFFFF for word in files["windows.hex"])
            wanted = [(int(name in MISALIGNED_CASES), total)]
            default = Decoder(window_code=cases.DEFAULT_WINDOW,
                              threshold=cases.DEFAULT_THRESHOLD).run(valid, data)
            expect(default.windows == wanted,
                   f"{name}: default window and threshold give (flag, growth) {default.windows}, "
                   f"expected {wanted}")
            default_growths.append(f"{name} {total}")
        if name == "monitor_alternating":
            expect(flags == [k % 2 for k in range(len(flags))], f"{name}: flags do not alternate")
        if name.startswith("rotation_"):
            k = int(name.split("_")[1])
            sent = files["sent.hex"]
            wanted = [cases.rotated_first_word(sent[0], k)] + sent[1:]
            expect(files["expect.hex"] == wanted,
                   f"{name}: decoded words differ from the sent ones beyond the first word's u + {k}")
        if name == "gaps":
            pages = [valid[p:p + cases.PAGE] for p in range(0, slots, cases.PAGE)]
            longest, run = 0, 0
            for v in valid[:-cases.TRAILING_BUBBLES]:
                run = 0 if v else run + 1
                longest = max(longest, run)
            expect(any(not any(page) for page in pages[:-5]), f"{name}: no page of bubbles")
            expect(any(page[0] == 0 and page[1] == 1 for page in pages), f"{name}: no bubble at a page start")
            expect(longest >= 200, f"{name}: longest gap {longest}")
    return (f"{len(names)} case folders parse and equal the model's decoding "
            f"(extremes reach candidate difference {extremes[0]} and spread {extremes[1]}; "
            f"growth over the default window, threshold {cases.DEFAULT_THRESHOLD}: "
            f"{', '.join(default_growths)})")


def check_case_regeneration(folder):
    with tempfile.TemporaryDirectory() as scratch:
        with contextlib.redirect_stdout(io.StringIO()):
            cases.build_all(cases.SEED, scratch)
        stale = [f"{name}/{f}" for name in sorted(p.name for p in Path(scratch).iterdir())
                 for f in CASE_FILES
                 if (Path(scratch) / name / f).read_bytes() != (Path(folder) / name / f).read_bytes()]
    expect(not stale, f"regenerated files differ: {', '.join(stale)}")
    return "the generator reproduces every case file byte for byte"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases")
    arguments = parser.parse_args()

    checks = [
        ("parity equation", check_parity_equation),
        ("trellis branches", check_branches),
        ("butterfly groups", check_groups),
        ("reachability", check_reach),
        ("shift-register trellis", check_shift_register_trellis),
        ("symbol metric", check_symbol_metric),
        ("branch metric", check_branch_metric),
        ("noise-free decoding", check_noise_free_continuous),
        ("noise-free gaps", check_noise_free_gaps),
        ("remerge", check_remerge),
        ("modulo arithmetic", check_modulo_against_true),
        ("pair bound", check_pair_bound),
        ("select error", check_select_error),
        ("case files", lambda: check_case_files(arguments.cases)),
        ("case regeneration", lambda: check_case_regeneration(arguments.cases)),
    ]
    failures = 0
    start = time.time()
    for name, check in checks:
        try:
            print(f"PASS {name}: {check()}", flush=True)
        except CheckError as error:
            failures += 1
            print(f"FAIL {name}: {error}", flush=True)
        except Exception:
            failures += 1
            print(f"FAIL {name}: the check crashed", flush=True)
            traceback.print_exc()
    print(f"{len(checks) - failures} of {len(checks)} checks passed in {time.time() - start:.0f} s")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
