#!/usr/bin/env python3
"""Routing of chosen nets in two DEFs of a change: new branches, moved and kept wiring."""

import argparse
import collections
import re
import sys

from def_routes import ROUTING_LAYERS, ParseError, read_def, route_shapes


def fail(message):
    sys.exit(f"net_wiring: {message}")


# LEF
def read_lef(paths):
    """Returns vias as name -> (lower, upper) and macros as name -> [size, {pin: [(layer, rect)]}]."""
    cuts = set()
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as lef:
            lines = lef.read().splitlines()
        block = None
        name = None
        pin = None
        layer = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and block is None and len(words) == 2:
                block, name = "layer", words[1]
            elif block == "layer" and words[:2] == ["TYPE", "CUT"]:
                cuts.add(name)
            elif block == "layer" and words == ["END", name]:
                block = None
            elif words[0] == "VIA" and block is None:
                block, name = "via", words[1]
                vias[name] = []
            elif block == "via" and words[0] == "LAYER":
                vias[name].append(words[1])
            elif block == "via" and words == ["END", name]:
                block = None
            elif words[0] == "MACRO" and block is None:
                block, name = "macro", words[1]
                macros[name] = [None, collections.defaultdict(list)]
            elif block == "macro" and words[0] == "SIZE":
                macros[name][0] = (float(words[1]), float(words[3]))
            elif block == "macro" and words[0] == "PIN":
                pin = words[1]
            elif block == "macro" and pin and words[0] == "LAYER":
                layer = words[1]
            elif block == "macro" and pin and words[0] == "RECT":
                values = [float(value) for value in words[-5:-1]]
                macros[name][1][pin].append((layer, values))
            elif block == "macro" and pin and words[0] == "POLYGON":
                raise ParseError(f"{path}: polygon pins are not read ({name} {pin})")
            elif block == "macro" and words == ["END", pin]:
                pin = None
            elif block == "macro" and words == ["END", name]:
                block = None
    via_layers = {}
    for name, layers in vias.items():
        routing = [layer for layer in layers if layer not in cuts]
        if len(routing) != 2:
            raise ParseError(f"via {name} has layers {layers}")
        via_layers[name] = tuple(sorted(routing, key=ROUTING_LAYERS.index))
    return via_layers, macros


def pin_shapes(pins, components, macros, units):
    """Shapes of each pin of a net in database units, as layer -> [(pin, rect)]."""
    shapes = collections.defaultdict(list)
    for instance, pin in pins:
        if instance == "PIN":
            raise ParseError(f"port {pin} on the net: ports are not read")
        if instance not in components:
            raise ParseError(f"no component {instance}")
        master, x, y, orient = components[instance]
        if master not in macros or macros[master][0] is None:
            raise ParseError(f"no LEF macro {master}")
        (width, height), ports = macros[master]
        width, height = round(width * units), round(height * units)
        if pin not in ports:
            raise ParseError(f"{master} has no pin {pin}")
        for layer, rect in ports[pin]:
            left, bottom, right, top = (round(value * units) for value in rect)
            if orient == "N":
                box = (x + left, y + bottom, x + right, y + top)
            elif orient == "FS":
                box = (x + left, y + height - top, x + right, y + height - bottom)
            elif orient == "S":
                box = (x + width - right, y + height - top, x + width - left, y + height - bottom)
            elif orient == "FN":
                box = (x + width - right, y + bottom, x + width - left, y + top)
            else:
                raise ParseError(f"{instance} has orientation {orient}")
            shapes[layer].append(((instance, pin), box))
    return shapes


# Route graph
def build_graph(segments, placed_vias):
    """Edges as (kind, layer or via name, node, node, length), split where a node lies on a segment."""
    nodes = collections.defaultdict(set)
    for layer, x1, y1, x2, y2 in segments:
        nodes[layer] |= {(x1, y1), (x2, y2)}
    for name, lower, upper, x, y in placed_vias:
        nodes[lower].add((x, y))
        nodes[upper].add((x, y))
    edges = []
    for layer, x1, y1, x2, y2 in segments:
        if x1 == x2:
            low, high = sorted((y1, y2))
            stops = sorted({y for x, y in nodes[layer] if x == x1 and low <= y <= high})
            points = [(x1, y) for y in stops]
        else:
            low, high = sorted((x1, x2))
            stops = sorted({x for x, y in nodes[layer] if y == y1 and low <= x <= high})
            points = [(x, y1) for x in stops]
        for start, end in zip(points, points[1:]):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            edges.append(("wire", layer, (layer, *start), (layer, *end), length))
    for name, lower, upper, x, y in placed_vias:
        edges.append(("via", name, (lower, x, y), (upper, x, y), 0))
    return edges


def terminals(edges, shapes):
    """Pins that each node of the route touches."""
    touched = collections.defaultdict(set)
    for edge in edges:
        for node in edge[2:4]:
            layer, x, y = node
            for pin, (left, bottom, right, top) in shapes.get(layer, []):
                if left <= x <= right and bottom <= y <= top:
                    touched[node].add(pin)
    return touched


def trunk(edges, touched, kept_pins):
    """Splits edges into the trunk that joins the kept pins and the branches that serve only other pins."""
    anchors = {node for node, pins in touched.items() if pins & kept_pins}
    alive = set(range(len(edges)))
    degree = collections.Counter()
    incident = collections.defaultdict(list)
    for index, edge in enumerate(edges):
        for node in edge[2:4]:
            degree[node] += 1
            incident[node].append(index)
    queue = [node for node in degree if degree[node] <= 1 and node not in anchors]
    while queue:
        node = queue.pop()
        for index in incident[node]:
            if index in alive:
                alive.discard(index)
                for other in edges[index][2:4]:
                    degree[other] -= 1
                    if degree[other] <= 1 and other not in anchors:
                        queue.append(other)
    return [edges[index] for index in sorted(alive)], [edges[index] for index in range(len(edges)) if index not in alive]


# Measures
def lengths(edges, units):
    by_layer = collections.Counter()
    via_count = 0
    for kind, layer, start, end, length in edges:
        if kind == "wire":
            by_layer[layer] += length / units
        else:
            via_count += 1
    return by_layer, via_count


def tracks(edges):
    """Wires as merged intervals on each (layer, direction, coordinate), and vias as a set."""
    lines = collections.defaultdict(list)
    vias = set()
    for kind, layer, start, end, length in edges:
        if kind == "via":
            vias.add((layer, start[1], start[2]))
        elif start[1] == end[1]:
            lines[(layer, "vertical", start[1])].append(tuple(sorted((start[2], end[2]))))
        else:
            lines[(layer, "horizontal", start[2])].append(tuple(sorted((start[1], end[1]))))
    merged = {}
    for key, intervals in lines.items():
        intervals.sort()
        union = [list(intervals[0])]
        for low, high in intervals[1:]:
            if low <= union[-1][1]:
                union[-1][1] = max(union[-1][1], high)
            else:
                union.append([low, high])
        merged[key] = union
    return merged, vias


def overlap(first, second, units):
    """Wire length by layer and via count that two routes share."""
    shared = collections.Counter()
    for key, intervals in first[0].items():
        for low, high in intervals:
            for other_low, other_high in second[0].get(key, []):
                common = min(high, other_high) - max(low, other_low)
                if common > 0:
                    shared[key[0]] += common / units
    return shared, len(first[1] & second[1])


def reach(edges, shapes, pins, units):
    """Shortest distance from each of the pins to a wire of the route, summed: the least branch that keeps the route."""
    distance = 0.0
    for pin in pins:
        best = None
        for layer, boxes in shapes.items():
            for owner, (left, bottom, right, top) in boxes:
                if owner != pin:
                    continue
                for kind, name, start, end, length in edges:
                    if kind != "wire":
                        continue
                    low_x, high_x = sorted((start[1], end[1]))
                    low_y, high_y = sorted((start[2], end[2]))
                    gap = max(0, low_x - right, left - high_x) + max(0, low_y - top, bottom - high_y)
                    best = gap if best is None else min(best, gap)
        if best is None:
            raise ParseError(f"no shape or no wire to reach {pin}")
        distance += best / units
    return distance


def total(by_layer):
    return sum(by_layer.values())


def layer_text(by_layer):
    return " ".join(f"{layer}={by_layer[layer]:.1f}" for layer in ROUTING_LAYERS[1:] if by_layer[layer] > 0) or "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEFs")
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--nets", help="file of net names, one a line")
    parser.add_argument("net", nargs="*")
    arguments = parser.parse_args()

    names = list(arguments.net)
    if arguments.nets:
        with open(arguments.nets) as listing:
            names += [line.strip() for line in listing if line.strip()]
    if not names:
        fail("no nets given")
    wanted = {re.sub(r"(?<!\\)([\[\]])", r"\\\1", name) for name in names}

    try:
        via_layers, macros = read_lef(arguments.lef)
        units, components_before, own_vias_before, before = read_def(arguments.before, wanted)
        units_after, components_after, own_vias_after, after = read_def(arguments.after, wanted)
    except ParseError as error:
        fail(str(error))
    if units != units_after:
        fail("the two DEFs have different units")
    vias_before = {**via_layers, **own_vias_before}
    vias_after = {**via_layers, **own_vias_after}
    missing = sorted(wanted - set(after))
    if missing:
        fail(f"not in {arguments.after}: {' '.join(missing)}")

    print(f"# before {arguments.before}, after {arguments.after}")
    print("# wire in um of centre line, then vias; the branches serve only pins that the change added,")
    print("# the lost wiring only pins that it removed; kept, removed and added compare the rest;")
    print("# reach is the least wire from the added pins to the old route")
    print("net pins added_pins lost_pins | before | after | branch | lost | kept | removed | added | reach")
    details = []
    for name in sorted(wanted):
        old = before.get(name, {"pins": set(), "routes": []})
        new = after[name]
        kept_pins = old["pins"] & new["pins"]
        added_pins = new["pins"] - old["pins"]
        try:
            sides = []
            for record, components, vias in ((old, components_before, vias_before), (new, components_after, vias_after)):
                edges = build_graph(*route_shapes(record["routes"], vias))
                shapes = pin_shapes(record["pins"], components, macros, units)
                touched = terminals(edges, shapes)
                reached = set().union(*touched.values()) if touched else set()
                unreached = record["pins"] - reached
                if record["routes"] and unreached:
                    raise ParseError(f"{name}: no wire reaches {sorted(unreached)}")
                sides.append((edges, shapes, *trunk(edges, touched, kept_pins)))
            (old_edges, old_shapes, old_trunk, old_branches), (new_edges, new_shapes, new_trunk, new_branches) = sides
            least = reach(old_trunk, new_shapes, added_pins, units) if old_trunk and added_pins else None
        except ParseError as error:
            fail(str(error))
        wire_before = lengths(old_edges, units)
        wire_after = lengths(new_edges, units)
        branch = lengths(new_branches, units)
        lost = lengths(old_branches, units)
        kept = overlap(tracks(old_trunk), tracks(new_trunk), units)
        old_rest = lengths(old_trunk, units)
        new_rest = lengths(new_trunk, units)
        removed = (total(old_rest[0]) - total(kept[0]), old_rest[1] - kept[1])
        added = (total(new_rest[0]) - total(kept[0]), new_rest[1] - kept[1])
        if name not in before:
            note = " (new net)"
        elif not new["routes"]:
            note = " (no wire after)"
        else:
            note = ""
        cells = [f"{total(wire[0]):.1f} {wire[1]}" for wire in (wire_before, wire_after, branch, lost, kept)]
        cells += [f"{wire[0]:.1f} {wire[1]}" for wire in (removed, added)]
        cells.append("-" if least is None else f"{least:.1f}")
        print(f"{name}{note} {len(new['pins'])} {len(added_pins)} {len(old['pins'] - new['pins'])} | " + " | ".join(cells))
        details.append(f"{name}: before {layer_text(wire_before[0])}; after {layer_text(wire_after[0])}; "
                       f"branch {layer_text(branch[0])}; kept {layer_text(kept[0])}")
    print()
    print("# wire by layer, um")
    for line in details:
        print(line)


if __name__ == "__main__":
    main()
