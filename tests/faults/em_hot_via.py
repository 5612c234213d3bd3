#!/usr/bin/env python3
# ============================================================================
# em_hot_via.py
# EM fault: one supply via at 50 mA
# ============================================================================

# Copies sign-off's ir folder and sets the VDD via that carries the most
# current to 50 mA, far above any via array's derated limit in this kit.
# check-em must fail on the copy.

import csv
import shutil
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy)
path = copy / "VDD.current.csv"
with open(path, newline="") as stream:
    rows = list(csv.reader(stream))
vias = [index for index, row in enumerate(rows[1:], 1) if row[0] != row[3]]
if not vias:
    sys.exit(f"FAULT: {path} holds no via")
hottest = max(vias, key=lambda index: abs(float(rows[index][6])))
rows[hottest][6] = "5.000e-02"
with open(path, "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
print(f"FAULT: {rows[hottest][0]}-{rows[hottest][3]} via at ({rows[hottest][1]}, {rows[hottest][2]}) set to 50 mA")
