#!/usr/bin/env python3
# ============================================================================
# eco3_patch.py
# ECO 3 patch list from the release and patched netlists
# ============================================================================

# Run as: python3 flow/krill_ofe/eco3_patch.py cones RELEASE.v PATCHED.v CHANGED.txt PATCHED.json CONES.v
#         python3 flow/krill_ofe/eco3_patch.py patch RELEASE.v PATCHED.v CONES.v CONES_MAPPED.v PATCH.tcl
#
# RELEASE.v is release 1.3's final netlist, whose names are the database's.
# Every register of the MBIST controller, and every register that the
# patched netlist adds, takes its fan-in cone from the patched netlist, up to
# the registers, ports and macros that both netlists share. The whole
# controller is taken, since its state encoding comes from synthesis and
# must be one throughout. Every register that CHANGED.txt (from
# eco1_diff.py) lists must be among them or kept on purpose. PATCHED.json,
# the elaboration that the diff read, gives the names of each of its bits. The cones are mapped again by eco1_cones.tcl, so they
# keep the file and module names that it reads. Equivalence of the final
# netlist with the patched netlist is left to sign-off.

import json
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_diff import load  # noqa: E402
from eco1_patch import (OUTPUT_PINS, SCAN_MASTER, ConeNets, cut_cones, is_register, read_netlist,  # noqa: E402
                        register_key, write_cone_module)

CONTROLLER = "u_memories.u_mbist."

# The identity is one input of the read multiplexer, so the diff lists every
# read data bit. Only bit 0 changes, by one pin on a spare tie in eco3.tcl
# (ECO 2 Specification, section 5), and the read data registers keep their
# cones.
KEPT_REGISTERS = {"u_regs.reg_rdata[%d]" % bit for bit in range(32)}

# Spare flip-flops of release 1.3 have no counterpart in any RTL.
SPARE_PREFIX = "spare_"


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def registers(cells):
    return {register_key(name): name for name, (master, _) in cells.items()
            if is_register(master) and not name.startswith(SPARE_PREFIX)}


# Every name of each bit of the elaboration, by any one of them
def bit_aliases(json_path):
    module = load(json_path)
    names = defaultdict(set)
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                names[bit].add(name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + net.get("offset", 0)))
    return {label: labels for labels in names.values() for label in labels}


def target_registers(release, patched, changed_path, json_path):
    release_registers = registers(release)
    patched_registers = registers(patched)
    lost = sorted(key for key in release_registers if key not in patched_registers)
    if lost:
        sys.exit("registers of the release missing from the patched netlist: %s" % " ".join(lost[:10]))
    aliases = bit_aliases(json_path)
    changed = []
    for line in open(changed_path):
        if not line.strip() or line.startswith("#"):
            continue
        label = line.split()[0]
        keys = sorted(name for name in aliases.get(label, {label}) if name in patched_registers)
        if len(keys) != 1 or keys[0] not in release_registers:
            sys.exit("changed register %s is not one register of both netlists (%s)" % (label, " ".join(keys)))
        changed.append(keys[0])
    if "u_regs.reg_rdata[0]" not in changed:
        sys.exit("the revision bit u_regs.reg_rdata[0] did not change")
    added = sorted(key for key in patched_registers if key not in release_registers)
    targets = sorted(set(added) | {key for key in patched_registers if key.startswith(CONTROLLER)})
    outside = sorted(key for key in changed if key not in targets and key not in KEPT_REGISTERS)
    if outside:
        sys.exit("changed registers outside the controller: %s" % " ".join(outside[:10]))
    return release_registers, patched_registers, added, targets


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def write_cones(release_path, patched_path, changed_path, json_path, cones_path):
    _, release, _ = read_netlist(release_path, "krill_ofe")
    patched_ports, patched, aliases = read_netlist(patched_path, "krill_ofe")
    release_registers, patched_registers, added, targets = target_registers(release, patched, changed_path,
                                                                            json_path)
    cells, outputs = cut_cones(patched_ports, patched, aliases, targets, patched_registers, release_registers,
                               release)
    registers, cell_count, inputs = write_cone_module("flow/krill_ofe/eco3_patch.py", patched_path, patched, cells,
                                                      outputs, targets, cones_path, {"added": added})
    print("eco3_patch: %d registers (%d added, %d changed), %d cone cells, %d boundary inputs"
          % (registers, len(added), registers - len(added), cell_count, inputs))


# ----------------------------------------------------------------------------
# Patch list
# ----------------------------------------------------------------------------
def write_patch(release_path, patched_path, cones_path, mapped_path, patch_path):
    _, release, _ = read_netlist(release_path, "krill_ofe")
    _, patched, _ = read_netlist(patched_path, "krill_ofe")
    mapping = json.load(open(cones_path + ".json"))
    cone_ports, cone_cells, cone_aliases = read_netlist(mapped_path, "eco1_cones")
    release_registers = registers(release)
    patched_registers = registers(patched)
    added = mapping["added"]

    lines = ["# Generated by flow/krill_ofe/eco3_patch.py from %s; do not edit" % mapped_path]
    register_output = {}
    for index, key in enumerate(added):
        register_output[key] = "eco3_register_net_%d" % index
        lines.append("eco_net %s" % register_output[key])

    def boundary(reference):
        if reference.startswith("register:"):
            return "new:" + register_output[reference[len("register:"):]]
        return reference

    cone_nets = ConeNets(lines, "eco3", mapping, cone_ports, cone_cells, cone_aliases, boundary)
    cone_output = cone_nets.output
    cone_reference = cone_nets.reference

    count = 0
    for name, (master, pins) in sorted(cone_cells.items()):
        if master.startswith("sg13g2_buf_"):
            continue
        connections = " ".join("%s %s" % (pin, cone_output(net) if pin not in OUTPUT_PINS else cone_reference(net))
                               for pin, net in sorted(pins.items()))
        lines.append("eco_cell eco3_cell_%d %s {%s}" % (count, master, connections))
        count += 1

    next_state = {key: cone_output(port) for port, key in mapping["outputs"].items()}
    for key in added:
        lines.append("eco_register {%s} %s {D %s Q new:%s}"
                     % (patched_registers[key], SCAN_MASTER, next_state[key], register_output[key]))
    changed = sorted(key for key in next_state if key not in added)
    for key in changed:
        lines.append("eco_reconnect {%s} D {%s}" % (release_registers[key], next_state[key]))

    lines.append("# %d cone cells, %d added registers, %d changed registers" % (count, len(added), len(changed)))
    open(patch_path, "w").write("\n".join(lines) + "\n")
    print("eco3_patch: " + lines[-1][2:])


if __name__ == "__main__":
    if sys.argv[1] == "cones":
        write_cones(*sys.argv[2:7])
    else:
        write_patch(*sys.argv[2:7])
