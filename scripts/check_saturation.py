#!/usr/bin/env python3
# ============================================================================
# check_saturation.py
# Formal proofs of the cycle counters of both releases
# ============================================================================

import argparse
import csv
import io
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
FORMAL = HERE.parent / "tests" / "formal"
TEMPLATE = FORMAL / "saturation.sby"
TOOLS = ["sby", "yosys", "yosys-abc", "yosys-smtbmc", "z3", "yices-smt2"]

STEP = ["reset_sum", "reset_reported", "reset_release_sum", "reset_release_reported", "sum_clear",
        "sum_increment", "sum_saturate", "sum_hold", "reported_load", "reported_next_sum", "reported_hold"]
OUTPUT_PHASE = ["pair_done_timing", "output_cycles_hold", "start_outside_phase", "output_cycles_value"]
STALL_PHASE = OUTPUT_PHASE + ["stall_cycles_hold", "stall_cycles_value"]
BEATS = ["beats_at_done", "stall_bound_at_done", "no_done_at_start", "quiet_outside", "read_one_bank",
         "credit_count", "issued_count", "issued_limit", "issuing_limit", "issuing_in_stream", "issue_finished",
         "idle_outside", "taken_count", "last_beat", "drained_at_done", "window_sum"]
READ = ["output_read_ack", "output_read_data", "stall_read_ack", "stall_read_data", "stall_read_address_error"]

ENGINES = {
    "pdr":    "abc pdr",
    "induct": "k-induction on z3, depth 3",
    "cover":  "cover on yices, depth 90",
}

# task, engine, description, properties
GROUPS = [
    ("released_output_step",  "pdr",    "release 1.1 OUTPUT_CYCLES counter steps",         STEP),
    ("released_output_phase", "pdr",    "release 1.1 OUTPUT_CYCLES against the phase",     OUTPUT_PHASE),
    ("released_phase_cover",  "cover",  "release 1.1 pair reaches the update",             ["output_pair_cover"]),
    ("released_read",         "pdr",    "release 1.1 reads of 0x28 and unmapped 0x2C",     READ),
    ("patched_output_step",   "pdr",    "release 1.2 OUTPUT_CYCLES counter steps",         STEP),
    ("patched_stall_step",    "pdr",    "release 1.2 STALL_CYCLES counter steps",          STEP),
    ("patched_stall_phase",   "pdr",    "release 1.2 both counts against the phase",       STALL_PHASE),
    ("patched_phase_cover",   "cover",  "release 1.2 pair reaches the update",             ["output_pair_cover",
                                                                                             "stall_pair_cover"]),
    ("patched_stall_bound",   "induct", "release 1.2 STALL_CYCLES within OUTPUT_CYCLES",   ["stall_sum_bound",
                                                                                             "stall_cycles_bound"]),
    ("patched_strobe",        "pdr",    "release 1.2 stall strobe and done timing",        ["stall_timing",
                                                                                             "done_timing"]),
    ("patched_stream_beats",  "induct", "release 1.2 1,024 beats and the stall bound",     BEATS),
    ("patched_read",          "pdr",    "release 1.2 reads of 0x28 and 0x2C",              READ),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The arguments are checked against the ECO's new counter, so that swapped
# or unpatched roots fail here rather than in a bind.
def check_sources(released, patched):
    for root, files in ((released, ["ofe_seq.sv", "ofe_regs.sv"]),
                        (patched, ["ofe_seq.sv", "ofe_regs.sv", "ofe_flow_out.sv"])):
        for name in files:
            if not (root / "rtl" / name).is_file():
                fail(f"source not found: {root / 'rtl' / name}")
    if "stall_sum" in (released / "rtl" / "ofe_seq.sv").read_text():
        fail(f"{released} holds the patched sequencer, not release 1.1")
    if "stall_sum" not in (patched / "rtl" / "ofe_seq.sv").read_text():
        fail(f"{patched} holds no stall counter: not the patched copy of ECO 1")
    if not TEMPLATE.is_file():
        fail(f"job template not found: {TEMPLATE}")
    for tool in TOOLS:
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")


def write_job(work, released, patched, timeout):
    text = TEMPLATE.read_text()
    for key, value in (("@RELEASED@", released), ("@PATCHED@", patched), ("@FORMAL@", FORMAL),
                       ("@TIMEOUT@", timeout)):
        text = text.replace(key, str(value))
    job = work / "saturation.sby"
    job.write_text(text)
    return job


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_task(work, job, task, timeout):
    log = work / f"{task}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", "-j", "1", job.name, task], cwd=work, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=timeout + 300)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return "HUNG", time.monotonic() - start
    status_file = work / f"saturation_{task}" / "status"
    if not status_file.is_file():
        return "MISSING", time.monotonic() - start
    words = status_file.read_text().split()
    return (words[0] if words else "MISSING"), time.monotonic() - start


# Property names end in the checker's label, after the bind instance and any
# generate block.
def property_states(work, job, task):
    result = subprocess.run(["sby", job.name, "--statusfmt", "csv"], cwd=work, capture_output=True, text=True)
    states = {}
    for row in csv.DictReader(io.StringIO(result.stdout)):
        if row.get("task_name") != task:
            continue
        label = row["name"].split(".")[-1]
        states[label] = (row["status"], row.get("depth", ""))
    return states


def report(task, engine, description, expected, status, seconds, states):
    where = f"{ENGINES[engine]}, {seconds:.0f} s"
    missing = [name for name in expected if name not in states]
    failed = [f"{name} (step {states[name][1]})" if states[name][1] else name
              for name in expected if name in states and states[name][0] == "FAIL"]
    undecided = [name for name in expected if name in states and states[name][0] not in ("PASS", "FAIL")]
    passed = len(expected) - len(missing) - len(failed) - len(undecided)
    verb = "reached" if engine == "cover" else "proved"
    line = f"{task}: {description}, {passed} of {len(expected)} {verb} ({where})"
    if status == "PASS" and passed == len(expected):
        print(f"PASS: {line}")
        return True
    notes = [f"sby status {status}"]
    if failed:
        notes.append("failed " + ", ".join(failed))
    if undecided:
        notes.append("undecided " + ", ".join(undecided))
    if missing:
        notes.append("no status for " + ", ".join(missing))
    print(f"FAIL: {line}; " + "; ".join(notes))
    return False


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, type=Path, help="root of release 1.1, holding rtl/")
    parser.add_argument("--patched", required=True, type=Path, help="root of the patched copy of ECO 1")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each task")
    args = parser.parse_args()

    released = args.released.resolve()
    patched = args.patched.resolve()
    check_sources(released, patched)
    args.work.mkdir(parents=True, exist_ok=True)
    work = args.work.resolve()
    job = write_job(work, released, patched, args.timeout)

    failed = []
    for task, engine, description, expected in GROUPS:
        status, seconds = run_task(work, job, task, args.timeout)
        states = property_states(work, job, task)
        if not report(task, engine, description, expected, status, seconds, states):
            failed.append(task)

    print(f"check_saturation: {len(GROUPS) - len(failed)} of {len(GROUPS)} groups passed, logs in {work}")
    if failed:
        print("failed: " + " ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
