#!/usr/bin/env python3
# ============================================================================
# mbist_stuck_bit.py
# Stuck data bit of one macro for the netlist
# ============================================================================

# The stuck bit of the RTL fault patch is made in the netlist simulation
# instead. A copy of the kit's model of the patched wrapper's macro holds the
# same bits of A_DOUT at 1, but only in the instance under that wrapper, so
# that the netlist and its SDF stay as they are.

import argparse
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"mbist_stuck_bit: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("model", help="model copy to write")
    parser.add_argument("--patch", default=str(HERE / "stuck_bit.patch"))
    options = parser.parse_args()

    # wrapper and stuck bits named by the patch
    patch = Path(options.patch).read_text()
    found = re.search(r"^\+\s*\.STUCK_HIGH\s*\((\d+)'h([0-9A-Fa-f_]+)\)\s*\n\+\s*\)\s*(\w+)\s*\(", patch, re.M)
    if not found:
        fail(f"no STUCK_HIGH instance found in {options.patch}")
    stuck, wrapper = int(found[2].replace("_", ""), 16), found[3]

    # macro of that wrapper in the netlist
    netlist = Path(options.netlist).read_text()
    macros = re.findall(rf"^\s*(RM_IHPSG13_\w+)\s+\\?\S*\b{wrapper}[./]u_macro\s", netlist, re.M)
    if len(macros) != 1:
        fail(f"{len(macros)} macros of {wrapper} found in {options.netlist}")
    cell = macros[0]

    # model copy with the bits stuck in that instance
    source = SRAM_MODELS / f"{cell}.v"
    if not source.is_file():
        fail(f"kit model not found: {source}")
    model = source.read_text()
    model, rewired = re.subn(r"\.A_DOUT\(A_DOUT\)", ".A_DOUT(A_DOUT_CORE)", model)
    declaration = re.search(r"^\s*output\s*\[(\d+):0\]\s*A_DOUT\s*;\s*$", model, re.M)
    if rewired == 0 or not declaration:
        fail(f"{source} does not have the expected A_DOUT port or core instance")
    bits = int(declaration[1]) + 1
    if stuck >> bits:
        fail(f"stuck mask {stuck:#x} does not fit the {bits}-bit data output of {cell}")
    mask = f"{bits}'h{stuck:0{(bits + 3) // 4}X}"

    # The block name ends the scope path, and a flat netlist joins the
    # hierarchy with _ or with . depending on the copy.
    fault = f"""
    wire [{bits - 1}:0] A_DOUT_CORE;
    reg  stuck_instance = 1'b0;

    initial begin : stuck
      string path;
      path = $sformatf("%m");
      stuck_instance = ends_with(path, "{wrapper}_u_macro.stuck") || ends_with(path, "{wrapper}.u_macro.stuck");
    end

    function automatic bit ends_with(input string text, input string tail);
      return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
    endfunction

    assign A_DOUT = A_DOUT_CORE | ({{{bits}{{stuck_instance}}}} & {mask});"""
    model = model[:declaration.end()] + fault + model[declaration.end():]

    output = Path(options.model)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(model)
    print(f"mbist_stuck_bit: {cell} under {wrapper}, bits {mask} stuck at 1, model {output}")


if __name__ == "__main__":
    main()
