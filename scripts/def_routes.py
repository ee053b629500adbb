"""Placed components and net routes of a DEF, for the wiring scripts."""

import re

ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE_START = re.compile(r"^\s*(\+ ROUTED|NEW) (\w+) (.*?)\s*(;?)$")
NET_START = re.compile(r"^\s*- (\S+)((?: \(\s*\S+\s+\S+\s*\))*)(?: \+ USE (\w+))?\s*(;?)$")
NET_MORE = re.compile(r"^\s*((?:\(\s*\S+\s+\S+\s*\)\s*)+)(?:\+ USE (\w+))?\s*(;?)$")
PATCH = r"RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
ROUTE_TOKEN = re.compile(rf"{POINT}|{PATCH}|(\w+)")
ROUTE_TEXT = re.compile(rf"(?:(?:{POINT}|{PATCH}|\w+)\s*)+")


class ParseError(Exception):
    pass


def read_def(path, wanted=None, ports=None, routes=True):
    """Returns units, components, the DEF's own vias and, for each wanted net (every net without a list), its pins and route statements.

    A dictionary given as ports is filled with each port's net and direction.
    With routes false the route statements are checked but not kept.
    """
    units = None
    components = {}
    vias = {}
    nets = {}
    section = None
    net = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            where = f"{path}:{number}"
            words = line.split()
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"], ["VIAS"], ["PINS"]):
                    section = words[0]
                    statement = []
                continue
            if words == ["END", section]:
                section = None
                continue
            if section == "PINS":
                statement.extend(words)
                if statement[-1:] != [";"]:
                    continue
                if statement[:1] != ["-"] or "NET" not in statement[:-1]:
                    raise ParseError(f"{where}: unparsed pin: {' '.join(statement)}")
                if ports is not None:
                    direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement[:-1] else None
                    ports[statement[1]] = (statement[statement.index("NET") + 1], direction)
                statement = []
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match:
                    raise ParseError(f"{where}: unparsed component: {line.strip()}")
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y), orient)
            elif section == "VIAS":
                match = re.search(r"^\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
                if not match:
                    raise ParseError(f"{where}: unparsed via: {line.strip()}")
                vias[match.group(1)] = tuple(sorted((match.group(2), match.group(4)), key=ROUTING_LAYERS.index))
            elif section == "NETS":
                if line.startswith("    - "):
                    match = NET_START.match(line)
                    if not match:
                        raise ParseError(f"{where}: unparsed net: {line.strip()}")
                    net = match.group(1)
                    record = {"pins": set(CONNECTION.findall(match.group(2))), "routes": [], "routed": False,
                              "done": bool(match.group(4))}
                    if wanted is None or net in wanted:
                        nets[net] = record
                    continue
                if net is None or record["done"]:
                    raise ParseError(f"{where}: line outside a net: {line.strip()}")
                match = ROUTE_START.match(line)
                if match:
                    layer, rest, end = match.groups()[1:]
                    if layer not in ROUTING_LAYERS or not ROUTE_TEXT.fullmatch(rest):
                        raise ParseError(f"{where}: unparsed route: {line.strip()}")
                    if routes:
                        record["routes"].append((where, layer, rest))
                    record["routed"] = True
                    record["done"] = bool(end)
                    continue
                match = NET_MORE.match(line)
                if not match or record["routed"]:
                    raise ParseError(f"{where}: unparsed line: {line.strip()}")
                record["pins"] |= set(CONNECTION.findall(match.group(1)))
                record["done"] = bool(match.group(3))
    if units is None:
        raise ParseError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components, vias, nets


def route_shapes(routes, vias=None):
    """Wire segments (layer, x1, y1, x2, y2) and vias (name, lower, upper, x, y) of route statements.

    Without a via table the vias are not returned, and a via must end its
    statement, because the layer of the wire after it is not known.
    """
    segments = []
    placed_vias = []
    for where, layer, rest in routes:
        previous = None
        position = 0
        text = rest.strip()
        while position < len(text):
            match = ROUTE_TOKEN.match(text, position)
            if not match:
                raise ParseError(f"{where}: unparsed route: {text[position:]}")
            position = match.end()
            while position < len(text) and text[position] == " ":
                position += 1
            token = match.group(0)
            if token.startswith("("):
                x, y = match.group(1), match.group(2)
                if previous is None:
                    if "*" in (x, y):
                        raise ParseError(f"{where}: route starts with *")
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    if current != previous:
                        if current[0] != previous[0] and current[1] != previous[1]:
                            raise ParseError(f"{where}: diagonal wire")
                        segments.append((layer, *previous, *current))
                previous = current
            elif token.startswith("RECT"):
                if previous is None:
                    raise ParseError(f"{where}: patch without a point")
            elif vias is None:
                if previous is None or position < len(text):
                    raise ParseError(f"{where}: via without a point or wire after a via: {token}")
            else:
                name = match.group(4)
                if name not in vias or previous is None:
                    raise ParseError(f"{where}: unknown via or via without a point: {token}")
                lower, upper = vias[name]
                if layer not in (lower, upper):
                    raise ParseError(f"{where}: via {name} is not on {layer}")
                placed_vias.append((name, lower, upper, *previous))
                layer = upper if layer == lower else lower
    return segments, placed_vias
