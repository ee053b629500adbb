#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist and writes their lengths as plusargs."""
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv|clkinvlp|bufinv)_")
INVERTER = re.compile(r"inv")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Returns instances as name -> (master, {pin: net})."""
    text = open(path).read()
    instances = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
        instances[net_name(name)] = (master, pins)
    if not instances:
        sys.exit(f"scan chains: no cell instances read from {path}")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--plusargs", required=True, help="file for the +chain_length_N arguments")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                loads[net].append((name, pin))

    scan_flops = {name for name, (master, _) in instances.items()
                  if SCAN_FLOP.match(master) and not name.startswith(args.spare_prefix)}
    # A spare flop that a functional change put to use joins a chain. The
    # free ones have their scan input tied and are never reached.
    spare_flops = {name for name, (master, _) in instances.items()
                   if SCAN_FLOP.match(master) and name.startswith(args.spare_prefix)}

    # Next stop on a chain net: a flop's SCD or a scan output port,
    # through repeaters, with the inversions on the way
    def follow(net):
        frontier = [(net, 0)]
        seen = set()
        stops = []
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.fullmatch(r"scan_out\[(\d+)\]", net)
            if port:
                stops.append(("port", int(port.group(1)), inversions))
            for name, pin in loads[net]:
                master, pins = instances[name]
                if pin == "SCD" and (name in scan_flops or name in spare_flops):
                    stops.append(("flop", name, inversions))
                elif pin == "A" and REPEATER.match(master):
                    inverted = 1 if INVERTER.search(master) else 0
                    for out_pin in ("X", "Y"):
                        if out_pin in pins:
                            frontier.append((pins[out_pin], inversions + inverted))
        return stops

    lengths = []
    on_chain = set()
    failures = []
    for chain in range(args.chains):
        net = f"scan_in[{chain}]"
        length = 0
        problem = None
        previous = f"scan_in[{chain}]"
        while True:
            stops = follow(net)
            if not stops:
                problem = f"ends after {previous} without reaching a flop or scan_out"
                break
            if len(stops) > 1:
                problem = f"forks after {previous} to " + ", ".join(str(stop[1]) for stop in stops[:4])
                break
            kind, where, inversions = stops[0]
            if inversions % 2:
                problem = f"inverted between {previous} and {where}"
                break
            if kind == "port":
                if where != chain:
                    problem = f"reaches scan_out[{where}]"
                break
            if where in on_chain:
                problem = f"meets {where} a second time"
                break
            on_chain.add(where)
            length += 1
            previous = where
            net = instances[where][1].get("Q")
            if net is None:
                problem = f"{where} has no Q net"
                break
        if problem:
            failures.append(f"chain {chain} broken: {problem}")
            length = 0
        lengths.append(length)
        print(f"scan chains: chain {chain}: {length} flops" + (f" ({problem})" if problem else ""))

    off_chain = len(scan_flops - on_chain)
    print(f"scan chains: {len(on_chain & scan_flops)} of {len(scan_flops)} scan flops on chains, "
          f"and {len(on_chain & spare_flops)} spare flops in use")
    if off_chain:
        failures.append(f"{off_chain} scan flops on no chain")

    with open(args.plusargs, "w") as out:
        out.write(" ".join(f"+chain_length_{chain}={length}" for chain, length in enumerate(lengths)) + "\n")
    for failure in failures:
        print(f"scan chains: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
