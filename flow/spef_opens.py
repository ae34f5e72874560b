#!/usr/bin/env python3
"""Lists the nets of a SPEF file whose connections are not joined by its resistors.

Each *D_NET's *CONN pins and ports must fall into one piece of the graph that its *RES entries draw. A net with two or more
connections and no resistor is open too. The names are printed one a line, mapped back through the name map. The ECO stage
runs this on its own extraction of each round's database (flow/eco_opens.tcl). A line that cannot be read ends the check
with status 2.
"""
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def check(path):
    names = {}
    opens = []
    nets = 0
    section = None
    net = None
    conns = []
    parent = {}
    resistors = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section == "names" and head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                names[head] = words[1]
                continue
            if head == "*NAME_MAP":
                section = "names"
            elif head == "*D_NET":
                section, net, conns, parent, resistors = "net", words[1], [], {}, 0
                nets += 1
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "*RES"
            elif head == "*END":
                if net is None:
                    raise ValueError(f"{path}:{number}: *END outside a net")
                roots = {find(parent, node) for node in conns}
                if len(conns) > 1 and (resistors == 0 or len(roots) > 1):
                    opens.append(names.get(net, net).replace("\\.", "."))
                section, net = None, None
            elif section == "*CONN":
                if head not in ("*I", "*P") or len(words) < 3:
                    raise ValueError(f"{path}:{number}: unreadable connection: {line.strip()}")
                conns.append(words[1])
            elif section == "*RES":
                if len(words) < 4:
                    raise ValueError(f"{path}:{number}: unreadable resistor: {line.strip()}")
                a, b = find(parent, words[1]), find(parent, words[2])
                parent[a] = b
                resistors += 1
    if nets == 0:
        raise ValueError(f"{path}: no *D_NET read")
    return nets, opens


def main():
    if len(sys.argv) != 2:
        print("usage: spef_opens.py FILE.spef", file=sys.stderr)
        return 2
    try:
        nets, opens = check(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"spef_opens: {error}", file=sys.stderr)
        return 2
    print(f"checked {nets} nets")
    for name in opens:
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
