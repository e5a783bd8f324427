#!/usr/bin/env python3
"""Builds the top bench on the RTL and on copies of it with one injected fault each,
and runs each fault's bench run. The run must pass on the RTL as it is, and must
print BENCH FAIL with the fault's expected error text on each faulted copy.

Usage: python3 tb/inject_fault.py [--faults FILE] [--out DIR] [--only NAME]
Exit status 0 only when every judgement holds.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PERIOD_NS = "0.88889"
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]


def fail(message):
    print(f"bench-injected: {message}")
    sys.exit(1)


def inject(source, fault):
    """The text of source with the fault's line replaced; the line must occur once."""
    lines = source.split("\n")
    hits = [index for index, line in enumerate(lines) if line == fault["old"]]
    if len(hits) != 1:
        fail(f"{fault['name']}: the line {fault['old']!r} occurs {len(hits)} times in {fault['file']}, not once")
    lines[hits[0]] = fault["new"]
    return "\n".join(lines), hits[0] + 1


def build_and_run(name, rtl_dir, files, plusargs, out):
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    sources = [os.path.join(ROOT, "tb/cells/ICGx1_ASAP7_75t_R.v"), os.path.join(ROOT, "tb/bench_faults.sv"),
               os.path.join(ROOT, "tb/models/fakeram7_64x256.sv"), os.path.join(ROOT, "tb/models/fakeram_256x128.sv")]
    sources += [os.path.join(rtl_dir, os.path.basename(path)) for path in files]
    sources += [os.path.join(ROOT, "tb/beam_selector_tb.sv")]
    command = ["verilator", *VERILATOR_FLAGS, "--top-module", "beam_selector_tb", "--Mdir", os.path.join(work, "obj"),
               "-o", "bench", *sources]
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{name}: the bench build did not finish: {error}")
    if built.returncode != 0:
        fail(f"{name}: the bench build failed, see {work}/build.log")
    run = [os.path.join(work, "obj", "bench"), "+verilator+seed+1", *plusargs.split(), f"+period_ns={PERIOD_NS}"]
    try:
        result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{name}: the run did not finish: {error}")
    with open(os.path.join(work, "run.log"), "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout


def verdict(output):
    """BENCH PASS or BENCH FAIL as the bench's last such line, else None."""
    found = None
    for line in output.splitlines():
        if line.strip() in ("BENCH PASS", "BENCH FAIL"):
            found = line.strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", default=os.path.join(ROOT, "tests/cases/bench_injected/faults.json"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/injected"))
    parser.add_argument("--only")
    arguments = parser.parse_args()
    with open(arguments.faults) as handle:
        table = json.load(handle)
    if table.get("format") != "beam_selector injected faults 1" or not table.get("faults"):
        fail(f"{arguments.faults} is not a fault list")
    faults = [fault for fault in table["faults"] if arguments.only in (None, fault["name"])]
    if not faults:
        fail(f"no fault named {arguments.only}")
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # The runs on the RTL as it is
    for plusargs in sorted({fault["run"] for fault in faults}):
        label = "rtl-" + plusargs.replace("+", "").replace("=", "-").replace(" ", "_")
        status, output = build_and_run(label, os.path.join(ROOT, "rtl"), files, plusargs, out)
        if status != 0 or verdict(output) != "BENCH PASS":
            fail(f"{plusargs} does not pass on the RTL as it is (exit {status}), see {out}/{label}/run.log")
        print(f"bench-injected: {plusargs} passes on the RTL as it is")

    for fault in faults:
        rtl_dir = os.path.join(out, fault["name"] + "-rtl")
        shutil.rmtree(rtl_dir, ignore_errors=True)
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
        target = os.path.join(rtl_dir, os.path.basename(fault["file"]))
        with open(target) as handle:
            text, line = inject(handle.read(), fault)
        with open(target, "w") as handle:
            handle.write(text)
        status, output = build_and_run(fault["name"], rtl_dir, files, fault["run"], out)
        if verdict(output) != "BENCH FAIL" or status == 0:
            fail(f"{fault['name']}: {fault['run']} does not fail with {fault['file']} line {line} changed "
                 f"(exit {status}), see {out}/{fault['name']}/run.log")
        errors = [row for row in output.splitlines() if "ERROR" in row]
        if not any(fault["expect"] in row for row in errors):
            fail(f"{fault['name']}: the run fails, but no error line holds {fault['expect']!r}")
        print(f"bench-injected: {fault['name']}: {fault['run']} fails with {fault['file']} line {line} changed:")
        for row in errors[:3]:
            print(f"  {row}")
    print(f"bench-injected: {len(faults)} injected faults caught")


if __name__ == "__main__":
    main()
