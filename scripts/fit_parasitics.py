#!/usr/bin/env python3
# ============================================================================
# fit_parasitics.py
# Per-layer wire RC fitted to an extracted SPEF
# ============================================================================
"""Usage: fit_parasitics.py DEF SPEF [NET ...]

Fits capacitance and resistance per micron of Metal2 to Metal5 to the
extracted totals of every signal net routed over 20 um, by least squares
with a constant per net, and compares the fit with the flow's model."""

import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
MINIMUM_LENGTH_UM = 20.0


def routed_lengths(def_path):
    lengths = {}
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS"):
                break
        net = None
        for line in handle:
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = [0.0] * len(LAYERS)
                continue
            match = re.match(r"(\+ ROUTED|NEW) (\w+) (.*)", text)
            if not match or net is None or match.group(2) not in LAYERS or "RECT" in match.group(3):
                continue
            layer = LAYERS.index(match.group(2))
            last_x = last_y = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3)):
                x = last_x if x == "*" else float(x)
                y = last_y if y == "*" else float(y)
                if last_x is not None:
                    lengths[net][layer] += (abs(x - last_x) + abs(y - last_y)) / units
                last_x, last_y = x, y
    return lengths


def extracted_totals(spef_path):
    names = {}
    capacitance = {}
    resistance = {}
    scale = 1.0
    section = None
    net = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                capacitance[net] = float(total) * scale
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    return capacitance, resistance


def fit(lengths, totals):
    rows = [(name, values) for name, values in lengths.items()
            if name in totals and sum(values) > MINIMUM_LENGTH_UM]
    matrix = numpy.array([values + [1.0] for _, values in rows])
    target = numpy.array([totals[name] for name, _ in rows])
    coefficients = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    return rows, matrix, target, coefficients


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    capacitance, resistance = extracted_totals(sys.argv[2])
    if not lengths or not capacitance:
        sys.exit("FAIL: no routed nets or no extracted nets read")

    rows, matrix, target, per_um = fit(lengths, capacitance)
    _, _, _, ohms = fit(lengths, resistance)
    print(f"nets fitted: {len(rows)}")
    print(f"{'layer':8} {'length_um':>11} {'fF_per_um':>10} {'ohm_per_um':>11}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:8} {matrix[:, index].sum():11.0f} {per_um[index]:10.4f} {ohms[index]:11.4f}")
    print(f"{'per net':8} {'':11} {per_um[-1]:10.4f} {ohms[-1]:11.4f}")

    wire = matrix[:, :-1].sum(axis=1)
    for low, high in ((20, 100), (100, 300), (300, 10000)):
        chosen = (wire >= low) & (wire < high)
        print(f"nets {low:>4} to {high:>5} um: {chosen.sum():6d}, "
              f"{target[chosen].sum() / wire[chosen].sum():.3f} fF/um extracted")

    for name in sys.argv[3:]:
        if name in lengths:
            print(name, [round(value) for value in lengths[name]], "um,",
                  f"{capacitance.get(name, float('nan')):.1f} fF")


if __name__ == "__main__":
    main()
