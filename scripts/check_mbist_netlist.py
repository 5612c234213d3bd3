#!/usr/bin/env python3
# ============================================================================
# check_mbist_netlist.py
# Memory BIST simulation of the netlist, with SDF
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
RC_RULES = KIT.parent / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
HERE = Path(__file__).resolve().parent

CELL_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}

GROUP_MACROS = {0: 0x00E1, 1: 0x2700, 2: 0x5800, 3: 0x001E}
GROUP_WORDS = {0: 512, 1: 512, 2: 512, 3: 256}
MARCH_OPERATIONS = 10
BACKGROUNDS = 2
OVERHEAD_CYCLES = 32

# request during a test (--requests)
EARLIER_GROUP = 3
REQUESTED_GROUP = 1
REFUSAL_POLLS = 2
POLLS_AFTER_END = 4
REFUSED_ERROR = 0x4


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def macro_name(index):
    if index == 0:
        return "frame 1"
    if index <= 4:
        return f"frame-2 bank {index - 1}"
    if index <= 12:
        return f"flow bank {index - 5}"
    return f"coefficient bank {index - 13}"


def macro_instance(index):
    if index == 0:
        return "u_frame1"
    if index <= 4:
        return f"u_frame2_{index - 1}"
    if index <= 12:
        return f"u_flow_{index - 5}"
    return f"u_coef_{index - 13}"


def run_tool(command, log, timeout, cwd=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

# Without SDF, zero-delay flops behind a buffered clock tree race with their
# neighbours in Icarus and lose bits. A run-time copy of the kit's models then
# gives every flop and latch output 10 ps, which is shorter than any period.
def cell_models(work, annotated):
    source = CELL_MODELS / "sg13g2_stdcell.v"
    udp = CELL_MODELS / "sg13g2_udp.v"
    for path in (source, udp):
        if not path.is_file():
            fail(f"kit cell models not found: {path}")
    if annotated:
        return [udp, source]
    delayed, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.01) (\2, ", source.read_text(), flags=re.M)
    if count == 0:
        fail(f"no flop output found to delay in {source}")
    copy = work / "sg13g2_stdcell_delayed.v"
    copy.write_text(delayed)
    return [udp, copy]


# A model given on the command line stands in for the kit's model of the
# same module.
def sram_models(macros, extra):
    replaced = set()
    for name in extra:
        path = Path(name)
        if not path.is_file():
            fail(f"model not found: {path}")
        replaced.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    files = [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [SRAM_MODELS / f"{name}.v" for name in macros if name not in replaced]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail(f"SRAM models not found: {', '.join(missing)}")
    for name in sorted(replaced):
        print(f"  model of {name} from {', '.join(extra)}, not from the kit")
    return files + [Path(name) for name in extra]


# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------

SDF_SCRIPT = """\
source flow/common.tcl
foreach lib [liberty_files {corner}] {{
  read_liberty $lib
}}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
{parasitics}
write_sdf -include_typ -divider . {sdf}
"""


def write_sdf(root, odb, corner, spef_dir, estimate, work, timeout):
    sdc = root / "constraints" / "krill_ofe_mbist.sdc"
    for path in (odb, sdc, root / "flow" / "common.tcl"):
        if not path.is_file():
            fail(f"{path} not found, so no SDF can be written")
    spef = spef_dir / f"{CELL_CORNERS[corner]}.spef"
    if estimate:
        source = "placement estimate with the flow's wire RC (no routing)"
        parasitics = "set_parasitic_model\nestimate_parasitics -placement"
    elif spef.is_file():
        source = f"sign-off extraction {spef}"
        divider = "/"
        with spef.open() as handle:
            for line in handle:
                if line.startswith("*DIVIDER"):
                    divider = line.split()[1]
                    break
        parasitics = f"sta::set_path_divider {divider}\nread_spef {spef.resolve()}\nsta::set_path_divider /"
    else:
        if not RC_RULES.is_file():
            fail(f"kit extraction rules not found: {RC_RULES}")
        source = f"extraction here with the kit's nominal rules ({spef} not found)"
        extracted = (work / f"{CELL_CORNERS[corner]}_nominal.spef").resolve()
        parasitics = (f"define_process_corner -ext_model_index 0 X\nextract_parasitics -ext_model_file {RC_RULES}\n"
                      f"write_spef {extracted}\nread_spef {extracted}")
    sdf = work / f"{corner}.sdf"
    sdf.unlink(missing_ok=True)
    script = work / f"sdf_{corner}.tcl"
    script.write_text(SDF_SCRIPT.format(corner=corner, odb=odb.resolve(), sdc=sdc.resolve(), parasitics=parasitics,
                                        sdf=sdf.resolve()))
    log = work / f"sdf_{corner}.log"
    result = run_tool(["openroad", "-no_init", "-exit", "-threads", "4", str(script.resolve())], log, timeout,
                      cwd=root)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"\[?ERROR|Error", line) or re.search(r"not found|Nothing is extracted", line)]
    if result.returncode != 0 or errors or not sdf.is_file() or sdf.stat().st_size == 0:
        fail(f"no SDF written for the {corner} corner: {' | '.join(errors[:3])}; see {log}")
    return sdf, source


# ----------------------------------------------------------------------------
# Plain instance names
# ----------------------------------------------------------------------------

# Icarus splits SDF paths at every dot, escaped or not, so the flat netlist's
# escaped names (u_memories.u_flow_2.u_macro) never match. The netlist and the
# SDF are both rewritten with plain names, the same map for each.
ESCAPED = re.compile(r"\\(\S+)(?=\s)")


# Fillers, decaps and antenna diodes do nothing in a simulation, and they
# are left out of the copy with the wire delays to them. The fillers would
# triple the flat scope that Icarus searches for every SDF name, and Icarus
# cannot place a wire delay on a diode's pin, which drives nothing.
PHYSICAL = re.compile(r"^\s*(?:sg13g2_(?:fill|decap)_\d+\s+\S+\s*\(\s*\)"
                      r"|sg13g2_antennanp\s+(\S+)\s*\(\s*\.A\s*\([^;()]*\)\s*\))\s*;\s*\n", re.M)


def plain_netlist(netlist, work):
    removed = set()

    def remove(match):
        if match[1]:
            removed.add(match[1].lstrip("\\"))
        return ""

    text = PHYSICAL.sub(remove, netlist.read_text())
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z_][A-Za-z0-9_$]*", ESCAPED.sub(" ", text)))
    names = {}

    def plain(name):
        if name not in names:
            base = re.sub(r"[^A-Za-z0-9_]", "_", name)
            if not re.match(r"[A-Za-z_]", base):
                base = "_" + base
            candidate, serial = base, 0
            while candidate in taken:
                serial += 1
                candidate = f"{base}_{serial}"
            taken.add(candidate)
            names[name] = candidate
        return names[name]

    copy = work / "netlist_plain.v"
    copy.write_text(ESCAPED.sub(lambda match: plain(match[1]), text))
    return copy, names, removed


def unescape(token):
    return re.sub(r"\\(.)", r"\1", token)


def parse_delays(text):
    """Delay groups of an SDF entry, each a list of min, typ and max or None."""
    groups = re.findall(r"\(([^()]*)\)", text)
    if not groups:
        fail(f"unparsed SDF delays: {text.strip()}")
    return [[float(value) if value else None for value in group.split(":")] for group in groups]


def format_delays(groups):
    return " ".join("(" + ":".join("" if value is None else f"{value:.3f}" for value in group) + ")"
                    for group in groups)


def combine(groups, other, operation):
    return [[None if a is None or b is None else operation(a, b) for a, b in zip(first, second)]
            for first, second in zip(groups, other)]


BUS_PATH = re.compile(r"(\s*)\(IOPATH (\(\w+ \S+\)|\S+) (\w+)\[(\d+)\] (.*)\)\s*$")
INSTANCE = re.compile(r"(\s*\(INSTANCE )(\S+)\)\s*$")
WIRE = re.compile(r"(\s*\(INTERCONNECT )(\S+) (\S+) (.*)\)\s*$")


# The copy differs from the written SDF in these ways, each for Icarus, on
# top of the plain names and the wires to the left-out diodes.
#  - The operating conditions are left out: they carry no delay, and their
#    empty typical value reads as an error.
#  - The timing checks are left out: Icarus evaluates none, and its parser
#    stops at the first one on a bus bit (A_DIN[0]).
#  - Wire delays under 5 ps are left out: they round to zero at the models'
#    10 ps precision, and each one takes milliseconds to place.
#  - Icarus matches only a macro model's full path (A_CLK *> A_DOUT), never
#    one bit. That path gets the fastest bit's delay, and each bit's excess
#    goes onto the wires from its pin, so every load still sees its own sum.
#  - The kit's Liberty has no arc from A_BIST_CLK to A_DOUT, so the BIST read
#    is given the functional read's delay, the nearest figure the kit has.
#    Without it the model's placeholder of 1 ns would stand.
def plain_sdf(sdf, names, removed, work):
    def skip_checks(lines):
        depth = 0
        for line in lines:
            if depth or re.match(r"\s*\(TIMINGCHECK\b", line):
                depth += line.count("(") - line.count(")")
                continue
            yield line

    def split_pin(token):
        # last unescaped dot splits the pin off; a top port has none
        match = re.fullmatch(r"((?:\\.|[^.\\])+)\.([^.\\]+)", token)
        return (unescape(match[1]), match[2]) if match else (None, token)

    # bus paths of each macro
    buses = {}
    instance = None
    with sdf.open() as source:
        for line in skip_checks(source):
            found = INSTANCE.match(line)
            if found:
                instance = unescape(found[2])
            found = BUS_PATH.match(line)
            if found:
                buses.setdefault((instance, found[3]), {}).setdefault(found[2], {})[int(found[4])] = \
                    parse_delays(found[5])
    floors = {}
    excess = {}
    spread = 0.0
    for (instance, output), starts in buses.items():
        if len(starts) != 1:
            fail(f"{instance}: {output} has paths from {', '.join(starts)}, one start expected")
        bits = next(iter(starts.values()))
        floor = None
        for groups in bits.values():
            floor = groups if floor is None else combine(floor, groups, min)
        floors[(instance, output)] = floor
        for bit, groups in bits.items():
            excess[(instance, f"{output}[{bit}]")] = combine(groups, floor, lambda a, b: a - b)
            spread = max(spread, max(value for group in excess[(instance, f"{output}[{bit}]")]
                                     for value in group if value is not None))

    copy = work / f"{sdf.stem}_plain.sdf"
    missing = 0
    wires = [0, 0, 0]
    cell = ""
    written = set()
    with sdf.open() as source, copy.open("w") as target:
        for line in skip_checks(source):
            if re.match(r"\s*\((VOLTAGE|TEMPERATURE) [-0-9.:]+\)\s*$", line):
                continue
            if re.match(r"\s*\(TIMESCALE ", line) and not re.match(r"\s*\(TIMESCALE 1 ?ns\)", line):
                fail(f"{sdf} is not in ns: {line.strip()}")
            celltype = re.match(r'\s*\(CELLTYPE "(\w+)"\)', line)
            found_instance = INSTANCE.match(line)
            bus = BUS_PATH.match(line)
            wire = WIRE.match(line)
            if celltype:
                cell = celltype[1]
            elif found_instance:
                instance = unescape(found_instance[2])
                if instance not in names and "\\" in found_instance[2]:
                    missing += 1
                line = f"{found_instance[1]}{names.get(instance, instance)})\n"
            elif bus:
                if (instance, bus[3]) in written:
                    continue
                written.add((instance, bus[3]))
                delays = format_delays(floors[(instance, bus[3])])
                line = f"{bus[1]}(IOPATH {bus[2]} {bus[3]} {delays})\n"
                if cell.startswith("RM_IHPSG13_") and bus[2] == "A_CLK" and bus[3] == "A_DOUT":
                    line += f"{bus[1]}(IOPATH A_BIST_CLK {bus[3]} {delays})\n"
            elif wire:
                wires[0] += 1
                driver, driver_pin = split_pin(wire[2])
                load, load_pin = split_pin(wire[3])
                if load in removed:
                    wires[2] += 1
                    continue
                delays = parse_delays(wire[4])
                if (driver, driver_pin) in excess:
                    delays = combine(delays, excess[(driver, driver_pin)], lambda a, b: a + b)
                if max(abs(value) for group in delays for value in group if value is not None) < 0.005:
                    continue
                wires[1] += 1
                ends = [pin if name is None else f"{names.get(name, name)}.{pin}"
                        for name, pin in ((driver, driver_pin), (load, load_pin))]
                line = f"{wire[1]}{ends[0]} {ends[1]} {format_delays(delays)})\n"
            target.write(line)
    if missing:
        fail(f"{missing} SDF instances have no counterpart in the netlist")
    print(f"  {sdf.name}: {wires[1]} of {wires[0]} wire delays annotated, {wires[2]} to antenna diodes left out, "
          f"the rest under 5 ps; "
          f"{len(floors)} macro data buses, bits up to {spread * 1000:.0f} ps slower than the fastest moved onto their wires")
    return copy


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Lines that the simulator adds and that carry no result. The bus path
# notice is true but harmless, since each bus has one delay in the SDF copy.
BUS_NOTICE = [
    r"sorry: multi-bit module path delays are currently not fully supported\.",
    r"\s*: using the LSB delay for all bits\.",
]
NOISE = BUS_NOTICE + [r".*: \$finish called at \d+ \(\d+\w+\)"]

# ID register value of the release under test (--id)
IDENTITY = "4B4F4601"


def simulate(label, netlist, library, sdf, work, timeout, requests):
    binary = work / f"{label}.vvp"
    command = ["iverilog", "-g2012", "-s", "mbist_netlist_tb", "-o", str(binary), f"-DID_EXPECTED=32'h{IDENTITY}"]
    if requests:
        command += ["-DREQUESTS"]
    if sdf is None:
        command += ["-DFUNCTIONAL"]
    else:
        command += ["-gspecify", "-ginterconnect", f'-DSDF_FILE="{sdf.resolve()}"']
    command += [str(HERE / "mbist_netlist_tb.sv"), str(netlist), *map(str, library)]
    built = run_tool(command, work / f"{label}.compile.log", timeout)
    if built.returncode != 0:
        lines = (built.stdout + built.stderr).strip().splitlines()
        errors = [line for line in lines if "error" in line.lower()] or lines
        fail(f"{label}: compilation failed: {' | '.join(errors[:5])}; see {work / (label + '.compile.log')}")

    # Icarus repeats its notice on the macros' bus paths at every read, so
    # the log counts those lines instead of holding them.
    started = time.monotonic()
    log = work / f"{label}.log"
    run = run_tool(["vvp", "-n", str(binary)], log, timeout)
    seconds = time.monotonic() - started
    lines = (run.stdout + run.stderr).splitlines()
    kept = [line for line in lines if not any(re.fullmatch(pattern, line) for pattern in BUS_NOTICE)]
    log.write_text("\n".join(kept + [f"({len(lines) - len(kept)} lines of bus path notices left out)", ""]))
    if run.returncode != 0:
        fail(f"{label}: vvp exited with {run.returncode}; see {log}")
    return lines, seconds


GROUP_LINE = re.compile(r"GROUP (\d) done ([01xz]) refused ([01xz]) tested (\d+|x|z) fail ([01xz]{15}) "
                        r"cycles (\d+) stretches (\d+) polls (\d+)")
REFUSAL_LINE = re.compile(r"REFUSAL earlier (\d) requested (\d) done ([01xz]) refused ([01xz]) tested (\d+|x|z) "
                          r"fail ([01xz]{15}) polls (\d+) running ([01xz])")
AFTER_END_LINE = re.compile(r"AFTER_END changed (\d+) polls (\d+) cycles (\d+) stretches (\d+) "
                            r"errors ([0-9a-fA-FxXzZ]{8})")


def judge(label, lines, names, requests):
    problems = []
    groups = {}
    refusal = None
    after_end = None
    verdict = None
    bench_failures = []
    finished = False
    sdf_errors = []
    for line in lines:
        match = GROUP_LINE.fullmatch(line)
        if match:
            groups[int(match[1])] = match
            print(f"  {label}: {line}")
        elif requests and REFUSAL_LINE.fullmatch(line):
            refusal = REFUSAL_LINE.fullmatch(line)
            print(f"  {label}: {line}")
        elif requests and AFTER_END_LINE.fullmatch(line):
            after_end = AFTER_END_LINE.fullmatch(line)
            print(f"  {label}: {line}")
        elif line.startswith("SDF ERROR") or line.startswith("ERROR: NULL handle"):
            sdf_errors.append(line)
        elif line.startswith("MACRO_FAIL "):
            found = re.fullmatch(r"MACRO_FAIL group (\d) bit (\d+) (.+)", line)
            if not found:
                problems.append(f"{label}: unparsed line: {line}")
                continue
            index = int(found[2])
            instance = [name for name in names if re.search(rf"\b{macro_instance(index)}[./]u_macro$", name)]
            where = f" ({instance[0]})" if instance else ""
            print(f"  {label}: fail bit {index}, {macro_name(index)}{where}")
        elif line.startswith("ERROR ") or line.startswith("FAIL: ") or line.startswith("TIMEOUT"):
            print(f"  {label}: {line}")
            if line.startswith("TIMEOUT"):
                problems.append(f"{label}: testbench time-out ({line})")
            if line.startswith("FAIL: "):
                verdict = "FAIL"
                bench_failures.append(line[len("FAIL: "):])
        elif line.startswith("PASS: "):
            print(f"  {label}: {line}")
            verdict = verdict or "PASS"
        elif re.fullmatch(r"REQUEST group \d at [0-9.]+ us", line):
            continue
        elif line == "MBIST_NETLIST_DONE":
            finished = True
        elif not any(re.fullmatch(pattern, line) for pattern in NOISE):
            problems.append(f"{label}: unparsed line: {line}")
    if sdf_errors:
        problems.append(f"{label}: {len(sdf_errors)} SDF annotation errors, first: {sdf_errors[0]}")
    if not finished:
        problems.append(f"{label}: the testbench did not finish")
    if verdict is None:
        problems.append(f"{label}: no PASS or FAIL line")

    # The testbench's verdict is judged again here from its group lines.
    for group in sorted(GROUP_MACROS):
        match = groups.get(group)
        if match is None:
            problems.append(f"{label}: no result for group {group}")
            continue
        done, refused, tested, bits = match[2], match[3], match[4], match[5]
        cycles, stretches = int(match[6]), int(match[7])
        lowest = MARCH_OPERATIONS * GROUP_WORDS[group] * BACKGROUNDS
        highest = lowest + OVERHEAD_CYCLES
        if done != "1":
            problems.append(f"{label}: group {group}: no done")
        if refused != "0":
            problems.append(f"{label}: group {group}: refused is {refused}")
        if tested != str(group):
            problems.append(f"{label}: group {group}: tested group {tested}")
        if stretches != 1 or not lowest <= cycles <= highest:
            problems.append(f"{label}: group {group}: ran {cycles} cycles in {stretches} stretches, "
                            f"expected one of {lowest} to {highest}")
        for index in range(15):
            value = bits[14 - index]
            if value != "0":
                outside = "" if GROUP_MACROS[group] >> index & 1 else ", outside the group"
                problems.append(f"{label}: group {group}: fail bit {index} is {value}, "
                                f"{macro_name(index)}{outside}")
    if requests:
        problems += judge_requests(label, refusal, after_end)
    if verdict == "PASS" and problems:
        problems.append(f"{label}: the testbench passed what this check fails")
    if verdict == "FAIL" and not problems:
        problems.append(f"{label}: testbench: {bench_failures[0]}")
    return problems


# Group 3 runs, run falls and group 1 is requested. The request must be
# refused with group 1 and clear fail bits by the second poll, while group 3
# runs, and group 3 must then end in one stretch of its own length with the
# TDR unchanged and no other test started.
def judge_requests(label, refusal, after_end):
    problems = []
    if refusal is None or after_end is None:
        return [f"{label}: no result for the request during a test"]
    earlier, requested = int(refusal[1]), int(refusal[2])
    done, refused, tested, bits = refusal[3], refusal[4], refusal[5], refusal[6]
    polls, running = int(refusal[7]), refusal[8]
    what = f"{label}: group {requested} requested during group {earlier}"
    if (earlier, requested) != (EARLIER_GROUP, REQUESTED_GROUP):
        problems.append(f"{what}: groups {EARLIER_GROUP} and {REQUESTED_GROUP} expected")
    if done != "1" or polls > REFUSAL_POLLS:
        problems.append(f"{what}: done {done} after {polls} polls, expected 1 by poll {REFUSAL_POLLS}")
    if refused != "1":
        problems.append(f"{what}: refused is {refused}")
    if tested != str(requested):
        problems.append(f"{what}: TDR shows group {tested}")
    for index in range(15):
        value = bits[14 - index]
        if value != "0":
            problems.append(f"{what}: fail bit {index} is {value}, {macro_name(index)}")
    if running != "1":
        problems.append(f"{what}: group {earlier} had ended when the refusal was read")
    changed, polls_after, cycles, stretches = (int(value) for value in after_end.groups()[:4])
    errors = after_end[5]
    lowest = MARCH_OPERATIONS * GROUP_WORDS[earlier] * BACKGROUNDS
    highest = lowest + OVERHEAD_CYCLES
    if changed != 0:
        problems.append(f"{what}: {changed} later polls differ from the refusal")
    if polls_after < POLLS_AFTER_END:
        problems.append(f"{what}: {polls_after} polls after group {earlier} ended, {POLLS_AFTER_END} expected")
    if stretches != 1 or not lowest <= cycles <= highest:
        problems.append(f"{what}: ready low {cycles} cycles in {stretches} stretches, expected one of {lowest} "
                        f"to {highest}")
    if not re.fullmatch(r"[0-9a-fA-F]{8}", errors) or int(errors, 16) != REFUSED_ERROR:
        problems.append(f"{what}: ERRORS reads {errors}, expected {REFUSED_ERROR:08X}")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root holding design.json")
    parser.add_argument("--netlist", default="build/krill_ofe/final.v")
    parser.add_argument("--odb", default="build/krill_ofe/final.odb", help="database the SDF is written from")
    parser.add_argument("--spef-dir", default="build/signoff/krill_ofe/parasitics")
    parser.add_argument("--corner", action="append", choices=sorted(CELL_CORNERS),
                        help="SDF corner, repeatable (default slow and fast)")
    parser.add_argument("--estimate", action="store_true",
                        help="placement estimate of the parasitics, for a database before routing")
    parser.add_argument("--zero-delay", action="store_true", help="no SDF, unit flop delays only")
    parser.add_argument("--model", action="append", default=[], help="Verilog model in place of the kit's")
    parser.add_argument("--work", default="/var/cache/krill-ofe/work/checks/mbist_netlist")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--id", default="4B4F4601", help="ID register value of the release under test, in hex")
    parser.add_argument("--requests", action="store_true",
                        help="also a request during a running test, refused (release 1.4 on)")
    options = parser.parse_args()
    global IDENTITY
    IDENTITY = f"{int(options.id, 16):08X}"

    root = Path(options.root)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    design_file = root / "design.json"
    if not design_file.is_file():
        fail(f"{design_file} not found")
    design = json.loads(design_file.read_text())
    netlist = Path(options.netlist)
    if not netlist.is_file():
        fail(f"netlist {netlist} not found")

    runs = []
    if options.zero_delay:
        runs.append(("zero_delay", None, "no SDF: zero-delay cells, 10 ps on every flop and latch output"))
    else:
        for corner in options.corner or ["slow", "fast"]:
            started = time.monotonic()
            sdf, source = write_sdf(root, Path(options.odb), corner, Path(options.spef_dir), options.estimate,
                                    work, options.timeout)
            print(f"SDF {corner}: {sdf} from {options.odb}, parasitics from {source}, "
                  f"{time.monotonic() - started:.0f} s")
            runs.append((corner, sdf, f"SDF of the {corner} corner, typical value of each triple"))

    problems = []
    for label, sdf, timing in runs:
        library = cell_models(work, sdf is not None) + sram_models(design.get("macros", []), options.model)
        print(f"Memory BIST of {netlist}, {label}: {timing}")
        netlist_copy, names, removed = plain_netlist(netlist, work)
        sdf_copy = None if sdf is None else plain_sdf(sdf, names, removed, work)
        lines, seconds = simulate(label, netlist_copy, library, sdf_copy, work, options.timeout, options.requests)
        print(f"  {label}: simulated in {seconds:.0f} s")
        problems += judge(label, lines, names, options.requests)

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    refusal = ""
    if options.requests:
        refusal = f", and a request of group {REQUESTED_GROUP} during group {EARLIER_GROUP} is refused"
    print(f"PASS: memory BIST of groups 0 to 3 passes on {netlist}{refusal} "
          f"({', '.join(label for label, _, _ in runs)})")


if __name__ == "__main__":
    main()
