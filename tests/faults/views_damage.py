#!/usr/bin/env python3
# ============================================================================
# views_damage.py
# Views fault: a copy of the views with one file damaged
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# check-views must fail on each copy for the damage named. Unchanged files
# are linked, and the source folder is only read.
FAULTS = {
    "sdc-port": "krill_ofe_func.sdc",
    "lib-pin": "krill_ofe_typ.lib",
    "lef-supply": "krill_ofe.lef",
    "spef-scale": "krill_ofe_fast.spef",
    "lib-plain": "krill_ofe_slow.lib",
    "lib-voltage": "krill_ofe_fast.lib",
}


def rename_port(text):
    # A port renamed in one delay, as if the SDC had been written for an
    # older netlist
    damaged, count = re.subn(r"\[get_ports \{reg_we\}\]", "[get_ports {reg_wen}]", text, count=1)
    return damaged if count else None


def remove_pin(text):
    start = text.find('pin("tap_tdo") {')
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start] + text[position + 1:]
    return None


def move_supply(text):
    pin = text.find("PIN VDD")
    layer = text.find("LAYER TopMetal1", pin)
    if pin < 0 or layer < 0:
        return None
    return text[:layer] + "LAYER Metal5" + text[layer + len("LAYER TopMetal1"):]


def nominal_scale(text):
    # The fast corner read with the nominal capacitance, as one SPEF for
    # every corner gave
    damaged, count = re.subn(r"^\*C_UNIT .*$", "*C_UNIT 1 PF", text, count=1, flags=re.M)
    return damaged if count else None


def plain_supplies(text):
    # Supplies as write_timing_model gives them, plain input pins
    plain = 'pin("\\1") {\n      direction : input;\n      capacitance : 0.0000;\n    }'
    damaged, count = re.subn(r'pg_pin\("(VDD|VSS)"\)\s*\{[^}]*\}', plain, text)
    return damaged if count == 2 else None


def slow_voltage(text):
    # The slow corner's supply map in the fast model
    damaged, count = re.subn(r"^(\s*voltage_map\(VDD,\s*)[0-9.]+\)", r"\g<1>1.08)", text, count=1, flags=re.M)
    return damaged if count else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("fault", choices=sorted(FAULTS))
    options = parser.parse_args()

    source, copy = Path(options.source).resolve(), Path(options.copy)
    damaged_name = FAULTS[options.fault]
    if not (source / damaged_name).is_file():
        sys.exit(f"{source / damaged_name} not found")
    copy.mkdir(parents=True, exist_ok=True)
    for path in copy.iterdir():
        path.unlink()
    for path in source.iterdir():
        if path.name != damaged_name:
            (copy / path.name).symlink_to(path)

    damage = {"sdc-port": rename_port, "lib-pin": remove_pin,
              "lef-supply": move_supply, "spef-scale": nominal_scale,
              "lib-plain": plain_supplies, "lib-voltage": slow_voltage}[options.fault]
    damaged = damage((source / damaged_name).read_text())
    if damaged is None:
        sys.exit(f"{damaged_name}: nothing to damage for {options.fault}")
    (copy / damaged_name).write_text(damaged)
    print(f"{copy / damaged_name}: {options.fault}")


if __name__ == "__main__":
    main()
