#!/usr/bin/env python3
"""Writes the input and the decoded words of the switch_phases case.

The input is built like the erasure_switch case: 16 bursts of four erased
steps between clean steps, with ERASE_EN written at each burst so that the
switch falls at its step 2, on from the first burst and off from the second.
Each burst is drawn again until a switch at its step 1, 2 or 3 gives three
different word sequences, so that the bench can tell which step the switch
met.

switch_input.hex has the 11-digit lines of a case's input.hex, bit 42 marking
an erased step that the core must take with ERASE_EN at 0. switch_expect.hex
has one line a valid slot, {word for a switch at step 3, at step 2, at step 1}
in three groups of three hex digits. The switch moved is that of the burst
whose span, 40 slots either side of its first step, holds the slot, and a
burst is checked to change no word outside its span. Each file begins with a
comment line that says how it was made. The case writes window code 2 with
every ERASE_EN.

    python3 burwell_vd_90/tb/switch_expect.py
    python3 burwell_vd_90/tb/switch_expect.py --check
"""

import argparse
import copy
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
TOP = HERE.parents[1]
INPUT = HERE / "switch_input.hex"
EXPECT = HERE / "switch_expect.hex"
SEED = 8417
BURSTS = 16
BURST = 4
SWITCH_STEP = 2
STEPS = (1, 2, 3)
WINDOW_CODE = 2
SPAN = 40
ATTEMPTS = 40


def switched(at, enable):
    """Forcing of each step of a burst when the switch meets step at."""
    return [(k >= at) == enable for k in range(BURST)]


def build(cases_module):
    """The case and the first slot of each burst."""
    case = cases_module.Case("switch_phases", 0, np.random.default_rng([SEED, 25]), window_code=WINDOW_CODE)
    case.bubbles(cases_module.LEADING_BUBBLES)
    case.stretch(case.words(100))
    firsts = []
    for burst in range(BURSTS):
        enable = burst % 2 == 0
        patterns = [switched(at, enable) for at in STEPS]
        for _ in range(ATTEMPTS):
            trial = copy.deepcopy(case)
            trial.stretch(trial.words(SPAN - 2))
            first = len(trial.valid)
            trial.erase(trial.words(BURST), None, "other")
            trial.unforced |= {first + k for k in range(BURST) if not switched(SWITCH_STEP, enable)[k]}
            trial.stretch(trial.words(SPAN - 2))
            words = cases_module.burst_words(trial, first, BURST, patterns)
            if len({tuple(w) for w in words}) == len(STEPS):
                break
            case.rng.integers(0, 2)
        else:
            sys.exit(f"burst {burst}: no draw tells a switch at steps 1, 2 and 3 apart")
        case = trial
        firsts.append(first)
    case.stretch(case.words(SPAN))
    case.bubbles(cases_module.TRAILING_BUBBLES)
    return case, firsts


def step_words(decoder_module, case, firsts, expected):
    """Words of the whole case for each burst and step, step 2 being the case's own forcing."""
    base = case.forced_marks()
    words = {}
    for burst, first in enumerate(firsts):
        for at in STEPS:
            marks = list(base)
            marks[first:first + BURST] = switched(at, burst % 2 == 0)
            if at != SWITCH_STEP:
                words[burst, at] = decoder_module.Decoder().run(case.valid, case.data, erase=marks).outputs
            elif marks == base:
                words[burst, at] = expected
            else:
                sys.exit(f"burst {burst}: the case's own forcing is not a switch at step {SWITCH_STEP}")
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=str(TOP),
                        help="folder with the model package (default: the repository)")
    parser.add_argument("--input", default=str(INPUT))
    parser.add_argument("--out", default=str(EXPECT))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files at --input and --out instead of writing them")
    arguments = parser.parse_args()

    sys.path.insert(0, str(Path(arguments.source)))
    from model import cases as cases_module
    from model import decoder as decoder_module

    case, firsts = build(cases_module)
    expected = case.decode().outputs
    words = step_words(decoder_module, case, firsts, expected)
    valid_slots = [slot for slot, valid in enumerate(case.valid) if valid]

    # A burst changes only the words of its own span, from SPAN slots before
    # its first step to SPAN slots after it, and each step gives other words.
    owner = [next((burst for burst, first in enumerate(firsts) if first - SPAN <= slot < first + SPAN), None)
             for slot in valid_slots]
    for burst in range(BURSTS):
        if len({tuple(words[burst, at]) for at in STEPS}) != len(STEPS):
            sys.exit(f"burst {burst}: a switch at steps 1, 2 and 3 does not give three word sequences")
        for at in STEPS:
            for index, slot in enumerate(valid_slots):
                if words[burst, at][index] != expected[index] and owner[index] != burst:
                    sys.exit(f"burst {burst} at step {at} changes the word of slot {slot}")
    lines = [tuple(expected[index] if burst is None else words[burst, at][index] for at in STEPS)
             for index, burst in enumerate(owner)]

    note = ("// Generated by burwell_vd_90/tb/switch_expect.py from the model;"
            " regenerate with python3 burwell_vd_90/tb/switch_expect.py\n")
    ignored = [e and not f for e, f in zip(case.erase_marks(), case.forced_marks())]
    texts = {
        Path(arguments.input): note + "".join(f"{(i << 42) | (e << 41) | (v << 40) | d:011x}\n" for i, e, v, d
                                              in zip(ignored, case.erase_marks(), case.valid, case.data)),
        Path(arguments.out): note + "".join(f"{w3:03x}{w2:03x}{w1:03x}\n" for w1, w2, w3 in lines),
    }
    if arguments.check:
        for path, text in texts.items():
            if not path.exists() or path.read_text() != text:
                sys.exit(f"{path} differs from what the model gives; regenerate it")
        print(f"{arguments.out}: {len(lines)} words around {BURSTS} bursts, as the model gives")
    else:
        for path, text in texts.items():
            path.write_text(text)
        print(f"{arguments.out}: {len(lines)} words around {BURSTS} bursts")


if __name__ == "__main__":
    main()
