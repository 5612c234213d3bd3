#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Pin lists, mode constraints and corner SPEF of the views
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
MODES = ("func", "mbist", "shift")
SESSION_TIMEOUT_S = 900

results = []


def report(item, problems, summary):
    if problems:
        for problem in problems[:8]:
            print(f"FAIL: {item}: {problem}")
        if len(problems) > 8:
            print(f"FAIL: {item}: {len(problems) - 8} more")
    else:
        print(f"PASS: {item}: {summary}")
    results.append(not problems)


# Each item runs on its own: a parser that stops on a file counts as a fail
# of that item only.
def run_item(item, function, *arguments):
    try:
        problems, summary = function(*arguments)
    except (OSError, ValueError, KeyError, IndexError) as error:
        problems, summary = [f"{type(error).__name__}: {error}"], ""
    report(item, problems, summary)


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
def setting(text, name):
    match = re.search(rf"^set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
    if not match:
        raise ValueError(f"no setting {name}")
    return match[1].strip("{}").split()


def read_setup(path):
    text = Path(path).read_text()
    design = setting(text, "design_name")[0]
    supply_layer = setting(text, "supply_layer_top")[0]
    scale_words = setting(text, "capacitance_scale")
    if len(scale_words) % 2:
        raise ValueError(f"capacitance_scale is not corner and value pairs: {scale_words}")
    scales = {corner: float(value) for corner, value in zip(scale_words[::2], scale_words[1::2])}
    return design, supply_layer, scales


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[(){};:,]|\\\n|[^\s(){};:,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]


# A group is (name, arguments, children, attributes). A simple attribute has
# one value, and write_timing_model can leave out its semicolon.
def liberty_group(tokens, position):
    children, attributes = [], {}
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            return children, attributes, position + 1
        if not re.match(r"[A-Za-z_]", name):
            raise ValueError(f"unparsed Liberty token {name!r} at token {position}")
        follow = tokens[position + 1]
        if follow == ":":
            attributes[name] = tokens[position + 2].strip('"')
            position += 3
        elif follow == "(":
            close = tokens.index(")", position + 2)
            arguments = [token.strip('"') for token in tokens[position + 2:close] if token != ","]
            position = close + 1
            if tokens[position] == "{":
                group_children, group_attributes, position = liberty_group(tokens, position + 1)
                children.append((name, arguments, group_children, group_attributes))
                continue
        else:
            raise ValueError(f"unparsed Liberty statement {name} {follow}")
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    raise ValueError("Liberty file ends inside a group")


def liberty_pins(path, design):
    tokens = liberty_tokens(Path(path).read_text())
    if len(tokens) < 4 or tokens[0] != "library" or tokens[4] != "{":
        raise ValueError("no library group")
    library, _, end = liberty_group(tokens, 5)
    if end != len(tokens):
        raise ValueError("text after the library group")
    widths = {}
    for name, arguments, _, attributes in library:
        if name == "type":
            low, high = sorted((int(attributes["bit_from"]), int(attributes["bit_to"])))
            widths[arguments[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            if int(attributes["bit_width"]) != high - low + 1:
                raise ValueError(f"type {arguments[0]}: bit_width against bit_from and bit_to")
    cells = [group for group in library if group[0] == "cell" and group[1] == [design]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {design}")
    pins = {}
    for name, arguments, children, attributes in cells[0][2]:
        if name in ("pin", "pg_pin"):
            for pin in arguments:
                pins[pin] = attributes.get("direction", "supply" if name == "pg_pin" else "")
        elif name == "bus":
            first, last = widths[attributes["bus_type"]]
            step = 1 if last >= first else -1
            bits = [f"{arguments[0]}[{index}]" for index in range(first, last + step, step)]
            for bit in bits:
                pins[bit] = attributes.get("direction", "")
            for child, child_arguments, _, child_attributes in children:
                if child != "pin":
                    continue
                for pin in child_arguments:
                    pin = pin if "[" in pin else f"{arguments[0]}[{pin}]"
                    if pin not in pins:
                        raise ValueError(f"bus {arguments[0]} holds pin {pin} outside its type")
                    pins[pin] = child_attributes.get("direction", pins[pin])
    return pins


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def lef_pins(path, design):
    tokens = re.findall(r";|[^\s;]+", re.sub(r"#[^\n]*", "", Path(path).read_text()))
    pins, uses, layers = {}, {}, {}
    in_macro = False
    pin = None
    in_port = False
    layer = None
    for index, token in enumerate(tokens):
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if not in_macro:
            if token == "MACRO" and following == design:
                in_macro = True
            continue
        if pin is None:
            if token == "PIN":
                pin = following
                pins[pin], uses[pin], layers[pin] = "", "SIGNAL", []
            elif token == "END" and following == design:
                return pins, uses, layers
            continue
        if token == "END" and following == pin:
            pin = None
        elif token == "PORT":
            in_port = True
        elif token == "END" and in_port:
            in_port = False
        elif token == "DIRECTION":
            pins[pin] = following.lower()
        elif token == "USE":
            uses[pin] = following.upper()
        elif token == "LAYER" and in_port:
            layer = following
        elif token in ("RECT", "POLYGON") and in_port:
            if layer is None:
                raise ValueError(f"pin {pin}: shape before any LAYER")
            layers[pin].append(layer)
    raise ValueError(f"no complete MACRO {design}")


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
def verilog_ports(path, design):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(rf"\bmodule\s+{design}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {design}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {design} has no endmodule")
    if re.search(r"\b(input|output|inout)\b", header[1]):
        raise ValueError("ANSI port list, not parsed")
    order = [name.strip() for name in header[1].split(",")]
    ports, declared = {}, set()
    for statement in text[header.end():end].split(";"):
        statement = statement.strip()
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$",
                         statement, re.S)
        if not match:
            continue
        for name in match[4].split(","):
            name = name.strip()
            if name not in order:
                raise ValueError(f"{match[1]} {name} is not in the port list")
            declared.add(name)
            if match[2] is None:
                ports[name] = match[1]
                continue
            first, last = int(match[2]), int(match[3])
            step = 1 if last >= first else -1
            for index in range(first, last + step, step):
                ports[f"{name}[{index}]"] = match[1]
    undeclared = [name for name in order if name not in declared]
    if undeclared:
        raise ValueError(f"ports without a direction: {' '.join(undeclared[:5])}")
    return ports


# ----------------------------------------------------------------------------
# Pin lists
# ----------------------------------------------------------------------------
def compare_signals(reference, pins):
    problems = []
    signals = {name: direction for name, direction in pins.items() if name not in SUPPLIES}
    missing = sorted(set(reference) - set(signals))
    extra = sorted(set(signals) - set(reference))
    turned = sorted(name for name in set(reference) & set(signals) if reference[name] != signals[name])
    if missing:
        problems.append(f"{len(missing)} of the netlist's pins missing: {' '.join(missing[:6])}")
    if extra:
        problems.append(f"{len(extra)} pins that the netlist lacks: {' '.join(extra[:6])}")
    for name in turned[:6]:
        problems.append(f"{name} is {signals[name]}, {reference[name]} in the netlist")
    return problems


def direction_counts(pins):
    counts = {}
    for name, direction in pins.items():
        if name not in SUPPLIES:
            counts[direction] = counts.get(direction, 0) + 1
    return ", ".join(f"{count} {direction}" for direction, count in sorted(counts.items()))


def check_netlist(path, design):
    ports = verilog_ports(path, design)
    if not ports:
        return ["no ports"], ""
    carried = sorted(set(ports) & set(SUPPLIES))
    problems = [f"supply port {name} in the netlist without supplies" for name in carried]
    return problems, f"{len(ports)} ports ({direction_counts(ports)})"


def check_liberty(path, design, reference):
    pins = liberty_pins(path, design)
    problems = compare_signals(reference, pins)
    problems += [f"supply {name} missing" for name in SUPPLIES if name not in pins]
    supplies = " ".join(f"{name} {pins[name]}" for name in SUPPLIES if name in pins)
    return problems, f"{len(pins)} pins agree with the netlist, supplies {supplies}"


def check_lef(path, design, reference, supply_layer):
    pins, uses, layers = lef_pins(path, design)
    problems = compare_signals(reference, pins)
    for name, use in SUPPLIES.items():
        if name not in pins:
            problems.append(f"supply {name} missing")
            continue
        if uses[name] != use:
            problems.append(f"{name} has USE {uses[name]}, not {use}")
        if not layers[name]:
            problems.append(f"{name} has no port shape")
        elsewhere = sorted(set(layers[name]) - {supply_layer})
        if elsewhere:
            problems.append(f"{name} has shapes on {' '.join(elsewhere)}, not only {supply_layer}")
    for name in pins:
        if name not in SUPPLIES and uses[name] != "SIGNAL":
            problems.append(f"{name} has USE {uses[name]}")
    shapes = " ".join(f"{name} {len(layers.get(name, []))}" for name in SUPPLIES)
    return problems, f"{len(pins)} pins agree with the netlist, supply shapes on {supply_layer}: {shapes}"


def check_power_netlist(path, design, reference):
    ports = verilog_ports(path, design)
    problems = compare_signals(reference, ports)
    for name in SUPPLIES:
        if name not in ports:
            problems.append(f"supply {name} missing")
        elif ports[name] != "inout":
            problems.append(f"supply {name} is {ports[name]}")
    return problems, f"{len(ports)} ports, the netlist's and {' '.join(SUPPLIES)}"


# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------
def start_session(options, mode, work):
    sdc = Path(options.views) / f"{options.design}_{mode}.sdc"
    log = work / f"sdc_{mode}.log"
    if not sdc.is_file():
        return sdc, log, None
    environment = dict(os.environ, VIEWS_NETLIST=str(Path(options.views) / "final.v"), VIEWS_SDC=str(sdc))
    command = shlex.split(options.openroad) + ["-threads", "1", "scripts/check_views.tcl"]
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            output.write(f"{command[0]} did not start: {error}\n")
            return sdc, log, False
    return sdc, log, process


def check_sdc(sdc, log, process):
    if process is None:
        return [f"{sdc} not found"], ""
    if process is False:
        return [log.read_text().strip()], ""
    try:
        status = process.wait(timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        return [f"session timed out after {SESSION_TIMEOUT_S} s, see {log}"], ""
    problems, notes = [], []
    clocks, setup, ports, case, done = [], {}, None, None, False
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("VIEWS "):
            continue
        words = line.split()
        tag = words[1]
        if tag == "message":
            problems.append(line[len("VIEWS message "):])
        elif tag == "error":
            problems.append(f"read_sdc stopped: {line[len('VIEWS error '):]}")
        elif tag == "clocks":
            if int(words[2]) == 0:
                problems.append("no clock")
        elif tag == "clock":
            clocks.append(f"{words[2]} {float(words[3]):g} ns")
            if int(words[4]) == 0:
                problems.append(f"clock {words[2]} has no source")
        elif tag == "setup":
            setup[words[2]] = (int(words[3]), words[4:])
        elif tag == "ports":
            ports = [int(word) for word in words[2:5]]
        elif tag == "case":
            case = (int(words[2]), words[3:])
        elif tag == "done":
            done = True
        else:
            problems.append(f"unparsed line: {line}")
    if not done:
        return problems + [f"session ended early with status {status}, see {log}"], ""
    if status != 0:
        problems.append(f"session exited with status {status}, see {log}")
    if ports is None or case is None or len(setup) != 7:
        return problems + [f"session report incomplete, see {log}"], ""
    for kind, label in (("unconstrained_endpoints", "unconstrained endpoints"),
                        ("no_clock", "register or latch clock pins without a clock")):
        count, first = setup[kind]
        if count:
            problems.append(f"{count} {label}: {' '.join(first)}")
    for kind, (count, first) in sorted(setup.items()):
        if count and kind not in ("unconstrained_endpoints", "no_clock"):
            notes.append(f"{count} {kind.replace('_', ' ')} ({' '.join(first)})")
    total, delayed, clock_ports = ports
    summary = (f"{len(clocks)} clocks ({', '.join(clocks)}), {delayed} of {total} ports with I/O delays "
               f"and {clock_ports} clock ports, {case[0]} case-analysis pins ({' '.join(case[1])})")
    if notes:
        summary += "; check_setup also lists " + ", ".join(notes)
    return problems, summary


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def check_spef(path, design, scale):
    problems = []
    header = {}
    with open(path, errors="replace") as spef:
        for number, line in enumerate(spef):
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET") or number > 200:
                break
            match = re.match(r"\*(\w+)\s+(.*)$", line)
            if match:
                header[match[1]] = match[2].strip()
    if header.get("DESIGN") != f'"{design}"':
        problems.append(f"*DESIGN is {header.get('DESIGN')}, not \"{design}\"")
    unit = header.get("C_UNIT", "").split()
    if len(unit) != 2 or unit[1] != "PF" or not re.match(r"^[\d.eE+-]+$", unit[0]):
        problems.append(f"*C_UNIT is {header.get('C_UNIT')!r}, not a number of PF")
    elif abs(float(unit[0]) - scale) > 1e-9:
        problems.append(f"*C_UNIT is {unit[0]} PF, not the corner's {scale:.2f} PF")
    with open(path, "rb") as spef:
        spef.seek(max(0, path.stat().st_size - 4096))
        tail = spef.read().decode(errors="replace").split()
    if not tail or tail[-1] != "*END":
        problems.append("does not end with *END, written only in part")
    return problems, f"*DESIGN \"{design}\", *C_UNIT {' '.join(unit)}, {path.stat().st_size / 1e6:.1f} MB"


def check_spef_file(path, design, scale):
    if not path.is_file():
        return [f"{path} not found"], ""
    return check_spef(path, design, scale)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/krill_ofe/views")
    parser.add_argument("--setup", default="flow/krill_ofe/setup.tcl")
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    parser.add_argument("--work", default="build/checks/views")
    options = parser.parse_args()

    try:
        design, supply_layer, scales = read_setup(options.setup)
    except (OSError, ValueError) as error:
        print(f"FAIL: settings: {error}")
        sys.exit(1)
    options.design = design
    views = Path(options.views)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    sessions = {mode: start_session(options, mode, work) for mode in MODES}

    def required(path):
        if not path.is_file():
            raise OSError(f"{path} not found")
        return path

    # Pin lists
    netlist = views / "final.v"
    try:
        reference = verilog_ports(required(netlist), design)
    except (OSError, ValueError) as error:
        reference = None
        report("pins final.v", [str(error)], "")
    if reference is not None:
        run_item("pins final.v", check_netlist, netlist, design)
        for corner in scales:
            library = views / f"{design}_{corner}.lib"
            run_item(f"pins {library.name}", lambda path=library: check_liberty(required(path), design, reference))
        lef = views / f"{design}.lef"
        run_item(f"pins {lef.name}", lambda: check_lef(required(lef), design, reference, supply_layer))
        power = views / "final_power.v"
        run_item(f"pins {power.name}", lambda: check_power_netlist(required(power), design, reference))

    # Mode constraints
    for mode, session in sessions.items():
        run_item(f"sdc {mode}", check_sdc, *session)

    # Parasitics
    for corner, scale in scales.items():
        run_item(f"spef {corner}", check_spef_file, views / f"{design}_{corner}.spef", design, scale)

    passed = sum(results)
    print(f"check_views: {passed} passed, {len(results) - passed} failed")
    sys.exit(0 if passed == len(results) else 1)


if __name__ == "__main__":
    main()
