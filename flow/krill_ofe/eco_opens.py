#!/usr/bin/env python3
# ============================================================================
# eco_opens.py
# Nets of a SPEF whose resistor network leaves pins apart
# ============================================================================

# Run as: python3 flow/krill_ofe/eco_opens.py FILE.spef  (prints one net a line)

import sys


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


names = {}
section = None
net = None
pins = []
parent = {}
for line in open(sys.argv[1]):
    fields = line.split()
    if not fields:
        continue
    word = fields[0]
    if word == "*NAME_MAP":
        section = "map"
    elif word == "*D_NET":
        net, pins, parent, section = fields[1], [], {}, "conn"
    elif word in ("*CONN", "*CAP", "*RES"):
        section = word[1:].lower()
    elif word == "*END":
        if len(pins) > 1:
            root = find(parent, pins[0])
            if any(find(parent, pin) != root for pin in pins):
                print(names.get(net, net))
        section = None
    elif word in ("*I", "*P") and section == "conn":
        pins.append(fields[1])
        parent[fields[1]] = fields[1]
    elif section == "map" and word.startswith("*") and len(fields) > 1:
        names[word] = fields[1]
    elif section == "res" and word.isdigit() and len(fields) >= 3:
        for node in fields[1:3]:
            parent.setdefault(node, node)
        parent[find(parent, fields[1])] = find(parent, fields[2])
