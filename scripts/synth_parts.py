#!/usr/bin/env python3
"""Cells, cell area and scan-swap area of a gate netlist by unit of the design."""

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^module\s+(\S+?)\s*\(.*?^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)
DECLARATION = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)|^\s*area\s*:\s*([0-9.]+)\s*;", re.M)
LIBERTY_PIN = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)|^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)|^\s*direction\s*:\s*\"?(\w+)", re.M)
STATEMENT = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
# The layout's scan swap takes these masters (flow/scan_insert.tcl).
SWAPPED = re.compile(r"^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df[a-z]+_[0-9]+$")
ADDER = re.compile(r"^sky130_fd_sc_hd__(fa|fah|fahcin|fahcon|ha|maj3)_[0-9]+$")
STRONG = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|clkinvlp)_([0-9]+)$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_[0-9]+$")
PARTS = ["u_symbol_metric", "u_branch_metric", "u_acs_array (64 units)", "u_acs_array (own cells)",
         "u_align_monitor", "u_traceback", "u_pt_delay", "u_output", "u_ring_node",
         "u_core_reset_sync", "u_ring_reset_sync", "top"]
FIELDS = ["cells", "area", "flops", "flop_area", "adders", "adder_area", "strong", "strong_area",
          "clock_gates", "macros", "scan_area"]


def fail(message):
    sys.exit(f"synth_parts: {message}")


def read_areas(path):
    areas = {}
    cell = None
    with open(path) as library:
        for match in LIBERTY_CELL.finditer(library.read()):
            if match.group(1):
                cell = match.group(1)
            elif cell and cell not in areas:
                areas[cell] = float(match.group(2))
    if not areas:
        fail(f"no cell areas in {path}")
    return areas


def read_outputs(path):
    outputs = collections.defaultdict(set)
    cell = pin = None
    with open(path) as library:
        for match in LIBERTY_PIN.finditer(library.read()):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin and match.group(3) == "output":
                outputs[cell].add(pin)
    return outputs


def read_modules(path):
    with open(path) as netlist:
        text = netlist.read()
    modules = {}
    for match in MODULE.finditer(text):
        name = match.group(1).lstrip("\\")
        body = match.group(0)
        body = body[body.index(";") + 1:]
        modules[name] = [(master.lstrip("\\"), instance.lstrip("\\"))
                         for master, instance in INSTANCE.findall(body) if master not in DECLARATION]
    if not modules:
        fail(f"no modules in {path}")
    return modules


def leaf_cells(modules, top):
    """Yields the master and the full instance path of every library cell below top."""
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for master, instance in modules[module]:
            path = f"{prefix}{instance}"
            if master in modules:
                stack.append((master, path + "/"))
            else:
                yield master, path


# In a flat netlist only registers and the cells of kept modules carry a
# path, so the other cells count as top.
def part_of(path):
    levels = re.split(r"[./]", path, maxsplit=1)
    if len(levels) == 1:
        return "top"
    head = levels[0]
    if head == "u_acs_array":
        return "u_acs_array (64 units)" if re.match(r"u_acs_array[./]g_state\[\d+\][./]u_unit[./]", path) else "u_acs_array (own cells)"
    if head not in PARTS:
        fail(f"{path}: not in a known unit")
    return head


def tally(cells, areas):
    totals = collections.defaultdict(collections.Counter)
    masters = collections.defaultdict(collections.Counter)
    missing = set()
    for master, path in cells:
        part = part_of(path)
        row = totals[part]
        masters[part][master] += 1
        if master.startswith("sky130_sram_"):
            row["macros"] += 1
            continue
        if master not in areas:
            missing.add(master)
            continue
        area = areas[master]
        row["cells"] += 1
        row["area"] += area
        if FLOP.match(master):
            row["flops"] += 1
            row["flop_area"] += area
        if ADDER.match(master):
            row["adders"] += 1
            row["adder_area"] += area
        strong = STRONG.match(master)
        if strong and int(strong.group(2)) >= 4:
            row["strong"] += 1
            row["strong_area"] += area
        if CLOCK_GATE.match(master):
            row["clock_gates"] += 1
        swap = SWAPPED.match(master)
        if swap:
            twin = f"{swap.group(1)}s{swap.group(2)}"
            if twin not in areas:
                fail(f"{master} has no scan twin in the Liberty")
            row["scan_area"] += areas[twin] - area
    if missing:
        fail(f"no Liberty area for {', '.join(sorted(missing))}")
    return totals, masters


def register_groups(path, module, areas, outputs):
    """Flops and logic of a module by register group. A logic cell counts
    towards every group whose register inputs it reaches, in equal shares."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path}: no module {module}")
    body = match.group(0)
    cells = []
    for master, instance, pins in STATEMENT.findall(body[body.index(";") + 1:]):
        master = master.lstrip("\\")
        if master in DECLARATION or master not in areas:
            continue
        cells.append((master, instance.lstrip("\\"), dict(CONNECTION.findall(pins))))
    driver = {}
    for index, (master, _, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in outputs[master]:
                driver[net.strip()] = index

    reached = collections.defaultdict(set)
    flops = collections.Counter()
    flop_area = collections.Counter()
    for master, instance, pins in cells:
        if not FLOP.match(master):
            continue
        group = re.split(r"[\[$]", instance, maxsplit=1)[0]
        flops[group] += 1
        flop_area[group] += areas[master]
        stack = [net.strip() for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK"]
        while stack:
            index = driver.get(stack.pop())
            if index is None or group in reached[index]:
                continue
            source, _, source_pins = cells[index]
            if FLOP.match(source) or CLOCK_GATE.match(source):
                continue
            reached[index].add(group)
            stack.extend(net.strip() for pin, net in source_pins.items() if pin not in outputs[source])

    logic = collections.Counter()
    logic_area = collections.Counter()
    for index, (master, _, _) in enumerate(cells):
        if FLOP.match(master):
            continue
        groups = reached.get(index) or {"(no register)"}
        for group in groups:
            logic[group] += 1 / len(groups)
            logic_area[group] += areas[master] / len(groups)
    print(f"# {module} by register group, logic in equal shares where cones meet")
    print(f"{'group':<26}{'flops':>12}{'flop_area':>12}{'logic':>12}{'logic_area':>12}")
    for group in sorted(set(flops) | set(logic)):
        print(f"{group:<26}{flops[group]:>12d}{flop_area[group]:>12.1f}{logic[group]:>12.1f}{logic_area[group]:>12.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True, help="Liberty of the standard cells")
    parser.add_argument("--top", default="burwell_vd")
    parser.add_argument("--masters", help="file for the count of each master by unit")
    parser.add_argument("--groups", metavar="MODULE", action="append", default=[],
                        help="also count the cells of MODULE by register group (repeatable)")
    arguments = parser.parse_args()

    areas = read_areas(arguments.liberty)
    modules = read_modules(arguments.netlist)
    if arguments.top not in modules:
        fail(f"{arguments.netlist}: no module {arguments.top}")
    totals, masters = tally(leaf_cells(modules, arguments.top), areas)

    print(f"# {arguments.netlist}, {len(modules)} modules, areas in um2 from {arguments.liberty}")
    print(f"{'unit':<26}" + "".join(f"{field:>12}" for field in FIELDS))
    total = collections.Counter()
    for part in PARTS:
        row = totals.get(part, collections.Counter())
        total.update(row)
        print(f"{part:<26}" + "".join(f"{row[field]:>12.1f}" if "area" in field else f"{row[field]:>12d}" for field in FIELDS))
    print(f"{'total':<26}" + "".join(f"{total[field]:>12.1f}" if "area" in field else f"{total[field]:>12d}" for field in FIELDS))
    print(f"scan netlist area {total['area'] + total['scan_area']:.1f}")

    if arguments.masters:
        with open(arguments.masters, "w") as listing:
            for part in PARTS:
                for master, count in sorted(masters[part].items()):
                    listing.write(f"{part} {master} {count}\n")

    if arguments.groups:
        outputs = read_outputs(arguments.liberty)
        for module in arguments.groups:
            register_groups(arguments.netlist, module, areas, outputs)


if __name__ == "__main__":
    main()
