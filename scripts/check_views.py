#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Pins, supplies, constraints and corner SPEF of the views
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


# Supply voltage of each corner, from the PVT label of its cell library
def read_corner_voltages(path):
    text = Path(path).read_text()
    match = re.search(r"^array\s+set\s+cell_corner\s+\{([^}]*)\}", text, re.M)
    if not match:
        raise ValueError("no cell_corner array")
    words = match[1].split()
    voltages = {}
    for corner, label in zip(words[::2], words[1::2]):
        level = re.search(r"_(\d+)p(\d+)V_", label)
        if not level:
            raise ValueError(f"no voltage in the corner label {label}")
        voltages[corner] = float(f"{level[1]}.{level[2]}")
    return voltages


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
            children.append((name, arguments, [], {}))
        else:
            raise ValueError(f"unparsed Liberty statement {name} {follow}")
        if position < len(tokens) and tokens[position] == ";":
            position += 1
    raise ValueError("Liberty file ends inside a group")


# Pins of the model's cell by name, each with its group kind (pin, pg_pin or
# bus bit), direction and attributes, a bus bit inheriting from its bus
def liberty_model(path, design):
    tokens = liberty_tokens(Path(path).read_text())
    if len(tokens) < 5 or tokens[0] != "library" or tokens[4] != "{":
        raise ValueError("no library group")
    library, library_attributes, end = liberty_group(tokens, 5)
    if end != len(tokens):
        raise ValueError("text after the library group")
    voltages = {}
    for name, arguments, _, _ in library:
        if name == "voltage_map":
            if len(arguments) != 2:
                raise ValueError(f"voltage_map({', '.join(arguments)}) is not a name and a voltage")
            voltages[arguments[0]] = float(arguments[1])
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
    kinds, pin_attributes = {}, {}
    for name, arguments, children, attributes in cells[0][2]:
        if name in ("pin", "pg_pin"):
            for pin in arguments:
                if pin in kinds:
                    raise ValueError(f"pin {pin} declared twice")
                kinds[pin], pin_attributes[pin] = name, dict(attributes)
        elif name == "bus":
            first, last = widths[attributes["bus_type"]]
            step = 1 if last >= first else -1
            bits = [f"{arguments[0]}[{index}]" for index in range(first, last + step, step)]
            for bit in bits:
                kinds[bit], pin_attributes[bit] = "bus", dict(attributes)
            for child, child_arguments, _, child_attributes in children:
                if child != "pin":
                    continue
                for pin in child_arguments:
                    pin = pin if "[" in pin else f"{arguments[0]}[{pin}]"
                    if pin not in kinds:
                        raise ValueError(f"bus {arguments[0]} holds pin {pin} outside its type")
                    pin_attributes[pin].update(child_attributes)
    pins = {pin: pin_attributes[pin].get("direction", "supply" if kind == "pg_pin" else "")
            for pin, kind in kinds.items()}
    return {"pins": pins, "kinds": kinds, "attributes": pin_attributes, "voltages": voltages,
            "nominal": library_attributes.get("nom_voltage")}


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


def check_liberty(path, design, reference, voltage):
    model = liberty_model(path, design)
    pins, kinds, attributes, voltages = model["pins"], model["kinds"], model["attributes"], model["voltages"]
    problems = compare_signals(reference, pins)
    if model["nominal"] is None or abs(float(model["nominal"]) - voltage) > 1e-6:
        problems.append(f"nom_voltage is {model['nominal']}, not the corner's {voltage:.2f} V")

    # Supply pins
    levels = []
    for name, use in SUPPLIES.items():
        if name not in pins:
            problems.append(f"supply {name} missing")
            continue
        if kinds[name] != "pg_pin":
            problems.append(f"supply {name} is a plain {kinds[name]}({name}), not a pg_pin")
            continue
        pg_type = attributes[name].get("pg_type")
        if pg_type != f"primary_{use.lower()}":
            problems.append(f"pg_pin {name} has pg_type {pg_type}, not primary_{use.lower()}")
        voltage_name = attributes[name].get("voltage_name")
        expected = voltage if use == "POWER" else 0.0
        if voltage_name not in voltages:
            problems.append(f"pg_pin {name}: no voltage_map for voltage_name {voltage_name}")
        elif abs(voltages[voltage_name] - expected) > 1e-6:
            problems.append(f"voltage_map({voltage_name}) is {voltages[voltage_name]:g} V, "
                            f"not the corner's {expected:.2f} V")
        else:
            levels.append(f"{name} {pg_type} {voltages[voltage_name]:.2f} V")
    for name in sorted(pin for pin, kind in kinds.items() if kind == "pg_pin" and pin not in SUPPLIES):
        problems.append(f"pg_pin {name} that the LEF and the power netlist lack")

    # Related supplies of the signal pins
    related = {"related_power_pin": [name for name, use in SUPPLIES.items() if use == "POWER"],
               "related_ground_pin": [name for name, use in SUPPLIES.items() if use == "GROUND"]}
    signals = [pin for pin in pins if pin not in SUPPLIES]
    for attribute, names in related.items():
        unrelated = [pin for pin in signals if attributes[pin].get(attribute) not in names]
        if unrelated:
            problems.append(f"{len(unrelated)} signal pins without {attribute} {' or '.join(names)}: "
                            f"{' '.join(unrelated[:4])}")
    return problems, (f"{len(pins)} pins agree with the netlist, pg_pin {', '.join(levels)}, "
                      f"{len(signals)} signal pins related to them")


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


# Supply names and kinds as each view gives them, against one another
def check_supplies(lef, libraries, power, design, reference):
    expected = " ".join(f"{name} {use}" for name, use in SUPPLIES.items())
    problems, seen = [], []
    _, uses, _ = lef_pins(lef, design)
    declared = {lef.name: {name: use for name, use in uses.items() if use != "SIGNAL"}}
    for library in libraries:
        model = liberty_model(library, design)
        declared[library.name] = {
            name: model["attributes"][name].get("pg_type", "").replace("primary_", "").upper()
            for name, kind in model["kinds"].items() if kind == "pg_pin"}
    for view, supplies in declared.items():
        found = " ".join(f"{name} {use}" for name, use in sorted(supplies.items()))
        if supplies != SUPPLIES:
            problems.append(f"{view} declares {found or 'no supply'}, not {expected}")
        else:
            seen.append(view)
    ports = sorted(set(verilog_ports(power, design)) - set(reference))
    if ports != sorted(SUPPLIES):
        problems.append(f"{power.name} adds the ports {' '.join(ports) or 'none'}, not {' '.join(SUPPLIES)}")
    else:
        seen.append(f"{power.name} ports")
    return problems, f"{expected} alike in {', '.join(seen)}"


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
# Models read by OpenSTA
# ----------------------------------------------------------------------------
def start_model_session(options, libraries, work):
    log = work / "models.log"
    present = [str(path) for path in libraries if path.is_file()]
    if not present:
        return log, None
    environment = dict(os.environ, VIEWS_MODELS=" ".join(present))
    command = shlex.split(options.openroad) + ["-threads", "1", "scripts/check_views.tcl"]
    with open(log, "w") as output:
        try:
            return log, subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=environment)
        except OSError as error:
            output.write(f"{command[0]} did not start: {error}\n")
            return log, False


# Ports of each model as OpenSTA lists them, and the session's own problems
def read_model_session(log, process):
    if process is None:
        return {}, ["no model to read"]
    if process is False:
        return {}, [log.read_text().strip()]
    try:
        status = process.wait(timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        return {}, [f"session timed out after {SESSION_TIMEOUT_S} s, see {log}"]
    models, problems, done = {}, [], False
    for line in log.read_text(errors="replace").splitlines():
        if not line.startswith("VIEWS "):
            continue
        words = line.split()
        tag = words[1]
        if tag in ("model", "model_message", "model_error", "port"):
            model = models.setdefault(Path(words[2]).name, {"ports": {}, "messages": [], "read": False})
        if tag == "model":
            model["read"] = True
        elif tag == "model_message":
            model["messages"].append(" ".join(words[3:]))
        elif tag == "model_error":
            model["messages"].append(f"read_liberty stopped: {' '.join(words[3:])}")
        elif tag == "port" and len(words) == 6:
            model["ports"][words[3]] = (words[4], words[5] == "1")
        elif tag == "done":
            done = True
        else:
            problems.append(f"unparsed line: {line}")
    if not done:
        problems.append(f"session ended early with status {status}, see {log}")
    elif status != 0:
        problems.append(f"session exited with status {status}, see {log}")
    return models, problems


def check_model(name, session, reference):
    models, session_problems = session
    problems = list(session_problems)
    model = models.get(name)
    if model is None or not model["read"]:
        return problems + (model["messages"] if model else []) + [f"{name} not read"], ""
    problems += model["messages"]
    ports = model["ports"]
    signals = {port: direction for port, (direction, supply) in ports.items() if not supply}
    problems += compare_signals(reference, signals)
    for port, use in SUPPLIES.items():
        if port not in ports:
            problems.append(f"supply {port} missing")
        elif not ports[port][1]:
            problems.append(f"supply {port} read as a plain {ports[port][0]} pin")
        elif ports[port][0] != use.lower():
            problems.append(f"supply {port} read as {ports[port][0]}, not {use.lower()}")
    extra = sorted(port for port, (_, supply) in ports.items() if supply and port not in SUPPLIES)
    if extra:
        problems.append(f"supply pins that the netlist lacks: {' '.join(extra)}")
    supplies = " ".join(f"{port} {ports[port][0]}" for port in SUPPLIES if port in ports)
    return problems, f"read_liberty without messages, {len(signals)} signal pins agree, supplies {supplies}"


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
    clocks, setup, ports, case, done, spares = [], {}, None, None, False, None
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
        elif tag == "spares":
            spares = int(words[2])
        elif tag == "done":
            done = True
        else:
            problems.append(f"unparsed line: {line}")
    if not done:
        return problems + [f"session ended early with status {status}, see {log}"], ""
    if status != 0:
        problems.append(f"session exited with status {status}, see {log}")
    if ports is None or case is None or spares is None or len(setup) != 7:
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
    if spares:
        summary += f"; {spares} spare flip-flop clock pins, tied low, left out"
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
    parser.add_argument("--common", default="flow/common.tcl")
    parser.add_argument("--openroad", default="openroad -no_init -exit")
    parser.add_argument("--work", default="build/checks/views")
    options = parser.parse_args()

    try:
        design, supply_layer, scales = read_setup(options.setup)
        voltages = read_corner_voltages(options.common)
    except (OSError, ValueError) as error:
        print(f"FAIL: settings: {error}")
        sys.exit(1)
    options.design = design
    views = Path(options.views)
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    sessions = {mode: start_session(options, mode, work) for mode in MODES}
    libraries = [views / f"{design}_{corner}.lib" for corner in scales]
    model_session = start_model_session(options, libraries, work)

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
        for corner, library in zip(scales, libraries):
            run_item(f"pins {library.name}",
                     lambda path=library, corner=corner: check_liberty(required(path), design, reference,
                                                                       voltages[corner]))
        lef = views / f"{design}.lef"
        run_item(f"pins {lef.name}", lambda: check_lef(required(lef), design, reference, supply_layer))
        power = views / "final_power.v"
        run_item(f"pins {power.name}", lambda: check_power_netlist(required(power), design, reference))
        run_item("supplies", lambda: check_supplies(required(lef), [required(path) for path in libraries],
                                                    required(power), design, reference))

    # Models read by OpenSTA
    models = read_model_session(*model_session)
    for library in libraries:
        if reference is None:
            report(f"model {library.name}", ["no netlist to compare with"], "")
        else:
            run_item(f"model {library.name}", check_model, library.name, models, reference)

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
