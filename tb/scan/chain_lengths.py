#!/usr/bin/env python3
"""Chain lengths for the scan shift bench, one hex line a scan port.

Each argument FIRST=CHAINS,NETLIST maps the chains 0 to 3 of a stitch listing onto
the scan ports FIRST to FIRST+3. Every scan flop of the netlist must stand on
exactly one chain of its listing.
"""
import argparse
import re
import sys

CHAINS_PER_LEVEL = 4
SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(", re.MULTILINE)


def fail(message):
    print(f"chain_lengths: FAIL: {message}")
    sys.exit(1)


def netlist_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return {name.lstrip("\\") for name in SCAN_FLOP.findall(text)}


def chain_lengths(chains_path, flops):
    lengths = [0] * CHAINS_PER_LEVEL
    seen = set()
    try:
        lines = open(chains_path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {chains_path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split(maxsplit=1)
        if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS_PER_LEVEL:
            fail(f"{chains_path}:{number}: cannot read '{line}'")
        name = fields[1].replace("\\", "")
        if name in seen:
            fail(f"{chains_path}:{number}: {name} stands twice")
        if name not in flops:
            fail(f"{chains_path}:{number}: {name} is no scan flop of the netlist")
        seen.add(name)
        lengths[int(fields[0])] += 1
    if flops - seen:
        fail(f"{len(flops - seen)} scan flops on no chain, such as {sorted(flops - seen)[:3]}")
    for chain, length in enumerate(lengths):
        if length == 0:
            fail(f"{chains_path}: chain {chain} is missing")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("maps", nargs="+", help="FIRST=CHAINS,NETLIST")
    args = parser.parse_args()

    ports = [None] * args.ports
    levels = {}
    for item in args.maps:
        first, _, files = item.partition("=")
        chains_path, _, netlist_path = files.partition(",")
        if not first.isdigit() or not netlist_path:
            fail(f"cannot read the argument '{item}'")
        if files not in levels:
            levels[files] = chain_lengths(chains_path, netlist_flops(netlist_path))
        for chain, length in enumerate(levels[files]):
            port = int(first) + chain
            if port >= args.ports or ports[port] is not None:
                fail(f"scan port {port} is mapped twice or lies outside 0 to {args.ports - 1}")
            ports[port] = length
    if None in ports:
        fail(f"scan ports without a chain: {[port for port, length in enumerate(ports) if length is None]}")

    with open(args.out, "w") as listing:
        listing.write("".join(f"{length:x}\n" for length in ports))
    for port, length in enumerate(ports):
        print(f"scan port {port}: {length} flops")


if __name__ == "__main__":
    main()
