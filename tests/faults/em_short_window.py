#!/usr/bin/env python3
# ============================================================================
# em_short_window.py
# EM fault: a second window's solution one segment short
# ============================================================================

# Copies an ir folder and drops the last row of VDD.current.csv, as a
# solution of another database would differ. check-em, given the copy as a
# second window, must fail on the segment count.

import shutil
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
if copy.exists():
    shutil.rmtree(copy)
shutil.copytree(source, copy)
path = copy / "VDD.current.csv"
lines = path.read_text().splitlines(keepends=True)
if len(lines) < 3:
    sys.exit(f"FAULT: {path} holds too few rows")
path.write_text("".join(lines[:-1]))
print(f"FAULT: last row of {path} dropped")
