#!/usr/bin/env python3
# ============================================================================
# scan_enable_cut.py
# Scan fault: one flop's scan enable tied low
# ============================================================================

# Copies a netlist and ties the scan enable of one scan flop low, as a missed
# scan-enable connection would. The chain still traces, so only the shift
# simulation can find it. check-scan-shift must fail on the copy.

import re
import sys
from pathlib import Path

source, copy = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
flops = list(re.finditer(r"\bsg13g2_sdf\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S))
if len(flops) < 2:
    sys.exit(f"FAULT: {source} has {len(flops)} scan flops")
victim = flops[len(flops) // 2]
body, count = re.subn(r"\.SCE\s*\([^()]*\)", ".SCE(1'b0)", victim[2])
if count != 1:
    sys.exit(f"FAULT: no scan enable found on {victim[1]}")
copy.write_text(text[:victim.start(2)] + body + text[victim.end(2):])
print(f"FAULT: scan enable of {victim[1]} tied low")
