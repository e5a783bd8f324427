#!/usr/bin/env python3
"""Equivalence proof of the beam accumulator against its release 1.1 source (Yosys equiv passes)."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODELS = ROOT / "tb/formal/formal_models.sv"
RELEASE = "2610a03"
SOURCE = "rtl/beam_accumulator.sv"
SUBMODULES = [ROOT / "rtl/carry_select_adder.sv", ROOT / "rtl/clock_gate.sv", MODELS]
LANES = [2, 1]

# The self-test's wrong copy: the low part's add takes a carry in, so every
# sum that adds into the ring is one too high
WRONG_ADD = re.compile(r"(low_adder \(.*?\.carry_in \()1'b0(\))", re.DOTALL)

# From the all-zero start the wrong copy reaches the outputs on the third step:
# the first beat adds into the ring, and test_enable opens the hand-over gate
TRACE_STEPS = 4


def fail(message):
    sys.exit(f"accumulator_equiv: {message}")


def pattern(name):
    # Brackets in a name are glob classes in a Yosys selection
    return name.replace("[", "?").replace("]", "?")


def reference_source(folder):
    try:
        result = subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE}:{SOURCE}"],
                                capture_output=True, text=True)
    except FileNotFoundError:
        fail("git is not on PATH, so the release source cannot be read")
    if result.returncode != 0:
        fail(f"git show {RELEASE}:{SOURCE} failed: {result.stderr.strip()}")
    if "module beam_accumulator" not in result.stdout:
        fail(f"git show {RELEASE}:{SOURCE} gave no beam_accumulator module")
    path = folder / "reference" / "beam_accumulator.sv"
    path.parent.mkdir(parents=True)
    path.write_text(result.stdout)
    return path


def wrong_source(folder):
    text = (ROOT / SOURCE).read_text()
    wrong, count = WRONG_ADD.subn(r"\g<1>1'b1\g<2>", text)
    if count != 1:
        fail(f"the low part's carry in is not found once in {SOURCE}")
    path = folder / "wrong" / "beam_accumulator.sv"
    path.parent.mkdir(parents=True)
    path.write_text(wrong)
    return path


def design_lines(source, name, lanes):
    steps = 10 // lanes
    tail = f"g_lane[{lanes - 1}].g_position[{steps - 1}].g_tail.carry_q"
    return [
        f"read_slang --top beam_accumulator -G LANES={lanes} {source} {' '.join(map(str, SUBMODULES))}",
        "hierarchy -top beam_accumulator",
        "proc",
        "flatten",
        # read_slang leaves buffers on the gated clocks, and formalff finds no gate behind a buffer
        "opt_clean",
        f"select -assert-count 1 w:{pattern(tail)}",
        f"select -assert-none w:{pattern(f'g_lane[{lanes}].*')}",
        # Every register is on clk, so each clock gate becomes an enable and a step is one clk cycle
        "formalff -declockgate",
        # With the enables as multiplexers, a register's hold path runs through its own output
        # wire, which equiv_make cuts, so equiv_simple proves it from the cycle before. Left
        # as enables, those registers need equiv_induct on the whole design, minutes per run.
        "dffunmap",
        "opt_clean",
        f"rename beam_accumulator {name}",
    ]


def proof_script(reference, candidate, lanes, folder, selftest):
    lines = [
        *design_lines(reference, "gold", lanes),
        "design -stash gold",
        *design_lines(candidate, "gate", lanes),
        "design -copy-from gold -as gold gold",
        "design -save pair",
        # Registers pair up by name. The ring and hand-over registers have no reset, so the
        # proof takes both designs from the same start state.
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple -seq 2",
        "equiv_induct -seq 1",
    ]
    if not selftest:
        return lines + ["equiv_status -assert"]

    # An unproven cell alone may be the proof's weakness; a trace from reset shows a real difference
    return lines + [
        "equiv_status",
        "design -load pair",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        f"sat -seq {TRACE_STEPS} -prove-asserts -set-init-zero -show-inputs -dump_vcd {folder / 'trace.vcd'} miter",
    ]


def start(reference, candidate, lanes, folder, selftest):
    folder.mkdir(parents=True)
    script = folder / "proof.ys"
    script.write_text("\n".join(proof_script(reference, candidate, lanes, folder, selftest)) + "\n")
    log = folder / "proof.log"
    output = log.open("w")
    process = subprocess.Popen(["yosys", "-s", str(script)], stdout=output, stderr=subprocess.STDOUT)
    return process, output, log


def verdict(text, returncode, selftest):
    # The last equiv_status summary and the result lines
    totals = re.findall(r"Found (\d+) \$equiv cells in equiv:", text)
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven\.", text)
    if not totals or not counts:
        return None, "no equiv_status summary in the log"
    total = int(totals[-1])
    proven, unproven = (int(count) for count in counts[-1])
    if total == 0 or proven + unproven != total:
        return None, f"equiv_status counts do not add up ({total} cells, {proven} proven, {unproven} unproven)"
    summary = f"{total} $equiv cells, {proven} proven, {unproven} unproven"

    if not selftest:
        if returncode == 0 and unproven == 0 and "Equivalence successfully proven!" in text:
            return "equivalent", summary
        if unproven > 0:
            return "not proven", summary
        return None, f"{summary}, but Yosys exited with {returncode}"

    if returncode != 0 or "End of script." not in text:
        return None, f"{summary}, but Yosys stopped early (exit {returncode})"
    if unproven == 0:
        return "equivalent", summary
    if "SAT proof finished - model found: FAIL!" in text:
        return "differs", f"{summary}; the miter fails within {TRACE_STEPS} cycles from reset"
    if "SAT proof finished - no model found: SUCCESS!" in text:
        return None, f"{summary}, but the miter holds for {TRACE_STEPS} cycles from reset"
    return None, f"{summary}, and the miter check gave no result"


def key_lines(text):
    lines = []
    for line in text.splitlines():
        line = line.strip()
        if (re.match(r"Found \d+ \$equiv cells in equiv:", line) or line.startswith("Of those cells")
                or line.startswith("Equivalence successfully proven") or "inherently diverges" in line
                or line.startswith("SAT proof finished")):
            lines.append(line)
    # Unproven wires, each named once
    wires = []
    for match in re.finditer(r"Unproven \$equiv \S+: \\(\S+)", text):
        wire = match.group(1).removesuffix("_gold")
        if wire not in wires:
            wires.append(wire)
    if wires:
        lines.append(f"unproven wires: {', '.join(wires[:8])}{' ...' if len(wires) > 8 else ''}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true",
                        help="prove a wrong copy of the new source, which must differ")
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    folder = (ROOT / arguments.out / ("accumulator-selftest" if arguments.selftest else "accumulator")).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)

    reference = reference_source(folder)
    candidate = wrong_source(folder) if arguments.selftest else ROOT / SOURCE
    expect = "differs" if arguments.selftest else "equivalent"
    print(f"beam_accumulator: {candidate} against {RELEASE}:{SOURCE}, expected {expect}; logs in {folder}")

    # Both parameter values at once
    began = time.monotonic()
    runs = {lanes: start(reference, candidate, lanes, folder / f"lanes{lanes}", arguments.selftest) for lanes in LANES}
    status = 0
    for lanes, (process, output, log) in runs.items():
        try:
            returncode = process.wait(timeout=max(1, arguments.timeout - (time.monotonic() - began)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            returncode = None
        output.close()
        seconds = time.monotonic() - began
        if returncode is None:
            print(f"LANES={lanes}: no verdict within {arguments.timeout} s, see {log}")
            status = 1
            continue

        text = log.read_text()
        result, summary = verdict(text, returncode, arguments.selftest)
        for line in key_lines(text):
            print(f"  LANES={lanes}: {line}")
        if result is None:
            print(f"LANES={lanes}: no verdict: {summary}, see {log}")
            status = 1
            continue
        print(f"LANES={lanes}: {result} ({summary}), expected {expect}, done at {seconds:.0f} s")
        if result != expect:
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
