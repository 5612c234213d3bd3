#!/usr/bin/env python3
# ============================================================================
# four_state_scan_in_open.py
# Four-state fault: a chain's first flop loses its scan input
# ============================================================================

# Copies a netlist and leaves open the scan data pin that scan_in[0] reaches
# through any buffers, as a missed stitch would. The shift then carries an
# unknown value down chain 0, so check-four-state must fail on the copy with
# scan_out/shift unknown.

import re
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
cells = list(re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))

loads = {}
for cell in cells:
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", cell[3]):
        if pin not in ("X", "Y", "Q"):
            loads.setdefault(net.strip(), []).append((cell, pin))

net = "scan_in[0]"
for _ in range(16):
    sinks = [(cell, pin) for cell, pin in loads.get(net, []) if not cell[1].startswith("sg13g2_antenna")]
    if len(sinks) != 1:
        sys.exit(f"FAULT: {net} has {len(sinks)} loads, not one")
    cell, pin = sinks[0]
    if cell[1].startswith("sg13g2_sdf") and pin == "SCD":
        break
    output = re.search(r"\.X\s*\(\s*([^()]*?)\s*\)", cell[3])
    if not output:
        sys.exit(f"FAULT: {cell[2]} on the scan input path is no buffer")
    net = output[1].strip()
else:
    sys.exit("FAULT: no scan flop found behind scan_in[0]")

body, count = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD()", cell[3])
if count != 1:
    sys.exit(f"FAULT: no scan data pin found on {cell[2]}")
copy.write_text(text[:cell.start(3)] + body + text[cell.end(3):])
print(f"FAULT: scan data pin of {cell[2]} left open")
