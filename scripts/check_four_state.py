#!/usr/bin/env python3
# ============================================================================
# check_four_state.py
# Four-state reset simulation of the RTL and netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

OUTPUTS = ["s_tile_tready", "m_flow_tvalid", "m_flow_tlast", "reg_ack", "tap_tdo",
           "scan_out/reset", "scan_out/shift"]
RTL_SHIFT_CYCLES = 64
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Zero-delay flops behind a buffered clock tree race with their neighbours in
# Icarus and lose bits. A run-time copy of the kit's models gives every flop
# and latch output 10 ps, which is shorter than any clock period.
def cell_models(work):
    source = CELL_MODELS / "sg13g2_stdcell.v"
    if not source.is_file():
        fail(f"kit cell models not found: {source}")
    text = source.read_text()
    delayed, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
    if count == 0:
        fail(f"no flop output found to delay in {source}")
    copy = work / "sg13g2_stdcell_delayed.v"
    copy.write_text(delayed)
    udp = CELL_MODELS / "sg13g2_udp.v"
    if not udp.is_file():
        fail(f"kit primitives not found: {udp}")
    return [udp, copy]


def sram_models(macros):
    files = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [SRAM_MODELS / f"{name}.v" for name in macros]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"SRAM models not found: {', '.join(missing)}")
    return files


# ----------------------------------------------------------------------------
# One simulation
# ----------------------------------------------------------------------------

# Every scan flop of the netlist, an upper bound on the longest chain
def scan_flops(netlist):
    count = len(re.findall(r"^\s*sg13g2_sdf\w+\s", netlist.read_text(), re.M))
    if count == 0:
        fail(f"no scan flop found in {netlist}")
    return count


def simulate(label, design_files, library_files, work, timeout, shift_cycles):
    work.mkdir(parents=True, exist_ok=True)
    binary = work / f"{label}.vvp"
    log = work / f"{label}.log"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "four_state_tb", "-o", str(binary),
                       str(HERE / "four_state_tb.sv"), *map(str, design_files), *map(str, library_files)]
    try:
        built = subprocess.run(compile_command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        return [f"{label}: iverilog is not installed"]
    except subprocess.TimeoutExpired:
        return [f"{label}: compilation timed out after {timeout} s"]
    (work / f"{label}.compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        lines = (built.stdout + built.stderr).strip().splitlines()
        errors = [line for line in lines if "error" in line.lower()] or lines
        return [f"{label}: compilation failed: " + " | ".join(errors[:5])]

    try:
        run = subprocess.run(["vvp", "-n", str(binary), f"+shift_cycles={shift_cycles}"],
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"{label}: simulation timed out after {timeout} s"]
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        return [f"{label}: vvp exited with {run.returncode}; see {log}"]

    problems = []
    checked = {}
    done = False
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN "):
            print(f"  {label}: {line}")
        elif line.startswith("CHECKED "):
            match = re.fullmatch(r"CHECKED (\S+) samples=(\d+) unknown=(\d+)", line)
            if not match:
                problems.append(f"{label}: unparsed line: {line}")
                continue
            checked[match[1]] = (int(match[2]), int(match[3]))
        elif line.startswith("ACTIVITY ") or line.startswith("SHIFT_CYCLES "):
            print(f"  {label}: {line}")
        elif line.startswith("TIMEOUT"):
            problems.append(f"{label}: testbench time-out ({line})")
        elif line == "FOUR_STATE_DONE":
            done = True
    if not done:
        problems.append(f"{label}: the testbench did not finish; see {log}")

    print(f"  {label}: {'output':<14} {'samples':>8} {'unknown':>8}")
    for name in OUTPUTS:
        if name not in checked:
            problems.append(f"{label}: no result for {name}")
            continue
        samples, unknown = checked[name]
        print(f"  {label}: {name:<14} {samples:>8} {unknown:>8}")
        if samples == 0:
            problems.append(f"{label}: {name} was never sampled")
        if unknown:
            problems.append(f"{label}: {name} unknown in {unknown} of {samples} samples")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root holding design.json")
    parser.add_argument("--netlist", default="build/krill_ofe/final.v")
    parser.add_argument("--require-netlist", action="store_true")
    parser.add_argument("--rtl-only", action="store_true")
    parser.add_argument("--work", default="/var/cache/krill-ofe/work/checks/four_state")
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    root = Path(options.root)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    design_file = root / "design.json"
    if not design_file.is_file():
        fail(f"{design_file} not found")
    design = json.loads(design_file.read_text())
    if design.get("top") != "krill_ofe":
        fail(f"design.json names top {design.get('top')!r}, not krill_ofe")
    rtl = [root / name for name in design.get("files", [])]
    missing = [str(path) for path in rtl if not path.is_file()]
    if not rtl or missing:
        fail(f"RTL files missing: {', '.join(missing) or 'none listed'}")

    library = cell_models(work) + sram_models(design.get("macros", []))
    problems = simulate("rtl", rtl, library, work / "rtl", options.timeout, RTL_SHIFT_CYCLES)

    netlist = Path(options.netlist)
    if options.rtl_only:
        print("  netlist: not simulated (--rtl-only)")
    elif netlist.is_file():
        problems += simulate("netlist", [netlist], library, work / "netlist", options.timeout,
                             scan_flops(netlist))
    elif options.require_netlist:
        problems.append(f"netlist {netlist} not found")
    else:
        print(f"  netlist: {netlist} is not built, so only the RTL was simulated")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print("PASS: no control output unknown after reset, and scan_out known in reset and shift")


if __name__ == "__main__":
    main()
