#!/usr/bin/env python3
"""Writes the start case's added pages and the traceback start of every page end.

The start case drives the gaps case, then bubbles up to the next page
boundary, then the pages of start_input.hex. Those pages are bubbles with five
to eight valid steps at their end, of random 8PSK points that follow no path
of the code, so that the survivors have not merged. Each page is drawn again
until the start state at offsets 62, 63 and 64 differs, so that a start taken
a slot early or late is seen.

start_input.hex has the 11-digit lines of a case's input.hex, and
start_expect.hex one line a page end from page 0 on, {start_page[1:0],
start_state[5:0]} in two hex digits. Each file begins with a comment line
that says how it was made.

The start follows the reference model: the effective pointer of the state
with the smallest path metric in the model's minimum tree, with the state
numbers in place of the pointers while the page has had no valid step yet.
Pages 1 on are checked against the model's own traceback.

    python3 burwell_vd_90/tb/start_expect.py
    python3 burwell_vd_90/tb/start_expect.py --check
"""

import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
TOP = HERE.parents[1]
CASE = "gaps"
INPUT = HERE / "start_input.hex"
EXPECT = HERE / "start_expect.hex"
SEED = 8417
ADDED_PAGES = 12
ATTEMPTS = 20


class Starts:
    """Path metrics and effective pointers slot by slot, as Decoder.run forms them."""

    def __init__(self, decoder_module):
        self.model = decoder_module
        self.metric = decoder_module.STATE_NUMBERS * 0
        self.pointer = decoder_module.STATE_NUMBERS.copy()
        self.page_started = False
        self.slot = 0

    def step(self, valid, bm):
        """Takes one slot and returns the start state that the tree gives after it."""
        model = self.model
        if self.slot % model.PAGE == 0:
            self.page_started = False
        if valid:
            self.metric, decision, _ = model.acs_modulo(self.metric, bm, self.slot)
            predecessor = model.PRED_TABLE[model.STATE_NUMBERS, decision]
            self.pointer = predecessor if not self.page_started else self.pointer[predecessor]
            self.page_started = True
        self.slot += 1
        effective = self.pointer if self.page_started else model.STATE_NUMBERS
        return model.minimum_tree(self.metric, effective)[1]

    def copy(self):
        other = Starts(self.model)
        other.metric, other.pointer = self.metric.copy(), self.pointer.copy()
        other.page_started, other.slot = self.page_started, self.slot
        return other


def page_starts(decoder_module, valid, data):
    """(page, start state) at the end of every page, bubbles added as Decoder.run adds them."""
    PAGE = decoder_module.PAGE
    valid_slots = [k for k, v in enumerate(valid) if v]
    last_page = valid_slots[-1] // PAGE if valid_slots else 0
    total = max(len(valid), (last_page + 2) * PAGE)
    valid = list(valid) + [0] * (total - len(valid))
    data = list(data) + [0] * (total - len(data))
    bm, _, _ = decoder_module.Decoder().metrics(data)

    starts = Starts(decoder_module)
    ends = []
    for slot in range(total):
        state = starts.step(valid[slot], bm[slot])
        if slot % PAGE == PAGE - 1:
            ends.append((slot // PAGE, state))
    return ends


def added_pages(decoder_module, transmitter_module, valid, data):
    """Lines of the added pages, which follow valid and data from the next page boundary."""
    PAGE = decoder_module.PAGE
    decoder = decoder_module.Decoder()
    rng = np.random.default_rng([SEED, 62])

    # Model state at the first added page
    lead = -len(valid) % PAGE
    valid = list(valid) + [0] * lead
    data = list(data) + [0] * lead
    bm, _, _ = decoder.metrics(data)
    starts = Starts(decoder_module)
    for slot in range(len(valid)):
        starts.step(valid[slot], bm[slot])

    # Valid steps at the end of each page, and a bubble after it
    lines = []
    for page in range(ADDED_PAGES):
        steps = 5 + page % 4
        page_valid = [0] * (PAGE - steps) + [1] * steps + [0]
        for _ in range(ATTEMPTS):
            points = rng.integers(0, 8, size=4 * (PAGE + 1))
            page_data = transmitter_module.pack(*transmitter_module.awgn(points, None, rng))
            page_bm, _, _ = decoder.metrics(page_data)
            trial = starts.copy()
            seen = [trial.step(v, m) for v, m in zip(page_valid, page_bm)]
            if len({seen[PAGE - 2], seen[PAGE - 1], seen[PAGE]}) == 3:
                break
        else:
            sys.exit(f"added page {page}: no draw gives three start states at offsets 62 to 64")
        for slot in range(PAGE):
            starts.step(page_valid[slot], page_bm[slot])
        lines += [(page_valid[slot] << 40) | page_data[slot] for slot in range(PAGE)]
    return lead, lines


def model_starts(decoder_module, valid, data):
    """(page, start state) of the traces that the model's own run begins."""
    seen = []

    class Recording(decoder_module.Decoder):
        @staticmethod
        def _traceback(page, state, valid, decisions, steps):
            seen.append((page + 1, state))
            decoder_module.Decoder._traceback(page, state, valid, decisions, steps)

    Recording().run(valid, data)
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=str(TOP),
                        help="folder with the model package and tests/cases (default: the repository)")
    parser.add_argument("--input", default=str(INPUT))
    parser.add_argument("--out", default=str(EXPECT))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files at --input and --out instead of writing them")
    arguments = parser.parse_args()

    source = Path(arguments.source)
    sys.path.insert(0, str(source))
    from model import decoder as decoder_module
    from model import transmitter as transmitter_module
    from model.check import read_hex

    folder = source / "tests" / "cases" / CASE
    lines = read_hex(folder / "input.hex", 11)
    if any((line >> 41) & 1 and (line >> 40) & 1 for line in lines):
        sys.exit(f"{folder}: erased valid steps, which this file does not model")
    valid = [(line >> 40) & 1 for line in lines]
    data = [line & ((1 << 40) - 1) for line in lines]

    lead, added = added_pages(decoder_module, transmitter_module, valid, data)
    valid += [0] * lead + [(line >> 40) & 1 for line in added]
    data += [0] * lead + [line & ((1 << 40) - 1) for line in added]
    starts = page_starts(decoder_module, valid, data)
    traced = model_starts(decoder_module, valid, data)
    if traced != starts[1:]:
        sys.exit("start states differ from those of the model's traceback")

    note = (f"// Generated by burwell_vd_90/tb/start_expect.py from tests/cases/{CASE} and the model;"
            f" regenerate with python3 burwell_vd_90/tb/start_expect.py\n")
    texts = {
        Path(arguments.input): note + "".join(f"{line:011x}\n" for line in added),
        Path(arguments.out): note + "".join(f"{(page % 4) << 6 | state:02x}\n" for page, state in starts),
    }
    if arguments.check:
        for path, text in texts.items():
            if not path.exists() or path.read_text() != text:
                sys.exit(f"{path} differs from what the model gives; regenerate it")
        print(f"{arguments.out}: {len(starts)} page ends, {len(added) // 64} added pages, as the model gives")
    else:
        for path, text in texts.items():
            path.write_text(text)
        print(f"{arguments.out}: {len(starts)} page ends, {len(added) // 64} added pages")


if __name__ == "__main__":
    main()
