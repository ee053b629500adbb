#!/usr/bin/env python3
"""Splits the per-instance power of sign-off's power check by kind and by unit."""
import argparse
import hashlib
import json
import math
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict

import def_routes

DESCRIPTION = """\
Sums the per-instance power of sign-off's power check (power/instances.tsv
of a sign-off output folder) by kind and by top-level unit, and prints the
split as reStructuredText list-tables. Nothing is recomputed: every figure
is a sum of sign-off's own per-instance figures, plus the power that
power.macro_mw of the limits assumes for each macro, which sign-off adds in
the same way. Every macro needs its power.macro_mw in a --limits file.

Kinds: the clock tree is every standard cell with an output that a clock
port reaches through nets, stopping at register and macro pins (clock
buffers, integrated clock gates, clock delay cells and anything else that a
clock net drives). Registers are the flip-flops and latches of the kit.
Macros are the cells that the LEF gives CLASS BLOCK. Logic is every other
standard cell: combinational cells, repair buffers, tie cells, antenna
diodes, taps and fill.

Units: an instance whose name holds a dot belongs to the unit before the
first dot (u_acs_array and so on). A register or macro without a dot
belongs to the top level, and a name that starts with the spare prefix goes
to the spare cells. A clock-tree cell without a unit by name takes the unit
of the registers, macros and clock gates that it clocks when they all
belong to one unit, and goes to the shared clock tree otherwise. Any other
cell is followed forward from its output nets, breadth-first through cells
that have no unit by name, and takes the unit of most instances at the
first level where such instances appear (ties go to the first name in sort
order). A cell from which no named instance is reached forward (an output
port buffer, for example) is followed backward through its input nets in
the same way. A cell that drives no net (an antenna diode, or a buffer left
without a load) takes the unit of the driver of its input net. Cells with
no signal pin (taps, fill, decap) form a row of their own.

Fails (exit 1) on a missing file or figure, a line that can't be parsed, an
instance that is not in the DEF, a DEF that the sign-off run did not read,
a power check that did not pass, or an instance sum (with the macro
allowance) that differs from sign-off's power_mw by more than the
tolerance.
"""

SEQUENTIAL = re.compile(r"^sky130_fd_sc_\w+__(s?e?df\w*|dl[rx]\w*|lpflow_inputisolatch)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_\w+__s?dlclkp_\d+$")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
KINDS = ["clock", "registers", "logic", "macros"]
KIND_NAMES = {"clock": "Clock tree", "registers": "Registers", "logic": "Logic", "macros": "Macros"}
TOP = "top level"
SPARE = "spare cells"
SHARED_CLOCK = "clock tree, shared"
NO_PINS = "no signal pins (taps, fill)"
UNATTRIBUTED = "unattributed"


class SplitError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        if not os.path.isfile(path):
            raise SplitError(f"LEF {path} is missing")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                elif macro and words[0] == "CLASS" and pin is None and len(words) > 1:
                    if words[1] == "BLOCK":
                        blocks.add(macro)
                elif macro and words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) > 1:
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not directions:
        raise SplitError("no cell pins read from the LEF files")
    return directions, blocks


def read_def(path):
    """Components, ports and net connections of a DEF, names without escapes."""
    if not os.path.isfile(path):
        raise SplitError(f"DEF {path} is missing")
    ports = {}
    try:
        units, components, vias, nets = def_routes.read_def(path, ports=ports, routes=False)
    except def_routes.ParseError as error:
        raise SplitError(str(error))
    if not components or not nets:
        raise SplitError(f"{path}: no COMPONENTS or NETS section")
    components = {unescape(name): record[0] for name, record in components.items()}
    ports = {unescape(name): (unescape(net), direction) for name, (net, direction) in ports.items()}
    nets = {unescape(name): sorted((unescape(instance), pin) for instance, pin in record["pins"])
            for name, record in nets.items()}
    return components, ports, nets


def read_instances(path):
    if not os.path.isfile(path):
        raise SplitError(f"{path} is missing")
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise SplitError(f"{path}:1: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SplitError(f"{path}:{number}: {len(fields)} columns, expected 6")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise SplitError(f"{path}:{number}: can't parse '{line.strip()}'")
            if not all(math.isfinite(value) for value in values):
                raise SplitError(f"{path}:{number}: a figure is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-9 * max(1.0, abs(total)) + 1e-15:
                raise SplitError(f"{path}:{number}: total is not internal + switching + leakage")
            name = fields[0]
            if name in instances:
                raise SplitError(f"{path}:{number}: instance {name} is listed twice")
            instances[name] = (fields[1], values)
    if not instances:
        raise SplitError(f"{path}: no instances")
    return instances


def read_report(path):
    if not os.path.isfile(path):
        raise SplitError(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise SplitError(f"{path}: can't parse ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f"{path}: no figure {', '.join(missing)}")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        raise SplitError(f"{path}: the power check's status is {status}, not pass")
    return report


def read_macro_allowance(paths):
    allowance = {}
    for path in paths:
        if not os.path.isfile(path):
            raise SplitError(f"limits file {path} is missing")
        with open(path, "rb") as handle:
            try:
                settings = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise SplitError(f"{path}: can't parse ({error})")
        for cell, value in settings.get("power", {}).get("macro_mw", {}).items():
            if cell in allowance and allowance[cell] != value:
                raise SplitError(f"{path}: macro_mw of {cell} is {value}, another file gives {allowance[cell]}")
            allowance[cell] = float(value)
    return allowance


def check_def_was_read(def_path, report):
    listed = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not listed:
        return "sign-off lists no DEF among its inputs"
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    matches = [name for name, value in listed.items() if value == digest.hexdigest()]
    if not matches:
        raise SplitError(f"{def_path} is none of the DEFs that the sign-off run read ({', '.join(listed)})")
    return f"DEF is sign-off's input {matches[0]} (SHA-256)"


def majority(counter):
    return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]


def split(label, folder, def_path, directions, blocks, allowance, clocks, spare_prefix, tolerance, cells_folder):
    started = time.monotonic()
    report = read_report(os.path.join(folder, "report.json"))
    instances = read_instances(os.path.join(folder, "power", "instances.tsv"))
    components, ports, nets = read_def(def_path)
    def_note = check_def_was_read(def_path, report)

    # Same instances, same masters
    missing = [name for name in instances if name not in components]
    if missing:
        raise SplitError(f"{len(missing)} instances of instances.tsv are not in {def_path}, {missing[0]} first")
    extra = [name for name in components if name not in instances]
    if extra:
        raise SplitError(f"{len(extra)} components of {def_path} have no power figure, {extra[0]} first")
    for name, (cell, _) in instances.items():
        if components[name] != cell:
            raise SplitError(f"{name} is {cell} in instances.tsv and {components[name]} in the DEF")
    unknown = sorted({cell for cell in components.values() if cell not in directions})
    if unknown:
        raise SplitError(f"no LEF for {', '.join(unknown[:5])}")

    # Connectivity
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in ports:
                    raise SplitError(f"net {net} names port {pin}, which is not in PINS")
                if ports[pin][1] == "INPUT":
                    drivers[net].append(None)
                continue
            if instance not in components:
                raise SplitError(f"net {net} names instance {instance}, which is not in COMPONENTS")
            direction = directions[components[instance]].get(pin)
            if direction is None:
                raise SplitError(f"net {net}: {components[instance]} has no pin {pin} in the LEF")
            if direction == "OUTPUT":
                outputs[instance].append(net)
                drivers[net].append(instance)
            elif direction == "INPUT":
                inputs[instance].append(net)
                sinks[net].append(instance)

    # Kinds
    def is_register(instance):
        cell = components[instance]
        return bool(SEQUENTIAL.match(cell)) and not CLOCK_GATE.match(cell)

    clock_nets = []
    for clock in clocks:
        if clock not in ports:
            raise SplitError(f"clock port {clock} is not in the DEF")
        clock_nets.append(ports[clock][0])
    clock_cells = set()
    frontier = list(clock_nets)
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance in sinks[net]:
            if instance in clock_cells or is_register(instance) or components[instance] in blocks:
                continue
            if "OUTPUT" not in directions[components[instance]].values():
                continue
            clock_cells.add(instance)
            for output in outputs[instance]:
                if output not in seen_nets:
                    seen_nets.add(output)
                    frontier.append(output)

    kind = {}
    for instance, cell in components.items():
        if cell in blocks:
            kind[instance] = "macros"
        elif instance in clock_cells:
            kind[instance] = "clock"
        elif is_register(instance):
            kind[instance] = "registers"
        else:
            kind[instance] = "logic"

    # Units by name
    unit = {}
    for instance in components:
        if "." in instance:
            unit[instance] = instance.split(".", 1)[0]
        elif instance.startswith(spare_prefix):
            unit[instance] = SPARE
        elif kind[instance] in ("registers", "macros"):
            unit[instance] = TOP
    named_by_name = set(unit)

    # Clock cells by the units that they clock
    clocked_units = {}

    def units_clocked(instance):
        if instance in unit:
            return {unit[instance]}
        if instance in clocked_units:
            return clocked_units[instance]
        clocked_units[instance] = set()
        found = set()
        for net in outputs[instance]:
            for sink in sinks[net]:
                found |= units_clocked(sink)
        clocked_units[instance] = found
        return found

    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))
    by_clock = 0
    for instance in sorted(clock_cells):
        if instance in unit:
            continue
        found = units_clocked(instance)
        unit[instance] = next(iter(found)) if len(found) == 1 else SHARED_CLOCK
        by_clock += 1

    # Logic by connectivity
    def search(start, forward, known):
        frontier = [start]
        seen = {start}
        while frontier:
            named = Counter()
            following = []
            for instance in frontier:
                for net in (outputs if forward else inputs)[instance]:
                    for other in (sinks if forward else drivers)[net]:
                        if other is None or other in seen:
                            continue
                        seen.add(other)
                        if other in known and known[other] != SHARED_CLOCK:
                            named[known[other]] += 1
                        else:
                            following.append(other)
            if named:
                return majority(named)
            frontier = following
        return None

    named_units = dict(unit)
    forward = backward = 0
    loads_only = set()
    for instance in components:
        if instance in named_units:
            continue
        if not outputs[instance]:
            if inputs[instance]:
                loads_only.add(instance)
            else:
                unit[instance] = NO_PINS
            continue
        found = search(instance, True, named_units)
        if found:
            forward += 1
        else:
            found = search(instance, False, named_units)
            if found:
                backward += 1
        unit[instance] = found or UNATTRIBUTED

    # Diodes and unloaded cells with the driver of their net
    for instance in sorted(loads_only):
        votes = Counter()
        for net in inputs[instance]:
            for driver in drivers[net]:
                if driver is not None:
                    votes[unit[driver]] += 1
            if not votes:
                for other in sinks[net]:
                    if other not in loads_only:
                        votes[unit[other]] += 1
        unit[instance] = majority(votes) if votes else UNATTRIBUTED

    # Sums in mW
    table = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(float)
    parts = [0.0, 0.0, 0.0, 0.0]
    macro_views = 0.0
    by_connectivity = 0.0
    for instance, (cell, values) in instances.items():
        power = values[3] * 1e3
        table[unit[instance]][kind[instance]] += power
        kinds[kind[instance]] += power
        for index in range(4):
            parts[index] += values[index] * 1e3
        if kind[instance] == "macros":
            macro_views += power
        if instance not in named_by_name:
            by_connectivity += power
    macro_allowance = 0.0
    for instance, cell in components.items():
        if kind[instance] == "macros":
            if cell not in allowance:
                raise SplitError(f"macro {instance} ({cell}) has no power.macro_mw in the limits given")
            table[unit[instance]]["macros"] += allowance[cell]
            kinds["macros"] += allowance[cell]
            macro_allowance += allowance[cell]

    if cells_folder:
        os.makedirs(cells_folder, exist_ok=True)
        with open(os.path.join(cells_folder, f"{label}.tsv"), "w") as listing:
            print("instance\tcell\tkind\tunit", file=listing)
            for instance in components:
                print(instance, components[instance], kind[instance], unit[instance], sep="\t", file=listing)
    figures = report["figures"]
    total = parts[3] + macro_allowance
    difference = (total - figures["power_mw"]) / figures["power_mw"]
    attributed = {
        "by name": len(named_by_name),
        "clock cells by what they clock": by_clock,
        "forward": forward,
        "backward": backward,
        "cells that drive no net, by their input net": len(loads_only),
        "unattributed": sum(1 for value in unit.values() if value == UNATTRIBUTED),
    }
    result = {
        "label": label, "folder": folder, "def": def_path, "def_note": def_note,
        "figures": figures, "table": table, "kinds": kinds, "parts": parts,
        "macro_views": macro_views, "macro_allowance": macro_allowance,
        "macro_rates": {allowance[components[name]] for name in components if kind[name] == "macros"},
        "total": total, "difference": difference, "counts": Counter(kind.values()),
        "by_connectivity": by_connectivity, "attributed": attributed,
        "seconds": time.monotonic() - started,
    }
    if abs(difference) > tolerance:
        print_summary(result)
        raise SplitError(f"{label}: instances sum to {total:.3f} mW with the macro allowance, "
                         f"sign-off's power_mw is {figures['power_mw']:.3f} mW ({difference:+.2%})")
    return result


def print_summary(result):
    figures = result["figures"]
    print(f"{result['label']}: {result['folder']}, {result['def']}")
    print(f"  {result['def_note']}")
    print(f"  instances {result['parts'][3]:.3f} mW + macro allowance {result['macro_allowance']:.3f} mW = "
          f"{result['total']:.3f} mW, sign-off power_mw {figures['power_mw']:.3f} mW ({result['difference']:+.4%})")
    print("  cells: " + ", ".join(f"{KIND_NAMES[name].lower()} {result['counts'][name]}" for name in KINDS))
    print("  units: " + ", ".join(f"{name} {count}" for name, count in result["attributed"].items()))
    print(f"  {result['by_connectivity']:.3f} mW of the instances' {result['parts'][3]:.3f} mW placed by connectivity")
    print(f"  read and split in {result['seconds']:.1f} s")


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def milliwatts(value):
    return f"{value:.2f}" if abs(value) >= 0.005 else "0.00"


def share(value, total):
    return f"{100.0 * value / total:.1f}%"


def kind_table(results):
    header = ["Kind"]
    for result in results:
        header += [f"{result['label']} (mW)", "Share"]
    rows = []
    for name in KINDS:
        row = [KIND_NAMES[name]]
        for result in results:
            row += [milliwatts(result["kinds"][name]), share(result["kinds"][name], result["total"])]
        rows.append(row)
    rates = {value for result in results for value in result["macro_rates"]}
    row = [f"Of which assumed, {rates.pop():g} mW a macro" if len(rates) == 1 else "Of which assumed"]
    for result in results:
        row += [milliwatts(result["macro_allowance"]), share(result["macro_allowance"], result["total"])]
    rows.append(row)
    row = ["Total"]
    for result in results:
        row += [milliwatts(result["total"]), "100.0%"]
    rows.append(row)
    return list_table("Power by kind, workload, typical corner", header, rows)


def reconciliation_table(results):
    header = ["Figure"]
    for result in results:
        header += [f"{result['label']} split (mW)", f"{result['label']} sign-off (mW)"]
    lines = [
        ("Clock tree against clock_power_mw", lambda r: r["kinds"]["clock"], "clock_power_mw"),
        ("Registers against sequential_power_mw", lambda r: r["kinds"]["registers"], "sequential_power_mw"),
        ("Logic against combinational_power_mw", lambda r: r["kinds"]["logic"], "combinational_power_mw"),
        ("Macros against macro_power_mw", lambda r: r["kinds"]["macros"], "macro_power_mw"),
        ("Internal", lambda r: r["parts"][0], "internal_power_mw"),
        ("Switching", lambda r: r["parts"][1], "switching_power_mw"),
        ("Leakage", lambda r: r["parts"][2], "leakage_power_mw"),
        ("Total against power_mw", lambda r: r["total"], "power_mw"),
    ]
    rows = []
    for title, ours, theirs in lines:
        row = [title]
        for result in results:
            row += [f"{ours(result):.3f}", f"{result['figures'][theirs]:.3f}"]
        rows.append(row)
    return list_table("Split against sign-off's figures", header, rows)


def unit_table(result):
    total = result["total"]
    special = [TOP, SPARE, SHARED_CLOCK, NO_PINS, UNATTRIBUTED]
    units = [name for name in result["table"] if name not in special]
    units.sort(key=lambda name: -sum(result["table"][name].values()))
    units += [name for name in special if name in result["table"]]
    header = ["Unit", "Logic (mW)", "Registers (mW)", "Macros (mW)", "Clock (mW)", "Total (mW)", "Share"]
    rows = []
    for name in units:
        parts = result["table"][name]
        label = f"``{name}``" if name not in special else name.capitalize()
        row_total = sum(parts.values())
        rows.append([label] + [milliwatts(parts[kind]) if kind in parts else "" for kind in
                               ("logic", "registers", "macros", "clock")]
                    + [milliwatts(row_total), share(row_total, total)])
    sums = [sum(result["table"][name].get(kind, 0.0) for name in units) for kind in
            ("logic", "registers", "macros", "clock")]
    rows.append(["Total"] + [milliwatts(value) for value in sums] + [milliwatts(total), "100.0%"])
    return list_table(f"Power by unit, {result['label']}", header, rows)


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--revision", nargs=3, action="append", required=True, metavar=("LABEL", "FOLDER", "DEF"),
                        help="a label, a sign-off output folder and the DEF that it judged; repeat for more columns")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--limits", action="append", default=[],
                        help="sign-off limits or configuration files whose power.macro_mw sign-off added")
    parser.add_argument("--clock", action="append", help="clock ports (default clk and ring_clk)")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--cells", metavar="FOLDER", help="write LABEL.tsv there with each instance's kind and unit")
    parser.add_argument("--tolerance", type=float, default=0.005,
                        help="largest relative difference from sign-off's power_mw (default 0.005)")
    args = parser.parse_args()

    try:
        directions, blocks = read_lef(args.lef)
        allowance = read_macro_allowance(args.limits)
        results = [split(label, folder, def_path, directions, blocks, allowance, args.clock or ["clk", "ring_clk"],
                         args.spare_prefix, args.tolerance, args.cells)
                   for label, folder, def_path in args.revision]
    except (SplitError, OSError) as error:
        print(f"power split: {error}", file=sys.stderr)
        return 1

    for result in results:
        print_summary(result)
    print()
    print(kind_table(results))
    print()
    print(reconciliation_table(results))
    for result in results:
        print()
        print(unit_table(result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
