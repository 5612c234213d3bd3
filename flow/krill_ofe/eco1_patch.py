#!/usr/bin/env python3
# ============================================================================
# eco1_patch.py
# ECO 1 patch list from the two synthesized netlists
# ============================================================================

# Run as: python3 flow/krill_ofe/eco1_patch.py cones RELEASED.v PATCHED.v CONES.v
#         python3 flow/krill_ofe/eco1_patch.py patch RELEASED.v PATCHED.v CONES_MAPPED.v CORRECTION.v CHANGED.txt PATCH.tcl
#
# The registers that the patched netlist adds get their fan-in cones from
# it, up to the registers, ports and macros that both netlists share. The
# first step writes those cones as a module of their own, which is mapped
# again for delay (eco1_cones.tcl): the block's synthesis maps them for a
# clock that ignores wires, and one saturating counter came out as a carry
# ripple of 40 gates. The registers whose next state changed (CHANGED.txt,
# from eco1_diff.py) keep their released cones, and the correction netlist
# turns those cones' outputs into the patched next states. Equivalence of
# the final netlist with the patched netlist is left to sign-off.

import json
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
SCAN_MASTER = "sg13g2_sdfrbpq_1"

cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = open(path).read()
    start = text.index("module %s" % top)
    body = text[start:text.index("endmodule", start)]
    header = body[:body.index(");")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, pins in cell_pattern.findall(body):
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in pin_pattern.findall(pins)})
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[plain(left)] = plain(right)
    del header
    return ports, cells, aliases


def is_register(master):
    return "dfrbp" in master or "sdfrbp" in master


def is_stop(master):
    return is_register(master) or master.startswith("RM_") or "slgcp" in master or "dlh" in master


def register_key(name):
    return name.split("$")[0]


def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                found[net] = (name, pin)
    return found


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
# The fan-in cones of the given registers in the patched netlist, up to the
# registers, ports and macros that the release shares, without buffers. A net
# of a cone is either a boundary reference or a copied cell's output. Where
# the release's cells are given, a cone must stop only at cells it holds.
def cut_cones(patched_ports, patched, aliases, keys, patched_registers, released_registers, released=None):
    driver_of = drivers(patched)
    cells = {}

    def follow(net):
        net = aliases.get(net, net)
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            return "constant:" + net[-1]
        if patched_ports.get(net) == "input":
            return "port:" + net
        name, pin = driver_of[net]
        master, pins = patched[name]
        if master.startswith("sg13g2_buf_"):
            return follow(pins["A"])
        if is_register(master):
            key = register_key(name)
            if key in released_registers:
                return "output:%s/%s" % (released_registers[key], pin)
            return "register:%s" % key
        if is_stop(master):
            if released is not None and name not in released:
                sys.exit("cone stops at %s, which the release lacks" % name)
            return "output:%s/%s" % (name, pin)
        if name not in cells:
            cells[name] = None
            cells[name] = {pin_name: (follow(pin_net) if pin_name not in OUTPUT_PINS else "net:" + pin_net)
                           for pin_name, pin_net in pins.items()}
        return "net:" + net

    outputs = {key: follow(patched[patched_registers[key]][1]["D"]) for key in keys}
    return cells, outputs


# The cones as the module eco1_cones, which eco1_cones.tcl maps again, and
# the boundary and output mapping beside it in CONES.json.
def write_cone_module(generator, patched_path, patched, cells, outputs, keys, cones_path, extra=None):
    inputs = {}

    def signal(reference):
        if reference.startswith("net:"):
            return "n_%s" % re.sub(r"\W", "_", reference[4:])
        if reference not in inputs:
            inputs[reference] = "boundary_%d" % len(inputs)
        return inputs[reference]

    body = []
    for name, pins in sorted(cells.items()):
        connections = ", ".join(".%s(%s)" % (pin, signal(reference)) for pin, reference in sorted(pins.items()))
        body.append("  %s cone_%d (%s);" % (patched[name][0], len(body), connections))
    ports = {}
    assigns = []
    for index, key in enumerate(keys):
        ports["next_%d" % index] = key
        assigns.append("  assign next_%d = %s;" % (index, signal(outputs[key])))
    nets = sorted({signal(reference) for pins in cells.values() for reference in pins.values()
                   if reference.startswith("net:")})
    lines = ["// Generated by %s from %s; do not edit" % (generator, patched_path),
             "module eco1_cones (%s);" % ", ".join(list(inputs.values()) + list(ports))]
    lines += ["  input %s;" % name for name in inputs.values()]
    lines += ["  output %s;" % name for name in ports]
    lines += ["  wire %s;" % name for name in nets]
    lines += body + assigns + ["endmodule"]
    open(cones_path, "w").write("\n".join(lines) + "\n")
    mapping = {"inputs": {name: reference for reference, name in inputs.items()}, "outputs": ports}
    mapping.update(extra or {})
    open(cones_path + ".json", "w").write(json.dumps(mapping, indent=1, sort_keys=True) + "\n")
    return len(ports), len(cells), len(inputs)


# Patch-list names of a mapped cone module's nets: a boundary input as its
# reference, a constant as a tie, and every other net as a new net.
class ConeNets:
    def __init__(self, lines, prefix, mapping, ports, cells, aliases, boundary):
        self.lines = lines
        self.prefix = prefix
        self.mapping = mapping
        self.ports = ports
        self.cells = cells
        self.aliases = aliases
        self.boundary = boundary
        self.nets = {}
        self.driver = drivers(cells)

    def reference(self, net):
        net = self.aliases.get(net, net)
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            return "constant:" + net[-1]
        if self.ports.get(net) == "input":
            return self.boundary(self.mapping["inputs"][net])
        if net not in self.nets:
            self.nets[net] = "%s_net_%d" % (self.prefix, len(self.nets))
            self.lines.append("eco_net %s" % self.nets[net])
        return "new:" + self.nets[net]

    # A cone's buffers are left out, so their loads take the buffer's input.
    def output(self, net):
        net = self.aliases.get(net, net)
        source = self.driver.get(net)
        if source is not None and self.cells[source[0]][0].startswith("sg13g2_buf_"):
            return self.output(self.cells[source[0]][1]["A"])
        return self.reference(net)


def write_cones(released_path, patched_path, cones_path):
    _, released, _ = read_netlist(released_path, "krill_ofe")
    patched_ports, patched, aliases = read_netlist(patched_path, "krill_ofe")
    released_registers = {register_key(name): name for name, (master, _) in released.items() if is_register(master)}
    patched_registers = {register_key(name): name for name, (master, _) in patched.items() if is_register(master)}
    new_registers = sorted(key for key in patched_registers if key not in released_registers)
    lost = sorted(key for key in released_registers if key not in patched_registers)
    if lost:
        sys.exit("registers of the release missing from the patched netlist: %s" % " ".join(lost[:10]))
    cells, outputs = cut_cones(patched_ports, patched, aliases, new_registers, patched_registers, released_registers)
    registers, cell_count, inputs = write_cone_module("flow/krill_ofe/eco1_patch.py", patched_path, patched, cells,
                                                      outputs, new_registers, cones_path)
    print("eco1_patch: %d new registers, %d cone cells, %d boundary inputs" % (registers, cell_count, inputs))


# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------
def write_patch(released_path, patched_path, cones_path, correction_path, changed_path, patch_path):
    _, released, _ = read_netlist(released_path, "krill_ofe")
    _, patched, _ = read_netlist(patched_path, "krill_ofe")
    mapping = json.load(open(cones_path.replace("_mapped.v", ".v") + ".json"))
    cone_ports, cones, cone_aliases = read_netlist(cones_path, "eco1_cones")
    correction_ports, correction, correction_aliases = read_netlist(correction_path, "read_correction")

    released_registers = {register_key(name): name for name, (master, _) in released.items() if is_register(master)}
    patched_registers = {register_key(name): name for name, (master, _) in patched.items() if is_register(master)}
    register_of_output = {pins["Q"]: register_key(name) for name, (master, pins) in released.items()
                          if is_register(master)}
    changed = []
    for line in open(changed_path):
        if line.strip() and not line.startswith("#"):
            label = line.split()[0]
            key = label if label in released_registers else register_of_output.get(label)
            if key is None:
                sys.exit("changed register %s is not in the released netlist" % label)
            changed.append(key)
    new_registers = sorted(mapping["outputs"].values())

    lines = ["# Generated by flow/krill_ofe/eco1_patch.py from %s, %s and %s; do not edit"
             % (cones_path, correction_path, changed_path)]
    register_output = {}
    for index, key in enumerate(new_registers):
        register_output[key] = "eco1_register_net_%d" % index
        lines.append("eco_net %s" % register_output[key])

    def boundary(reference):
        if reference.startswith("register:"):
            return "new:" + register_output[reference[len("register:"):]]
        return reference

    # mapped cones
    cone_nets = ConeNets(lines, "eco1", mapping, cone_ports, cones, cone_aliases, boundary)
    cone_reference = cone_nets.reference
    cone_output = cone_nets.output

    # Cells that serve only the flow stream's strobe are named apart, so that
    # they are placed beside it rather than beside the counter.
    loads = {}
    for name, (master, pins) in cones.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(cone_aliases.get(net, net), []).append(name)
    served = {}

    def registers_served(name):
        if name not in served:
            served[name] = set()
            found = set()
            for pin, net in cones[name][1].items():
                if pin in OUTPUT_PINS:
                    net = cone_aliases.get(net, net)
                    if cone_ports.get(net) == "output":
                        found.add(mapping["outputs"][net])
                    for port, alias in cone_aliases.items():
                        if alias == net and cone_ports.get(port) == "output":
                            found.add(mapping["outputs"][port])
                    for load in loads.get(net, []):
                        found |= registers_served(load)
            served[name] = found
        return served[name]

    cone_cells = 0
    for name, (master, pins) in sorted(cones.items()):
        if master.startswith("sg13g2_buf_"):
            continue
        connections = " ".join("%s %s" % (pin, cone_output(net) if pin not in OUTPUT_PINS else cone_reference(net))
                               for pin, net in sorted(pins.items()))
        keys = registers_served(name)
        group = "strobe" if keys and all(key.startswith("u_flow_out.") for key in keys) else "cell"
        lines.append("eco_cell eco1_%s_%d %s {%s}" % (group, cone_cells, master, connections))
        cone_cells += 1
    ports_by_key = {key: port for port, key in mapping["outputs"].items()}
    for key in new_registers:
        lines.append("eco_register {%s} %s {D %s Q new:%s}"
                     % (patched_registers[key], SCAN_MASTER, cone_output(ports_by_key[key]), register_output[key]))

    # correction of the changed registers
    new_register_of = {key.split(".", 1)[-1]: key for key in new_registers}
    correction_driver = drivers(correction)
    correction_nets = {}

    def correction_reference(net):
        net = correction_aliases.get(net, net)
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            return "constant:" + net[-1]
        if correction_ports.get(net) == "input":
            base, _, bit = net.partition("[")
            bit = "[" + bit if bit else ""
            if base in ("reg_req", "reg_we", "reg_addr"):
                return "port:%s%s" % (base, bit)
            if base == "reg_ack":
                return "output:%s/Q" % released_registers["u_regs.reg_ack"]
            if base == "address_error":
                return "output:%s/Q" % released_registers["u_regs.errors[3]"]
            if base == "stall_cycles":
                return "new:%s" % register_output[new_register_of["stall_cycles%s" % bit]]
            if base == "rdata_released":
                return "input:%s/D" % released_registers["u_regs.reg_rdata%s" % bit]
            if base == "address_error_released":
                return "input:%s/D" % released_registers["u_regs.errors[3]"]
            sys.exit("correction input %s is not mapped" % net)
        source = correction_driver.get(net)
        if source is not None and correction[source[0]][0].startswith("sg13g2_buf_"):
            return correction_reference(correction[source[0]][1]["A"])
        if net not in correction_nets:
            correction_nets[net] = "eco1_correction_net_%d" % len(correction_nets)
            lines.append("eco_net %s" % correction_nets[net])
        return "new:%s" % correction_nets[net]

    targets = {}
    for port, direction in sorted(correction_ports.items()):
        if direction != "output":
            continue
        base, _, bit = port.partition("[")
        bit = "[" + bit if bit else ""
        register = "u_regs.reg_rdata%s" % bit if base == "rdata_next" else "u_regs.errors[3]"
        targets[register] = correction_reference(port)
    correction_cells = 0
    for name, (master, pins) in sorted(correction.items()):
        if master.startswith("sg13g2_buf_"):
            continue
        connections = " ".join("%s %s" % (pin, correction_reference(net)) for pin, net in sorted(pins.items()))
        lines.append("eco_cell eco1_correction_%d %s {%s}" % (correction_cells, master, connections))
        correction_cells += 1
    if sorted(targets) != sorted(changed):
        sys.exit("the correction drives %s, but the changed registers are %s"
                 % (" ".join(sorted(targets)), " ".join(sorted(changed))))
    for register, reference in sorted(targets.items()):
        lines.append("eco_reconnect {%s} D %s" % (released_registers[register], reference))

    lines.append("# %d registers, %d cone cells, %d correction cells, %d changed registers"
                 % (len(new_registers), cone_cells, correction_cells, len(changed)))
    open(patch_path, "w").write("\n".join(lines) + "\n")
    print("eco1_patch: " + lines[-1][2:])


if __name__ == "__main__":
    if sys.argv[1] == "cones":
        write_cones(*sys.argv[2:5])
    else:
        write_patch(*sys.argv[2:8])
