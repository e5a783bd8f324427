#!/usr/bin/env python3
"""TAP map checked against the interface specification, and its sequence written out as TCK vectors for the BIST testbench."""

import argparse
import json
import os
import re
import sys

FORMAT = "beam_selector TAP map 1"
RESET_TCK = 5

# Vector word: bit 0 TMS, bit 1 TDI, bit 2 expected TDO, bit 3 TDO compared, bit 4 bit of the
# BIST result, bit 5 shift cycle, bits 15:8 step
TMS, TDI, TDO, COMPARED, RESULT, SHIFT = 1, 2, 4, 8, 16, 32


class MapError(Exception):
    pass


def number(text, where):
    if isinstance(text, int) and not isinstance(text, bool):
        return text
    if isinstance(text, str) and re.fullmatch(r"0x[0-9a-fA-F_]+", text):
        return int(text[2:].replace("_", ""), 16)
    raise MapError(f"{where}: {text!r} is not a number or 0x hex string")


def binary(text, length, where):
    if not isinstance(text, str) or not re.fullmatch(f"[01]{{{length}}}", text):
        raise MapError(f"{where}: {text!r} is not {length} binary digits")
    return int(text, 2)


def read_map(path):
    if not os.path.exists(path):
        raise MapError(f"{path} does not exist")
    try:
        with open(path) as source:
            tap = json.load(source)
    except json.JSONDecodeError as error:
        raise MapError(f"{path} is not JSON: {error}")
    if tap.get("format") != FORMAT:
        raise MapError(f"{path} has format {tap.get('format')!r}, expected {FORMAT!r}")
    for key in ("tck_mhz", "clk_mhz", "instruction_register", "instructions", "other_opcodes", "idcode",
                "bist_start", "bist_status", "failing_macros", "bist_clk_cycles", "sequence"):
        if key not in tap:
            raise MapError(f"{path} has no {key}")

    register = tap["instruction_register"]
    length = register.get("length")
    if not isinstance(length, int) or not 1 <= length <= 8:
        raise MapError(f"{path}: instruction register length {length!r}")
    register["capture_value"] = binary(register.get("capture"), length, "instruction_register capture")

    instructions = {}
    for entry in tap["instructions"]:
        name = entry.get("name")
        entry["code"] = binary(entry.get("opcode"), length, f"instruction {name} opcode")
        if not isinstance(entry.get("length"), int) or not 1 <= entry["length"] <= 32:
            raise MapError(f"instruction {name}: data register length {entry.get('length')!r}")
        if name in instructions or any(other["code"] == entry["code"] for other in instructions.values()):
            raise MapError(f"instruction {name} or its opcode {entry['opcode']} is listed twice")
        instructions[name] = entry
    if register.get("after_reset") not in instructions:
        raise MapError(f"{path}: the instruction after reset {register.get('after_reset')!r} is not listed")
    tap["by_name"] = instructions
    tap["idcode_value"] = number(tap["idcode"], "idcode")

    status = tap["bist_status"]
    width = instructions.get(status.get("register"), {}).get("length")
    if width is None:
        raise MapError(f"{path}: the BIST status register {status.get('register')!r} has no instruction")
    fields = {}
    for field in ("done", "pass", "fail", "failing_macros"):
        bits = status.get(field)
        if (not isinstance(bits, list) or len(bits) != 2 or not all(isinstance(bit, int) for bit in bits)
                or not 0 <= bits[1] <= bits[0] < width):
            raise MapError(f"{path}: BIST status field {field} {bits!r} is not [high, low] within {width} bits")
        fields[field] = bits
    if fields["failing_macros"][0] - fields["failing_macros"][1] + 1 != len(tap["failing_macros"]):
        raise MapError(f"{path}: the failing-macro field does not have one bit per listed macro")
    tap["fields"] = fields
    return tap


def expand(tap):
    """TCK vectors of the sequence, from Run-Test/Idle to Run-Test/Idle for each scan."""
    register = tap["instruction_register"]
    instruction = register["after_reset"]
    vectors = []
    steps = []
    roles = {}

    def cycle(tms, tdi=0, tdo=0, flags=0):
        vectors.append((TMS if tms else 0) | (TDI if tdi else 0) | (TDO if tdo else 0) | COMPARED | flags
                       | len(steps) - 1 << 8)

    def shift(length, tdi, expect, result=False):
        for bit in range(length):
            cycle(bit == length - 1, tdi >> bit & 1, expect >> bit & 1, SHIFT | (RESULT if result else 0))

    for index, step in enumerate(tap["sequence"]):
        where = f"sequence step {index}"
        first = len(vectors)
        operation = step.get("operation")
        if operation == "reset":
            steps.append("reset")
            for _ in range(RESET_TCK):
                cycle(1)
            cycle(0)
            instruction = register["after_reset"]
        elif operation == "ir_scan":
            name = step.get("instruction")
            if name not in tap["by_name"]:
                raise MapError(f"{where}: instruction {name!r} is not listed")
            steps.append(f"ir_scan {name}")
            for tms in (1, 1, 0, 0):
                cycle(tms)
            shift(register["length"], tap["by_name"][name]["code"], register["capture_value"])
            cycle(1)
            cycle(0)
            instruction = name
        elif operation == "dr_scan":
            selected = tap["by_name"][instruction]
            if step.get("register") != selected["register"]:
                raise MapError(f"{where}: {step.get('register')!r} is scanned while {instruction} selects "
                               f"{selected['register']}")
            length = selected["length"]
            tdi = number(step.get("tdi"), where)
            expect = number(step.get("expect"), where)
            if tdi >> length or expect >> length:
                raise MapError(f"{where}: a value is wider than the {length}-bit {selected['register']}")
            steps.append(f"dr_scan {selected['register']}")
            for tms in (1, 0, 0):
                cycle(tms)
            shift(length, tdi, expect, step.get("role") == "result")
            cycle(1)
            cycle(0)
        elif operation == "idle":
            count = step.get("tck")
            if not isinstance(count, int) or count < 1:
                raise MapError(f"{where}: idle needs a TCK count")
            steps.append(f"idle {count} TCK")
            for _ in range(count):
                cycle(0)
        else:
            raise MapError(f"{where}: operation {operation!r} is not reset, ir_scan, dr_scan or idle")
        if "role" in step:
            if step["role"] in roles or step["role"] not in ("start", "result"):
                raise MapError(f"{where}: role {step['role']!r} is unknown or given twice")
            roles[step["role"]] = (index, first, len(vectors))
    if set(roles) != {"start", "result"}:
        raise MapError("the sequence needs one step with role start and one with role result")
    if len(steps) > 255:
        raise MapError("more than 255 steps")
    return vectors, steps, roles


def check_wait(tap, roles):
    """The TCK cycles from the start's Update-DR to the result's Capture-DR must cover a BIST run."""
    update = roles["start"][2] - 1
    capture = roles["result"][1] + 2
    cycles = capture - update
    tck_ns = 1000.0 / tap["tck_mhz"]
    clk_ns = 1000.0 / tap["clk_mhz"]
    available = cycles * tck_ns
    # Two TCK cycles for the done synchronizer and one for the run bit's way into the core
    needed = tap["bist_clk_cycles"] * clk_ns + 3 * tck_ns
    if available < needed:
        return [f"the sequence leaves {cycles} TCK cycles ({available:.0f} ns) from the start "
                f"to the result capture, a BIST run needs {needed:.0f} ns"]
    print(f"tap_map: {cycles} TCK cycles ({available:.0f} ns) from the start to the result "
          f"capture, against {needed:.0f} ns for {tap['bist_clk_cycles']} clk cycles and the synchronizers")
    return []


def spec_facts(path):
    """Facts of the TAP as the interface specification states them."""
    if not os.path.exists(path):
        raise MapError(f"{path} does not exist")
    text = open(path).read()
    facts = {}

    def find(pattern, what, source=text):
        match = re.search(pattern, source, flags=re.S)
        if not match:
            raise MapError(f"{path}: {what} not found (pattern {pattern!r})")
        return match

    facts["tck_mhz"] = float(find(r"test clock, ([\d.]+) MHz", "TCK frequency").group(1))
    facts["clk_mhz"] = float(find(r"core clock, ([\d.]+) GHz", "clk frequency").group(1)) * 1000
    section = find(r"\nTest access port\n-+\n(.*?)\n[A-Z][^\n]*\n-+\n", "section Test access port").group(1)
    prose = " ".join(section.split())
    facts["ir_length"] = int(find(r"(\d+)-bit instruction register", "instruction register length", prose).group(1))
    facts["ir_capture"] = find(r"instruction register captures ``([01]+)``", "instruction capture", prose).group(1)
    facts["bist_clk_cycles"] = int(find(r"run takes about ([\d,]+) cycles", "BIST run length",
                                        prose).group(1).replace(",", ""))

    rows = []
    for block in re.split(r"\n\s*\* - ", section)[1:]:
        cells = [" ".join(cell.split()) for cell in re.split(r"\n\s*- ", block)]
        rows.append(cells)
    facts["instructions"] = {}
    for cells in rows:
        if len(cells) < 3 or not re.fullmatch(r"[01]+|others", cells[0]):
            continue
        length = find(r"(\d+) bits?", f"data register length of {cells[1]}", cells[2])
        value = re.search(r"0x([0-9A-Fa-f_]+)", cells[2])
        facts["instructions"][cells[0]] = {"name": cells[1], "length": int(length.group(1)),
                                           "value": int(value.group(1).replace("_", ""), 16) if value else None,
                                           "text": cells[2]}
    status = next((row for row in facts["instructions"].values() if row["name"] == "BIST_STATUS"), None)
    if status is None:
        raise MapError(f"{path}: no BIST_STATUS row in the TAP table")
    facts["fields"] = {}
    for field, pattern in (("done", r"bit (\d+) done"), ("pass", r"bit (\d+) pass"), ("fail", r"bit (\d+) fail")):
        bit = int(find(pattern, f"BIST_STATUS {field} bit", status["text"]).group(1))
        facts["fields"][field] = [bit, bit]
    mask = find(r"bits (\d+):(\d+) the failing-macro mask", "failing-macro field", status["text"])
    facts["fields"]["failing_macros"] = [int(mask.group(1)), int(mask.group(2))]
    macros = find(r"bit ``i`` is row SRAM ``i`` \(antenna row ``i``\) for ``i`` = 0 to (\d+), and average SRAM "
                  r"``i - (\d+)`` for ``i`` = (\d+) to (\d+)", "failing-macro order", prose)
    rows_last, offset, first, last = (int(group) for group in macros.groups())
    facts["failing_macros"] = ([f"row SRAM {bit}" for bit in range(rows_last + 1)]
                               + [f"average SRAM {bit - offset}" for bit in range(first, last + 1)])
    return facts


def compare_spec(tap, facts):
    differences = []

    def differ(what, mine, theirs):
        if mine != theirs:
            differences.append(f"{what} is {mine} in the map, {theirs} in the interface specification")

    differ("TCK frequency (MHz)", float(tap["tck_mhz"]), facts["tck_mhz"])
    differ("clk frequency (MHz)", float(tap["clk_mhz"]), facts["clk_mhz"])
    differ("instruction register length", tap["instruction_register"]["length"], facts["ir_length"])
    differ("instruction register capture", tap["instruction_register"]["capture"], facts["ir_capture"])
    differ("BIST run length (clk cycles)", tap["bist_clk_cycles"], facts["bist_clk_cycles"])
    listed = {entry["opcode"]: entry for entry in tap["instructions"]}
    for code, row in facts["instructions"].items():
        if code == "others":
            differ("the instruction of other opcodes", tap["other_opcodes"], row["name"])
            continue
        entry = listed.get(code)
        if entry is None:
            differences.append(f"opcode {code} ({row['name']}) is missing from the map")
            continue
        differ(f"the instruction of opcode {code}", entry["name"], row["name"])
        differ(f"the length of {row['name']}", entry["length"], row["length"])
        if row["value"] is not None:
            differ(f"the {row['name']} value", f"0x{number(entry['capture'], row['name']):08X}", f"0x{row['value']:08X}")
            differ(f"the IDCODE", f"0x{tap['idcode_value']:08X}", f"0x{row['value']:08X}")
    for code, entry in listed.items():
        if code not in facts["instructions"]:
            differences.append(f"opcode {code} ({entry['name']}) is not in the interface specification")
    for field, bits in facts["fields"].items():
        differ(f"BIST_STATUS field {field}", tap["fields"][field], bits)
    differ("the failing-macro order", tap["failing_macros"], facts["failing_macros"])
    return differences


def write_include(tap, vectors, steps, roles, source, path):
    fields = tap["fields"]
    lines = [f"// Generated by tb/netlist/tap_map.py from {source}; do not edit",
             f"localparam real TAP_TCK_PERIOD = {1000.0 / tap['tck_mhz']:.5f};",
             f"localparam real TAP_CLK_PERIOD = {1000.0 / tap['clk_mhz']:.5f};",
             f"localparam int TAP_STEPS = {len(steps)};",
             f"localparam int TAP_START_STEP = {roles['start'][0]};",
             f"localparam int TAP_RESULT_STEP = {roles['result'][0]};",
             f"localparam int STATUS_DONE = {fields['done'][1]};",
             f"localparam int STATUS_PASS = {fields['pass'][1]};",
             f"localparam int STATUS_FAIL = {fields['fail'][1]};",
             f"localparam int STATUS_MASK = {fields['failing_macros'][1]};",
             f"localparam int STATUS_MACROS = {fields['failing_macros'][0] - fields['failing_macros'][1] + 1};",
             f"localparam int TAP_VECTORS = {len(vectors)};",
             "localparam logic [15:0] TAP_VECTOR [TAP_VECTORS] = '{"]
    for start in range(0, len(vectors), 12):
        chunk = ", ".join(f"16'h{word:04x}" for word in vectors[start:start + 12])
        lines.append(f"  {chunk}{',' if start + 12 < len(vectors) else ''}")
    lines.append("};")
    lines.append("")
    lines.append("function automatic string tap_step_name(int step);")
    lines.append("  case (step)")
    for index, name in enumerate(steps):
        lines.append(f"    {index}: return \"{name}\";")
    lines.append("    default: return \"after the sequence\";")
    lines.append("  endcase")
    lines.append("endfunction")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True)
    parser.add_argument("--interface", required=True, help="the interface specification (doc/interface.rst)")
    parser.add_argument("--include", help="testbench include to write")
    arguments = parser.parse_args()

    if arguments.include and os.path.exists(arguments.include):
        os.remove(arguments.include)
    try:
        tap = read_map(arguments.map)
        vectors, steps, roles = expand(tap)
        facts = spec_facts(arguments.interface)
    except MapError as error:
        print(f"tap_map: ERROR {error}")
        return 1

    # The include is written even when a check below fails, so that the bench shows its part
    if arguments.include:
        write_include(tap, vectors, steps, roles, arguments.map, arguments.include)
        print(f"tap_map: {len(steps)} steps, {len(vectors)} TCK cycles written to {arguments.include}")
    differences = compare_spec(tap, facts) + check_wait(tap, roles)
    for difference in differences:
        print(f"tap_map: ERROR {difference}")
    if differences:
        print(f"tap_map: {arguments.map} fails ({len(differences)} finding{'' if len(differences) == 1 else 's'})")
        return 1
    print(f"tap_map: {arguments.map} agrees with {arguments.interface}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
