"""Nets whose extracted resistor network does not join all their pins.

python3 flow/split_nets.py SPEF [LIST]

Prints each such net and writes their names to LIST. With --check, the
script fails if it finds one.
"""
import sys


def find_root(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(path):
    names = {}
    found = []
    section = None
    net = None
    pins = []
    parent = {}
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                    continue
                if fields:
                    section = None
            if line.startswith("*D_NET"):
                net = line.split()[1]
                pins = []
                parent = {}
                section = "net"
                nets += 1
            elif net is None:
                continue
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                roots = {find_root(parent, pin) for pin in pins}
                if len(roots) > 1:
                    found.append((names.get(net, net), len(pins), len(roots)))
                net = None
            elif section == "conn" and line.startswith(("*I", "*P")):
                pins.append(line.split()[1])
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"split_nets: unparsed resistor line: {line.strip()}")
                first = find_root(parent, fields[1])
                second = find_root(parent, fields[2])
                if first != second:
                    parent[first] = second
    if nets == 0:
        sys.exit(f"split_nets: no *D_NET in {path}")
    return nets, found


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--check"]
    nets, found = split_nets(args[0])
    for name, pins, parts in found:
        print(f"split net {name}: {pins} pins in {parts} parts")
    print(f"split nets: {len(found)} of {nets}")
    if len(args) > 1:
        with open(args[1], "w") as listing:
            for name, _, _ in found:
                listing.write(name + "\n")
    if "--check" in sys.argv and found:
        sys.exit(1)


if __name__ == "__main__":
    main()
