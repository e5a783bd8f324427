#!/usr/bin/env python3
"""Runs each netlist check on its bad input; each must fail, and for the reason its case names."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent


def read_case(path):
    case = {"check": None, "edit": None, "expect": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(check|edit|expect):\s*(.*)$", line)
        if not match:
            raise SystemExit(f"selftest: {path}:{number}: line not understood: {line}")
        key, value = match.groups()
        if key == "expect":
            case["expect"].append(re.compile(value))
        elif case[key] is not None:
            raise SystemExit(f"selftest: {path}:{number}: second {key}")
        else:
            case[key] = value
    if not case["check"] or not case["edit"] or not case["expect"]:
        raise SystemExit(f"selftest: {path} needs a check, an edit and at least one expect line")
    return case


def prepare(case, folder, work, arguments):
    """Writes the bad input and returns the make variables that select it."""
    edit = shlex.split(case["edit"])
    script = [sys.executable, str(HERE / "netlist_edit.py")]
    if edit[0] == "missing":
        if len(edit) != 2 or edit[1] not in ("CHAIN_ORDER", "TAP_MAP"):
            raise SystemExit(f"selftest: {folder.name}: missing takes CHAIN_ORDER or TAP_MAP")
        return {edit[1]: str(work / "absent.json")}
    if edit[0] == "tap-map":
        if len(edit) != 2 or not (folder / edit[1]).is_file():
            raise SystemExit(f"selftest: {folder.name}: tap-map needs a map file in the case folder")
        return {"TAP_MAP": str(folder / edit[1])}
    if edit[0] == "raw-latches":
        cells = work / "cells_raw_latches.v"
        command = [sys.executable, str(HERE / "cell_models.py"), "--raw-latches",
                   "--liberty", f"{arguments.platform}/lib/NLDM", "--lef", f"{arguments.platform}/lef",
                   "--clock-gate", "tb/cells/ICGx1_ASAP7_75t_R.v", str(cells)]
        variables = {"NETSIM_CELLS": str(cells)}
    elif edit[0] in ("order-drop", "order-swap"):
        order = work / "scan_chains.json"
        command = script + edit[:1] + ["--chain-order", arguments.chain_order] + edit[1:] + [str(order)]
        variables = {"CHAIN_ORDER": str(order)}
    elif edit[0] == "tie-chain":
        netlist = work / "netlist.v"
        command = script + edit[:1] + ["--netlist", arguments.netlist, "--chain-order", arguments.chain_order] + edit[1:]
        command += [str(netlist)]
        variables = {"NETLIST": str(netlist)}
    elif edit[0] == "tie":
        netlist = work / "netlist.v"
        command = script + edit[:1] + ["--netlist", arguments.netlist] + edit[1:] + [str(netlist)]
        variables = {"NETLIST": str(netlist)}
    else:
        raise SystemExit(f"selftest: unknown edit {edit[0]}")
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "edit.log").write_text(result.stdout + result.stderr)
    print(result.stdout.rstrip())
    if result.returncode != 0:
        raise SystemExit(f"selftest: the edit failed:\n{result.stderr}")
    return variables


def run_case(folder, arguments):
    """Runs one case and returns its report lines and whether it failed as expected."""
    case = read_case(folder / "case")
    work = pathlib.Path(arguments.work) / folder.name
    work.mkdir(parents=True, exist_ok=True)
    report = [f"selftest: {folder.name}: make {case['check']} on the edit {case['edit']!r}"]
    variables = {"NETLIST": arguments.netlist, "CHAIN_ORDER": arguments.chain_order, "NETSIM_RUN": str(work),
                 "HANDOFF_TEST": str(work / "handoff")}
    variables.update(prepare(case, folder, work, arguments))

    start = time.monotonic()
    make = shlex.split(os.environ.get("MAKE", "make"))
    command = make + ["--no-print-directory", case["check"]] + [f"{key}={value}" for key, value in variables.items()]
    result = subprocess.run(command, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "check.log").write_text(log)
    minutes = (time.monotonic() - start) / 60.0

    missing = [pattern.pattern for pattern in case["expect"] if not pattern.search(log)]
    if result.returncode == 0:
        verdict = "the check passed on its bad input"
    elif missing:
        verdict = "the check failed, but not for the expected reason: no line matches " + "; ".join(missing)
    else:
        verdict = None
    for pattern in case["expect"]:
        for line in log.splitlines():
            if pattern.search(line):
                report.append(f"selftest: {folder.name}:   {line.strip()}")
                break
    if verdict:
        report.append(f"selftest: {folder.name}: ERROR {verdict} (log {work / 'check.log'})")
    else:
        report.append(f"selftest: {folder.name}: failed as expected, {minutes:.1f} min")
    return report, verdict is None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-order", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="cases run at once")
    parser.add_argument("names", nargs="*", help="case folders to run, all netlist_* by default")
    arguments = parser.parse_args()

    folders = sorted(pathlib.Path(arguments.cases).glob("netlist_*"))
    if arguments.names:
        folders = [folder for folder in folders if folder.name in arguments.names]
    if not folders:
        raise SystemExit("selftest: no netlist cases found")

    # Each case has its own work folder, so cases can run side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = [pool.submit(run_case, folder, arguments) for folder in folders]
        results = []
        for run in runs:
            report, passed = run.result()
            print("\n".join(report), flush=True)
            results.append(passed)

    print(f"selftest: {sum(results)} of {len(results)} checks failed on their bad inputs as expected")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
