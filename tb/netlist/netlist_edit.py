#!/usr/bin/env python3
"""Small edits of a netlist or chain-order file that give the netlist checks their bad inputs."""

import argparse
import json
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def fail(message):
    print(f"netlist_edit: {message}", file=sys.stderr)
    sys.exit(1)


def read_order(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"{path} is not a readable chain-order file: {error}")


def write_order(document, path):
    with open(path, "w") as output:
        json.dump(document, output, indent=1)


def chain_of(document, index):
    chains = [chain for chain in document.get("chains", []) if chain.get("chain") == index]
    if len(chains) != 1 or len(chains[0].get("flops", [])) < 4:
        fail(f"chain {index} is not in the chain-order file with at least four flops")
    return chains[0]


def drop_flop(document, index):
    """Leaves out the middle flop and keeps the rest of the file consistent with the shorter chain."""
    chain = chain_of(document, index)
    middle = len(chain["flops"]) // 2
    name = chain["flops"].pop(middle)["instance"]
    for flop in chain["flops"][middle:]:
        flop["inverted"] = not flop["inverted"]
    chain["length"] -= 1
    chain["inverting"] = not chain["inverting"]
    for segment in chain["segments"]:
        segment["first"] -= segment["first"] > middle
        segment["last"] -= segment["last"] >= middle
    for latch in chain["lockup_latches"]:
        latch["after"] -= latch["after"] >= middle
    print(f"netlist_edit: {name} left out of chain {index}, which now lists {chain['length']} flops")


def swap_flops(document, index):
    """Swaps the names of the two middle flops, which leaves lengths and polarities as they were."""
    chain = chain_of(document, index)
    middle = len(chain["flops"]) // 2
    first, second = chain["flops"][middle - 1], chain["flops"][middle]
    first["instance"], second["instance"] = second["instance"], first["instance"]
    print(f"netlist_edit: chain {index} positions {middle - 1} and {middle} swapped "
          f"({second['instance']}, {first['instance']})")


def tie_pins(netlist, output, instance, pins):
    """Connect pins of the one instance whose name matches to constants."""
    lines = open(netlist).read().split("\n")
    found = []
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS and re.fullmatch(instance, match.group(2).lstrip("\\")):
            found.append((number, match.group(1), match.group(2).lstrip("\\")))
    if len(found) != 1:
        fail(f"{len(found)} instances match {instance!r} in {netlist}, expected one")
    start, master, name = found[0]

    end = start
    while not lines[end].rstrip().endswith(");"):
        end += 1
    statement = "\n".join(lines[start:end + 1])
    for pin, value in pins:
        pattern = re.compile(r"\." + pin + r"\s*\((\s*\\\S+\s+|[^()]*)\)")
        match = pattern.search(statement)
        if not match:
            fail(f"{name} ({master}) has no pin {pin} connected")
        statement = statement[:match.start()] + f".{pin}(1'b{value})" + statement[match.end():]
        print(f"netlist_edit: {name} ({master}) pin {pin} moved from {match.group(1).strip()} to 1'b{value}")
    lines[start:end + 1] = statement.split("\n")
    with open(output, "w") as edited:
        edited.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    tie = commands.add_parser("tie", help="tie pins of one instance, named by a regular expression, to constants")
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--instance", required=True)
    tie.add_argument("--pin", action="append", required=True, help="PIN=0 or PIN=1")
    tie.add_argument("output")

    chain = commands.add_parser("tie-chain", help="tie the scan input of the middle flop of a chain")
    chain.add_argument("--netlist", required=True)
    chain.add_argument("--chain-order", required=True)
    chain.add_argument("--chain", type=int, required=True)
    chain.add_argument("--value", choices=["0", "1"], required=True)
    chain.add_argument("output")

    for command, text in (("order-drop", "leave the middle flop of a chain out of the chain-order file"),
                          ("order-swap", "swap the two middle flops of a chain in the chain-order file")):
        order = commands.add_parser(command, help=text)
        order.add_argument("--chain-order", required=True)
        order.add_argument("--chain", type=int, required=True)
        order.add_argument("output")

    arguments = parser.parse_args()
    if arguments.command == "tie":
        pins = []
        for item in arguments.pin:
            match = re.fullmatch(r"(\w+)=([01])", item)
            if not match:
                fail(f"--pin {item} is not PIN=0 or PIN=1")
            pins.append((match.group(1), match.group(2)))
        tie_pins(arguments.netlist, arguments.output, arguments.instance, pins)
    elif arguments.command == "tie-chain":
        flops = chain_of(read_order(arguments.chain_order), arguments.chain)["flops"]
        name = flops[len(flops) // 2]["instance"]
        print(f"netlist_edit: chain {arguments.chain}, flop {len(flops) // 2} of {len(flops)}")
        tie_pins(arguments.netlist, arguments.output, re.escape(name), [("SI", arguments.value)])
    else:
        document = read_order(arguments.chain_order)
        if arguments.command == "order-drop":
            drop_flop(document, arguments.chain)
        else:
            swap_flops(document, arguments.chain)
        write_order(document, arguments.output)


if __name__ == "__main__":
    main()
