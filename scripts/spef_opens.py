#!/usr/bin/env python3
"""Loads that an extracted net's resistor network leaves open.

Reads a SPEF file and, for every net with a driver and a *RES section (or
only the nets named in a file, one per line), walks the resistors from the
driving pins and lists each load pin that no path reaches. The timer reads
such a load with almost no wire, so a clock figure taken from that SPEF is
optimistic. Prints one line per open load and a count, and exits 1 when any
net is open, 2 when the file cannot be read.

    spef_opens.py FILE.spef [NETS.txt]
"""
import sys
from collections import defaultdict


def read_names(lines):
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*D_NET") or line.startswith("*PORTS") or line.startswith("*POWER_NETS") or \
                    line.startswith("*GROUND_NETS"):
                break
            parts = line.split()
            if len(parts) == 2 and parts[0].startswith("*"):
                names[parts[0]] = parts[1]
    return names


def full(names, node):
    # A node is *ID, *ID:PIN or NAME:PIN; the pin part follows the last ':'
    if ":" in node:
        head, tail = node.rsplit(":", 1)
        return names.get(head, head) + ":" + tail
    return names.get(node, node)


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    try:
        with open(sys.argv[1]) as spef:
            lines = spef.read().split("\n")
        wanted = None
        if len(sys.argv) == 3:
            with open(sys.argv[2]) as listing:
                wanted = {unescape(line.strip()) for line in listing if line.strip()}
    except OSError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2
    names = read_names(lines)
    nets = 0
    opens = 0
    open_nets = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        if not line.startswith("*D_NET"):
            continue
        parts = line.split()
        if len(parts) < 2:
            print(f"ERROR unparsed line {index}: {line}", file=sys.stderr)
            return 2
        net = unescape(names.get(parts[1], parts[1]))
        section = None
        drivers, loads = [], []
        graph = defaultdict(list)
        has_res = False
        while index < len(lines) and not lines[index].startswith("*END"):
            row = lines[index].split()
            index += 1
            if not row:
                continue
            if row[0] in ("*CONN", "*CAP", "*RES"):
                section = row[0]
                has_res = has_res or section == "*RES"
                continue
            if section == "*CONN" and row[0] in ("*I", "*P") and len(row) >= 3:
                pin, direction = row[1], row[2]
                # An input port drives the net; an output port is one of its loads.
                driving = direction == "O" if row[0] == "*I" else direction == "I"
                (drivers if driving else loads).append(pin)
            elif section == "*RES" and len(row) == 4:
                graph[row[1]].append(row[2])
                graph[row[2]].append(row[1])
        if wanted is not None and net not in wanted:
            continue
        if not drivers or not loads or not has_res:
            continue
        nets += 1
        reached = set(drivers)
        frontier = list(drivers)
        while frontier:
            node = frontier.pop()
            for other in graph[node]:
                if other not in reached:
                    reached.add(other)
                    frontier.append(other)
        for load in loads:
            if load not in reached:
                opens += 1
                open_nets.add(net)
                print(f"open {net} {unescape(full(names, load))}")
    if wanted is not None:
        missing = wanted - {unescape(names.get(line.split()[1], line.split()[1]))
                            for line in lines if line.startswith("*D_NET") and len(line.split()) > 1}
        for net in sorted(missing):
            print(f"missing {net}")
        if missing:
            print(f"{len(missing)} named nets are not in the SPEF")
            return 1
    print(f"{opens} open loads on {len(open_nets)} of {nets} nets with a resistor network")
    return 1 if opens else 0


if __name__ == "__main__":
    sys.exit(main())
