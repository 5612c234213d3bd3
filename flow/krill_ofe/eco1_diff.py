#!/usr/bin/env python3
# ============================================================================
# eco1_diff.py
# Registers whose next-state logic ECO 1 changes
# ============================================================================

# Run as: python3 flow/krill_ofe/eco1_diff.py RELEASED.json PATCHED.json CHANGED.txt
#
# Each register bit's next-state cone is reduced to a signature over cell
# types, parameters and the register outputs and ports it reads, with every
# internal name left out. Bits whose signatures differ, and bits that only
# the patched design has, are listed. Equal signatures mean equal logic;
# a listed bit may still compute the same function, which the netlist
# patch then keeps as it is.

import hashlib
import json
import sys

REGISTER_TYPES = {"$dff", "$adff", "$aldff", "$adffe", "$dffe", "$sdff", "$sdffe", "$dffsr", "$aldffe"}
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$mux", "$bwmux"}

# Memory identifiers are numbered in elaboration order.
IGNORED_PARAMETERS = {"MEMID"}


def parameters(cell):
    kept = {key: value for key, value in cell.get("parameters", {}).items() if key not in IGNORED_PARAMETERS}
    return json.dumps(kept, sort_keys=True)


def load(path):
    design = json.load(open(path))
    (module,) = [m for name, m in design["modules"].items() if m.get("attributes", {}).get("top")] or \
        [design["modules"][name] for name in design["modules"] if not name.startswith("$")
         and "cells" in design["modules"][name] and len(design["modules"][name]["cells"]) > 100]
    return module


class Cones:
    def __init__(self, module):
        self.cells = module["cells"]
        self.bit_names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + net.get("offset", 0))
                    self.bit_names.setdefault(bit, label)
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] == "input":
                    self.ports[bit] = "%s[%d]" % (name, index) if len(port["bits"]) > 1 else name
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.memo = {}
        self.registers = {}
        for name, cell in self.cells.items():
            if cell["type"] in REGISTER_TYPES:
                for index, bit in enumerate(cell["connections"]["Q"]):
                    label = self.bit_names.get(bit, "%s.Q[%d]" % (name, index))
                    self.registers[label] = (name, index)

    def bit(self, bit):
        if not isinstance(bit, int):
            return "const:" + bit
        if bit in self.ports:
            return "port:" + self.ports[bit]
        source = self.driver.get(bit)
        if source is None:
            return "undriven"
        name, pin, index = source
        cell = self.cells[name]
        if cell["type"] in REGISTER_TYPES or not cell["type"].startswith("$"):
            return "state:%s:%s" % (self.bit_names.get(bit, "%s.%s[%d]" % (name, pin, index)), cell["type"])
        if cell["type"] in BITWISE_TYPES and cell["parameters"].get("A_SIGNED", "0").strip("0") == "":
            return self.bitwise(name, index)
        return "%s/%s[%d]" % (self.cell(name), pin, index)

    # Bitwise cells are judged bit by bit, so that a change in one bit of a
    # vector leaves its other bits equal.
    def bitwise(self, name, index):
        key = (name, index)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = "loop"
        cell = self.cells[name]
        parts = [cell["type"]]
        for pin in sorted(cell["connections"]):
            if cell.get("port_directions", {}).get(pin) != "input":
                continue
            bits = cell["connections"][pin]
            if pin == "S" and cell["type"] == "$mux":
                chosen = bits
            elif index < len(bits):
                chosen = [bits[index]]
            else:
                chosen = ["0"]
            parts.append(pin + "=" + ",".join(self.bit(bit) for bit in chosen))
        signature = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[key] = signature
        return signature

    def cell(self, name):
        if name in self.memo:
            return self.memo[name]
        self.memo[name] = "loop"
        cell = self.cells[name]
        parts = [cell["type"], parameters(cell)]
        for pin in sorted(cell["connections"]):
            if cell.get("port_directions", {}).get(pin) == "input":
                parts.append(pin + "=" + ",".join(self.bit(bit) for bit in cell["connections"][pin]))
        signature = hashlib.sha1("|".join(parts).encode()).hexdigest()
        self.memo[name] = signature
        return signature

    def next_state(self, label):
        name, index = self.registers[label]
        cell = self.cells[name]
        parts = [cell["type"], parameters(cell)]
        for pin in sorted(cell["connections"]):
            if pin == "Q":
                continue
            bits = cell["connections"][pin]
            chosen = [bits[index]] if pin in ("D", "AD") and len(bits) > index else bits
            parts.append(pin + "=" + ",".join(self.bit(bit) for bit in chosen))
        return "|".join(parts)


def main(released_path, patched_path, changed_path):
    sys.setrecursionlimit(100000)
    released = Cones(load(released_path))
    patched = Cones(load(patched_path))
    added = sorted(label for label in patched.registers if label not in released.registers)
    removed = sorted(label for label in released.registers if label not in patched.registers)
    changed = sorted(label for label in released.registers
                     if label in patched.registers and released.next_state(label) != patched.next_state(label))
    with open(changed_path, "w") as handle:
        handle.write("# Generated by flow/krill_ofe/eco1_diff.py from %s and %s; do not edit\n"
                     % (released_path, patched_path))
        handle.write("# %d register bits compared, %d changed, %d added, %d removed\n"
                     % (len(released.registers), len(changed), len(added), len(removed)))
        for label in added:
            handle.write("# added %s\n" % label)
        for label in removed:
            handle.write("# removed %s\n" % label)
        for label in changed:
            handle.write(label + "\n")
    print("eco1_diff: %d register bits compared, %d changed, %d added, %d removed"
          % (len(released.registers), len(changed), len(added), len(removed)))
    if removed:
        sys.exit("eco1_diff: the patch removes registers, which the netlist patch does not handle")


if __name__ == "__main__":
    main(*sys.argv[1:4])
