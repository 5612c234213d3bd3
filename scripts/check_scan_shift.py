#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py
# Scan chain trace and shift simulation of the netlist
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 8
MARGIN_CYCLES = 64
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
HERE = Path(__file__).resolve().parent

# Cells that a chain may pass through between two scan flops: input pin,
# output pin and whether it inverts. Lockup latches add no shift cycle.
PASS_THROUGH = [
    (r"sg13g2_buf_\d+", "A", "X", False),
    (r"sg13g2_dlygate4sd\d_1", "A", "X", False),
    (r"sg13g2_inv_\d+", "A", "Y", True),
    (r"sg13g2_dllrq_1", "D", "Q", False),
    (r"sg13g2_dlhq_1", "D", "Q", False),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def cell_directions():
    path = CELL_MODELS / "sg13g2_stdcell.v"
    if not path.is_file():
        fail(f"kit cell models not found: {path}")
    directions = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.S | re.M):
        pins = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
            for name in names.split(","):
                pins[name.strip()] = kind
        directions[module] = pins
    return directions


class Netlist:
    def __init__(self, path, top):
        text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            fail(f"{path} holds no module {top}")
        self.ports = {}
        self.instances = {}
        self.alias = {}
        tokens = TOKEN.findall(match[1])
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            self.statement(statement)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            rest = [word for word in words[1:] if word not in ("wire", "reg", "logic")]
            low = high = None
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for token in rest:
                if token == ",":
                    continue
                name = self.name(token)
                if head != "wire":
                    if low is None:
                        self.ports[name] = head
                    else:
                        for index in range(min(low, high), max(low, high) + 1):
                            self.ports[f"{name}[{index}]"] = head
            return
        if head == "assign":
            left, right = self.expression(words[1:words.index("=")]), self.expression(words[words.index("=") + 1:])
            if len(left) != len(right):
                fail(f"assign of {len(right)} bits to {len(left)}: {' '.join(words)}")
            for target, source in zip(left, right):
                self.alias[target] = source
            return
        if len(words) < 3 or words[2] != "(":
            fail(f"unparsed netlist statement: {' '.join(words[:12])}")
        cell, instance = words[0], self.name(words[1])
        pins = {}
        position = 3
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.expression(words[start:end])
                position = end + 1
            else:
                position += 1
        self.instances[instance] = (cell, pins)

    def expression(self, words):
        """Bits of an expression, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(word)
            return bits + self.expression(part)
        if re.fullmatch(r"\d+'[bB][01xXzZ_]+", words[0]):
            return [f"const:{bit}" for bit in words[0].split("'")[1][1:].replace("_", "")]
        name = self.name(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 1:
            return [name]
        fail(f"unparsed expression: {' '.join(words)}")

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chains(netlist, directions):
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for instance, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if len(bits) != 1:
                continue
            net = netlist.resolve(bits[0])
            kind = directions.get(cell, {}).get(pin)
            if kind == "input":
                loads[net].append((instance, pin))
            elif kind == "output":
                outputs[instance].append((pin, net))
    port_of = defaultdict(list)
    for port, kind in netlist.ports.items():
        if kind == "output":
            port_of[netlist.resolve(port)].append(port)

    def passes(cell):
        for pattern, pin_in, pin_out, inverts in PASS_THROUGH:
            if re.fullmatch(pattern, cell):
                return pin_in, pin_out, inverts
        return None

    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins and "SCE" in pins}

    # Spare flops carry no function and stay off the chains, with their clock
    # tied low. One that a chain reaches is taken as a break in it.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spares

    def next_stops(net):
        """Scan inputs and scan-out ports reached from a net through pass-through cells."""
        found = []
        frontier = [(net, False)]
        visited = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in port_of.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inverted))
            for instance, pin in loads.get(net, []):
                cell = netlist.instances[instance][0]
                if instance in scan_flops and pin == "SCD":
                    found.append(("flop", instance, inverted))
                    continue
                path = passes(cell)
                if path and pin == path[0]:
                    for out_pin, out_net in outputs[instance]:
                        if out_pin == path[1]:
                            frontier.append((out_net, inverted ^ path[2]))
        return found

    chains = []
    problems = []
    used = set()
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        if port not in netlist.ports:
            problems.append(f"{port} is not a port of the netlist")
            continue
        flops = []
        inverted = False
        stops = next_stops(netlist.resolve(port))
        end = None
        while True:
            if len(stops) != 1:
                where = flops[-1] if flops else port
                problems.append(f"chain {index}: {where} reaches {len(stops)} scan inputs or outputs "
                                f"({', '.join(stop[1] for stop in stops[:4])})")
                break
            kind, name, flip = stops[0]
            inverted ^= flip
            if kind == "port":
                end = name
                break
            if name in used:
                problems.append(f"chain {index}: {name} is already on a chain")
                break
            used.add(name)
            flops.append(name)
            pins = netlist.instances[name][1]
            stops = []
            for pin in ("Q", "Q_N"):
                if pin in pins and len(pins[pin]) == 1:
                    reached = next_stops(netlist.resolve(pins[pin][0]))
                    stops += [(stop, item, flip ^ (pin == "Q_N")) for stop, item, flip in reached]
        if end is not None:
            output = int(end[len("scan_out["):-1])
            chains.append({"index": index, "output": output, "length": len(flops), "inverted": inverted,
                           "first": flops[0] if flops else None, "last": flops[-1] if flops else None})
    left = sorted(scan_flops - used)
    if left:
        problems.append(f"{len(left)} scan flops are on no chain, first {left[0]}")
    return chains, problems, len(scan_flops), len(spares)


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def cell_models(work):
    source = CELL_MODELS / "sg13g2_stdcell.v"
    text = source.read_text()
    # Flop and latch outputs get 10 ps, so that zero-delay clock buffers do
    # not race the data in Icarus.
    delayed, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", r"\1buf #(0.01) (\2, ", text, flags=re.M)
    if count == 0:
        fail(f"no flop output found to delay in {source}")
    copy = work / "sg13g2_stdcell_delayed.v"
    copy.write_text(delayed)
    return [CELL_MODELS / "sg13g2_udp.v", copy]


def simulate(netlist_path, macros, cycles, work, timeout):
    library = cell_models(work)
    library += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"] + [SRAM_MODELS / f"{name}.v" for name in macros]
    missing = [str(path) for path in library if not path.is_file()]
    if missing:
        fail(f"models not found: {', '.join(missing)}")
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", f"-DSCAN_CYCLES={cycles}", "-s", "scan_shift_tb", "-o", str(binary),
               str(HERE / "scan_shift_tb.sv"), str(netlist_path), *map(str, library)]
    try:
        built = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (work / "compile.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        errors = [line for line in (built.stdout + built.stderr).splitlines() if "error" in line.lower()]
        fail(f"compilation failed: {' | '.join(errors[:5])}; see {work / 'compile.log'}")
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {timeout} s")
    (work / "simulation.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "SCAN_SHIFT_DONE" not in run.stdout:
        fail(f"simulation did not finish; see {work / 'simulation.log'}")
    driven, observed = {}, {}
    for line in run.stdout.splitlines():
        match = re.fullmatch(r"(IN|OUT) (\d+) ([01xz]*)", line)
        if match:
            (driven if match[1] == "IN" else observed)[int(match[2])] = match[3]
    return driven, observed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/krill_ofe/final.v")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="/var/cache/krill-ofe/work/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    netlist_path = Path(options.netlist)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} not found")
    design_path = Path(options.design)
    if not design_path.is_file():
        fail(f"{design_path} not found")
    design = json.loads(design_path.read_text())

    netlist = Netlist(netlist_path, design.get("top", "krill_ofe"))
    chains, problems, scan_flop_count, spare_count = trace_chains(netlist, cell_directions())
    print(f"Scan chains of {netlist_path}: {scan_flop_count} scan flops, {spare_count} spare flip-flops left out")
    print(f"  {'chain':>5} {'out':>4} {'flops':>6} {'inverts':>8}  first and last flop")
    for chain in chains:
        print(f"  {chain['index']:>5} {chain['output']:>4} {chain['length']:>6} {str(chain['inverted']):>8}  "
              f"{chain['first']} .. {chain['last']}")
    if problems or not chains:
        for problem in problems or ["no chain found"]:
            print(f"FAIL: {problem}")
        sys.exit(1)

    cycles = max(chain["length"] for chain in chains) + MARGIN_CYCLES
    driven, observed = simulate(netlist_path, design.get("macros", []), cycles, work, options.timeout)

    print(f"Shift of {cycles} cycles with test_mode and scan_en high")
    print(f"  {'chain':>5} {'compared':>9} {'wrong':>6} {'unknown':>8}")
    for chain in chains:
        index, length = chain["index"], chain["length"]
        sent, seen = driven.get(index), observed.get(chain["output"])
        if sent is None or seen is None or len(sent) != cycles or len(seen) != cycles:
            problems.append(f"chain {index}: no complete simulation record")
            continue
        wrong = unknown = 0
        first_wrong = None
        for cycle in range(length, cycles):
            expected = sent[cycle - length]
            if chain["inverted"]:
                expected = "1" if expected == "0" else "0"
            if seen[cycle] not in "01":
                unknown += 1
            elif seen[cycle] != expected:
                wrong += 1
            if seen[cycle] != expected and first_wrong is None:
                first_wrong = cycle
        compared = cycles - length
        print(f"  {index:>5} {compared:>9} {wrong:>6} {unknown:>8}")
        if compared <= 0:
            problems.append(f"chain {index}: nothing compared")
        if wrong or unknown:
            problems.append(f"chain {index}: {wrong} wrong and {unknown} unknown bits at scan_out[{chain['output']}], "
                            f"first in cycle {first_wrong}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: {len(chains)} chains shift {scan_flop_count} flops end to end")


if __name__ == "__main__":
    main()
