#!/usr/bin/env python3
# ============================================================================
# check_ir.py
# Static IR drop at 1.25 times peak per rail
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

LOAD_SCALE = 1.25
TARGET_PCT = 2.0


# Drop of each rail in one report, as (share %, mV, worst instance)
def read_drops(report_path, odb, problems):
    if not report_path.is_file():
        print(f"FAIL: {report_path} not found; run signoff with the ir check first")
        sys.exit(1)
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        print(f"FAIL: {report_path} is not JSON: {error}")
        sys.exit(1)
    if odb.is_file() and odb.stat().st_mtime > report_path.stat().st_mtime:
        problems.append(f"{report_path} is older than {odb}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        print(f"FAIL: {report_path} holds no ir check")
        sys.exit(1)
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        if item.get("status") == "error":
            problems.append(f"{rail}: the ir check of {report_path} could not measure it ({item.get('text', '')})")
            continue
        match = re.match(r"([-+\d.eE]+) % \(at most [-+\d.eE]+\), ([-+\d.eE]+) mV at (.*)$", item.get("text", ""))
        if not match:
            problems.append(f"{rail}: unparsed ir item text {item.get('text')!r}")
            continue
        rails[rail] = (float(match[1]), float(match[2]), match[3])
    if not rails:
        problems.append(f"the ir check of {report_path} holds no drop by rail")

    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        problems.append(f"{report_path} has no figure ir_drop_pct")
    elif rails and abs(figure - max(share for share, _, _ in rails.values())) > 1e-3 * max(abs(figure), 1e-3):
        problems.append(f"ir_drop_pct {figure:.5g} of {report_path} is not the largest rail's drop")
    return rails, check.get("notes", [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", default=["build/signoff/krill_ofe/report.json"],
                        help="report.json of each load window's ir check")
    parser.add_argument("--odb", default="build/krill_ofe/final.odb")
    options = parser.parse_args()

    # The sign-off power is the workload's peak window, and static drop scales
    # with the load current. Each rail is judged at its worst window.
    problems = []
    odb = Path(options.odb)
    print(f"Static IR drop at {LOAD_SCALE} times the peak against {TARGET_PCT}% of the supply")
    print(f"  {'rail':<6} {'peak %':>8} {'peak mV':>8} {'scaled %':>9} {'scaled mV':>10}  worst instance")
    worst = {}
    first_rails = None
    for report_path in map(Path, options.report):
        rails, notes = read_drops(report_path, odb, problems)
        if first_rails is None:
            first_rails = sorted(rails)
        elif sorted(rails) != first_rails:
            problems.append(f"{report_path} holds rails {', '.join(sorted(rails))}, not {', '.join(first_rails)}")
        print(f"  {report_path}")
        for rail, (share, millivolts, where) in sorted(rails.items()):
            scaled = share * LOAD_SCALE
            print(f"  {rail:<6} {share:8.3f} {millivolts:8.2f} {scaled:9.3f} {millivolts * LOAD_SCALE:10.2f}  {where}")
            if rail not in worst or share > worst[rail]:
                worst[rail] = share
        for note in notes:
            print(f"  note: {note}")
    for rail, share in sorted(worst.items()):
        if share * LOAD_SCALE > TARGET_PCT:
            problems.append(f"{rail}: {share * LOAD_SCALE:.3f}% at {LOAD_SCALE} times peak, over {TARGET_PCT}%")
    print()
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: every rail within {TARGET_PCT}% at {LOAD_SCALE} times peak")


if __name__ == "__main__":
    main()
