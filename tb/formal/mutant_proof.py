#!/usr/bin/env python3
"""Equivalence proof of one sign-off mutant against the design (Yosys and ABC pdr)."""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODELS = ROOT / "tb/formal/formal_models.sv"

# Each mutant is rebuilt from its sign-off description as a text change of one
# RTL file. Where the module has several instances, only the named instance's
# module is taken from the changed source. The proof keeps the named units and
# cuts every other one at its pins, so their outputs are free inputs shared by
# both designs and their inputs are compared in every cycle. Where every unit
# kept runs on clk alone, each clock gate becomes an enable and one step of the
# proof is one clk cycle; where they run on several clocks ("clocks": "free"),
# the clocks are free inputs. Mutant 16 is caught by the bench and serves as
# the case that the clk proof must fail, the tap-capture change as the case
# that the free-clock proof must fail.
MUTANTS = {
    "95": {
        "what": "averager.cand_first inverted in 'cand_valid && cand_first', in the logic of topk.band_depth_m1_q",
        "file": "rtl/topk_select.sv",
        "old": "    if (cand_valid && cand_first) begin\n"
               "      band_ue_q <= cand_ue;\n"
               "      band_depth_m1_q <= cand_depth_m1;\n"
               "    end\n",
        "new": "    if (cand_valid && cand_first) begin\n"
               "      band_ue_q <= cand_ue;\n"
               "    end\n"
               "    if (cand_valid && !cand_first) begin\n"
               "      band_depth_m1_q <= cand_depth_m1;\n"
               "    end\n",
        "instance": "topk_select$beam_selector.topk",
        "keep": ["averager", "topk"],
        "cut": ["averager.g_update", "averager.g_sram"],
    },
    "96": {
        "what": "averager.g_sram[0].memory.read_q stuck at 1",
        "file": "rtl/average_sram.sv",
        "old": "    .enable      (read_q),\n",
        "new": "    .enable      (1'b1),\n",
        "instance": "average_sram$beam_selector.averager.g_sram[0].memory",
        "keep": ["averager", "topk"],
        "cut": [],
    },
    # Mutant 96 at the averager's pins, with the update units cut. With the
    # core reset free, the proof finds a difference at the update units'
    # inputs: a reset while a read of SRAM 0 is in flight makes the design
    # drop the read data and the mutant load it. With the core reset held
    # inactive from the all-zero start, the two are equivalent there. This
    # bounds the mutant's effect; it is no proof that the block's outputs
    # are equal, so mutant 96 stays a survivor.
    "96-reset-free": {
        "what": "averager.g_sram[0].memory.read_q stuck at 1, update units cut, core reset free",
        "file": "rtl/average_sram.sv",
        "old": "    .enable      (read_q),\n",
        "new": "    .enable      (1'b1),\n",
        "instance": "average_sram$beam_selector.averager.g_sram[0].memory",
        "keep": ["averager"],
        "cut": ["averager.g_update", "averager.g_sram[1]", "averager.g_sram[2]"],
    },
    "96-reset-held": {
        "what": "averager.g_sram[0].memory.read_q stuck at 1, update units cut, core reset held inactive",
        "file": "rtl/average_sram.sv",
        "old": "    .enable      (read_q),\n",
        "new": "    .enable      (1'b1),\n",
        "instance": "average_sram$beam_selector.averager.g_sram[0].memory",
        "keep": ["averager"],
        "cut": ["averager.g_update", "averager.g_sram[1]", "averager.g_sram[2]"],
        "tie": {"in_core_reset.rst_n_out": "1'b1"},
    },
    "101": {
        "what": "averager.g_sram[0].memory.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of check_q",
        "file": "rtl/average_sram.sv",
        "old": "      check_q <= '0;\n",
        "new": "      check_q <= {check_q[1:0], bist_active && bist_ce && !bist_we && bist_check};\n",
        "instance": "average_sram$beam_selector.averager.g_sram[0].memory",
        "keep": ["averager", "bist"],
        "cut": ["averager.g_update", "averager.g_sram[1]", "averager.g_sram[2]"],
    },
    "11": {
        "what": "bist.bist_fail stuck at 1 in 'flush_count <= flush_count + 3'd1;', in the logic of bist.bist_fail",
        "file": "rtl/mbist_controller.sv",
        "old": "            flush_count <= flush_count + 3'd1;\n",
        "new": "            flush_count <= flush_count + 3'd1;\n"
               "            bist_fail <= 1'b1;\n",
        "instance": "mbist_controller$beam_selector.bist",
        "keep": ["tap", "bist"],
        "cut": [],
        # The TAP shows only a copy of the status taken once done has settled,
        # so a fail bit set in the flush reaches no output, also with free clocks.
        "clocks": "free",
        # The March counters only decide when a run leaves MARCH. As free
        # inputs shared by both designs they let a run leave it after any
        # number of cycles, which covers every length the design can take.
        "free": ["bist.address", "bist.element", "bist.write_phase", "bist.average_group"],
    },
    # Not a sign-off mutant: the TAP leaves Capture-DR for Exit1-DR whatever
    # TMS is, so no data register is ever shifted out. TDO shows it within a
    # dozen tck cycles; the free-clock proof must find that.
    "tap-capture": {
        "what": "tap.state_next in Capture-DR is Exit1-DR whatever tms is (a change made for the proof's self-test)",
        "file": "rtl/tap_controller.sv",
        "old": "      CAPTURE_DR: state_next = tap_state_t'(tap_tms ? EXIT1_DR : SHIFT_DR);\n",
        "new": "      CAPTURE_DR: state_next = EXIT1_DR;\n",
        "instance": "tap_controller$beam_selector.tap",
        "keep": ["tap", "bist"],
        "cut": [],
        "clocks": "free",
    },
    "16": {
        "what": "the value after 'if (!rst_n) begin' stuck at 0, in the logic of averager.g_sram[1].memory.check_compare_q",
        "file": "rtl/average_sram.sv",
        "old": "      check_compare_q <= check_q[2];\n",
        "new": "      check_compare_q <= 1'b0;\n",
        "instance": "average_sram$beam_selector.averager.g_sram[1].memory",
        "keep": ["averager", "bist"],
        "cut": ["averager.g_update", "averager.g_sram[0]", "averager.g_sram[2]"],
    },
}


def design_files():
    return json.loads((ROOT / "design.json").read_text())["files"]


def pattern(name):
    # Brackets in an instance path are glob classes in a Yosys selection
    return name.replace("[", "?").replace("]", "?")


def cut_script(mutant, top):
    lines = [
        "proc",
        "setattr -mod -set keep_hierarchy 1 A:top %n",
    ]
    for path in mutant["keep"]:
        lines.append(f"setattr -mod -unset keep_hierarchy *$beam_selector.{pattern(path)} *$beam_selector.{pattern(path)}.*")
    for path in mutant["cut"]:
        lines.append(f"setattr -mod -set keep_hierarchy 1 *$beam_selector.{pattern(path)}*")
    lines += [
        "flatten",
        *(f"expose -input w:{pattern(name)}" for name in mutant.get("free", [])),
        "memory -nomap",
        "memory_map",
        "expose -evert beam_selector/c:* beam_selector/t:$* %d",
        # Mission mode, as in the interface specification
        "cd beam_selector",
        "delete -port w:scan_en w:test_mode",
        "connect -set scan_en 1'b0",
        "connect -set test_mode 1'b0",
        "cd ..",
        "opt_clean",
        f"rename beam_selector {top}",
    ]
    return lines


def clock_script(mutant):
    if mutant.get("clocks") == "free":
        # Units on more than one clock (the TAP on tck, falling edges and
        # trst_n included, the BIST controller on clk): every clock and
        # asynchronous reset becomes a free input, and one step of the proof
        # is any mix of edges, so every ratio and phase of the clocks is
        # covered, stopped clocks included.
        return ["clk2fflogic"]
    return [
        "formalff -declockgate",
        "formalff -clk2ff",
        # Each step is a rising clk edge now; the clock gates' latches still
        # read the clock as data, which is low before the edge
        "cd miter",
        "delete -port w:in_clk",
        "connect -set in_clk 1'b0",
        "cd ..",
    ]


def tie_script(mutant):
    # A free input of the miter (a cut unit's output) held at a constant
    lines = []
    for name, value in mutant.get("tie", {}).items():
        lines += ["cd miter", f"delete -port w:{pattern(name)}", f"connect -set {pattern(name)} {value}", "cd .."]
    return lines


def write_miter(mutant, folder):
    files = design_files()
    original = ROOT / mutant["file"]
    text = original.read_text()
    if text.count(mutant["old"]) != 1:
        sys.exit(f"mutant_proof: the text to change is not found once in {mutant['file']}")
    mutated = folder / "mutated" / original.name
    mutated.parent.mkdir(parents=True, exist_ok=True)
    mutated.write_text(text.replace(mutant["old"], mutant["new"]))

    read = "read_slang --best-effort-hierarchy --ignore-assertions --top beam_selector"
    gold_files = " ".join(str(ROOT / name) for name in files)
    gate_files = " ".join(str(mutated) if name == mutant["file"] else str(ROOT / name) for name in files)
    instance = pattern(mutant["instance"])
    lines = [
        f"{read} {gold_files} {MODELS}",
        "hierarchy -top beam_selector",
        "design -save gold_rtl",
        "design -reset",
        f"{read} {gate_files} {MODELS}",
        "hierarchy -top beam_selector",
        "design -save mutated_rtl",
        "design -load gold_rtl",
        f"delete {instance}",
        f"design -copy-from mutated_rtl {instance}",
        "hierarchy -top beam_selector",
        "design -save gate_rtl",
        "design -load gold_rtl",
        *cut_script(mutant, "gold"),
        "design -save gold_cut",
        "design -load gate_rtl",
        *cut_script(mutant, "gate"),
        "design -copy-from gold_cut gold",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
        "flatten",
        *clock_script(mutant),
        *tie_script(mutant),
        "techmap",
        "opt -fast",
        "setundef -zero -init",
        "setundef -zero",
        "select -assert-none t:$anyinit t:$_DLATCH_* t:$dlatch",
        "check -assert",
        "stat",
        "aigmap",
        "opt_clean",
        f"write_aiger -zinit {folder / 'miter.aig'}",
    ]
    (folder / "miter.ys").write_text("\n".join(lines) + "\n")
    log = folder / "miter.log"
    with log.open("w") as output:
        result = subprocess.run(["yosys", "-s", str(folder / "miter.ys")], stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"mutant_proof: the miter was not built, see {log}")
    if "Removing cell" not in log.read_text():
        sys.exit(f"mutant_proof: no unit was cut, see {log}")


# Sequential and latch correspondence merge what the two designs share, then
# PDR looks for an inductive invariant that keeps the miter output low.
ABC_SCRIPT = "read_aiger miter.aig; strash; &get; &scorr; &put; pdr"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("number", choices=sorted(MUTANTS))
    parser.add_argument("--expect", choices=["equivalent", "differs"], required=True)
    parser.add_argument("--out", default="build/formal")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    mutant = MUTANTS[arguments.number]
    folder = (ROOT / arguments.out / f"mutant{arguments.number}").resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    print(f"mutant {arguments.number}: {mutant['what']}")
    print(f"units kept: {', '.join(mutant['keep'])}; cut: {', '.join(mutant['cut']) or 'none'}; log in {folder}")

    write_miter(mutant, folder)
    log = folder / "abc.log"
    try:
        with log.open("w") as output:
            subprocess.run(["yosys-abc", "-c", ABC_SCRIPT], cwd=folder, stdout=output, stderr=subprocess.STDOUT,
                           timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"mutant {arguments.number}: no verdict within {arguments.timeout} s, see {log}")
    text = log.read_text()
    if "Property proved" in text:
        verdict = "equivalent"
    elif re.search(r"Output 0 .*was asserted in frame", text):
        verdict = "differs"
    else:
        sys.exit(f"mutant {arguments.number}: ABC gave no verdict, see {log}")
    print(f"mutant {arguments.number}: {verdict}, expected {arguments.expect}")
    for line in text.splitlines():
        if "Property proved" in line or "was asserted" in line:
            print(line.strip())
    sys.exit(0 if verdict == arguments.expect else 1)


if __name__ == "__main__":
    main()
