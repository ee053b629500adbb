#!/usr/bin/env python3
"""Checks that the speed grade's design.json is eco3's with only the core clock changed.

The bench runs, files, resets, macros and every other key must be eco3's, so
that the speed grade runs eco3's bench as it is, at its own clock.
"""

import argparse
import json
import sys

CORE_PERIOD_NS = 11.111


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("eco3", help="design.json of eco3's patched copy")
    parser.add_argument("speed_grade", help="design.json of the speed grade's copy")
    arguments = parser.parse_args()
    released = json.load(open(arguments.eco3))
    derived = json.load(open(arguments.speed_grade))
    problems = []

    clocks = derived.get("clocks") or []
    if not clocks or clocks[0].get("port") != "clk":
        problems.append("the first clock is not clk")
    elif clocks[0].get("period_ns") != CORE_PERIOD_NS or clocks[0].get("target_ns") != CORE_PERIOD_NS:
        problems.append(f"clk is not at {CORE_PERIOD_NS} ns: {clocks[0]}")
    if released.get("clocks") and clocks:
        expected = [dict(clock) for clock in released["clocks"]]
        expected[0]["period_ns"] = expected[0]["target_ns"] = CORE_PERIOD_NS
        if clocks != expected:
            problems.append(f"clocks differ from eco3's beyond the core period: {clocks}")

    for key in sorted(set(released) | set(derived)):
        if key != "clocks" and released.get(key) != derived.get(key):
            problems.append(f"{key} differs from eco3's")

    for problem in problems:
        print(f"design check: {problem}")
    if problems:
        sys.exit(1)
    runs = len(derived["bench"]["plusargs"])
    print(f"design check: eco3's design with clk at {CORE_PERIOD_NS} ns, {runs} bench runs as eco3's")


if __name__ == "__main__":
    main()
