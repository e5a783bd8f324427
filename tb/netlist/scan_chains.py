#!/usr/bin/env python3
"""Chain-order file checked against the netlist, and the scan testbench's chain and flop tables written from it."""

import argparse
import json
import os
import sys

from chain_order import CHAINS, FLOP, FORMAT, LATCH, TraceError, Tracer, VerilogDesign

CHAIN_KEYS = {"chain", "scan_in", "scan_out", "length", "inverting", "segments", "lockup_latches", "flops"}


class FormatError(Exception):
    pass


def read_order(path):
    if not os.path.exists(path):
        raise FormatError(f"{path} does not exist; write it with make handoff-test")
    try:
        with open(path) as source:
            document = json.load(source)
    except json.JSONDecodeError as error:
        raise FormatError(f"{path} is not JSON: {error}")
    if document.get("format") != FORMAT:
        raise FormatError(f"{path} has format {document.get('format')!r}, expected {FORMAT!r}")
    chains = document.get("chains")
    if not isinstance(chains, list) or len(chains) != CHAINS:
        raise FormatError(f"{path} lists {len(chains) if isinstance(chains, list) else 'no'} chains, expected {CHAINS}")

    seen = {}
    for index, chain in enumerate(chains):
        where = f"{path}: chain {index}"
        if not isinstance(chain, dict) or set(chain) != CHAIN_KEYS:
            raise FormatError(f"{where} does not have the fields {', '.join(sorted(CHAIN_KEYS))}")
        if chain["chain"] != index or chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise FormatError(f"{where} is listed as chain {chain['chain']} from {chain['scan_in']} to {chain['scan_out']}")
        flops = chain["flops"]
        if not flops or chain["length"] != len(flops):
            raise FormatError(f"{where} gives length {chain['length']} and lists {len(flops)} flops")
        for position, flop in enumerate(flops):
            if (not isinstance(flop, dict) or set(flop) != {"instance", "master", "inverted"}
                    or not isinstance(flop["inverted"], bool) or not FLOP.match(str(flop["master"]))):
                raise FormatError(f"{where} position {position} is not an instance, scan flop master and inversion")
            if flop["instance"] in seen:
                raise FormatError(f"{where} position {position}: {flop['instance']} is also in chain {seen[flop['instance']]}")
            seen[flop["instance"]] = index
        expected = 0
        for segment in chain["segments"]:
            if segment.get("first") != expected or not expected <= segment.get("last", -1) < len(flops):
                raise FormatError(f"{where}: the segments do not cover positions 0 to {len(flops) - 1} in order")
            if segment.get("edge") not in ("rising", "falling") or not segment.get("clock"):
                raise FormatError(f"{where}: a segment has no clock or edge")
            expected = segment["last"] + 1
        if expected != len(flops):
            raise FormatError(f"{where}: the segments end at position {expected - 1}, not {len(flops) - 1}")
        for latch in chain["lockup_latches"]:
            if not LATCH.match(str(latch.get("master"))) or not 0 <= latch.get("after", -1) < len(flops) - 1:
                raise FormatError(f"{where}: lockup latch {latch.get('instance')} is not a latch between two flops")
    return document


def compare(document, tracer):
    """Differences between the file and the chains traced in the netlist, one line each."""
    differences = []
    for listed in document["chains"]:
        index = listed["chain"]
        try:
            traced = tracer.chain(index)
        except TraceError as error:
            differences.append(f"the netlist does not trace: {error}")
            continue
        for key in ("length", "inverting", "segments", "lockup_latches"):
            if listed[key] != traced[key]:
                differences.append(f"chain {index}: {key} {json.dumps(listed[key])} in the file, "
                                   f"{json.dumps(traced[key])} in the netlist")
        wrong = [position for position in range(min(len(listed["flops"]), len(traced["flops"])))
                 if listed["flops"][position] != traced["flops"][position]]
        if wrong:
            position = wrong[0]
            differences.append(f"chain {index}: {len(wrong)} positions differ, first {position}: "
                               f"{json.dumps(listed['flops'][position])} in the file, "
                               f"{json.dumps(traced['flops'][position])} in the netlist")
    return differences


def write_bench_tables(document, design, folder):
    """Chain words, flop words and the include that names each flop's QN for the testbench."""
    chains = document["chains"]
    with open(os.path.join(folder, "chains.hex"), "w") as output:
        for chain in chains:
            output.write(f"{int(chain['inverting']) << 31 | chain['length']:08x}\n")

    flops = [(chain["chain"], position, flop) for chain in chains for position, flop in enumerate(chain["flops"])]
    with open(os.path.join(folder, "flops.hex"), "w") as output:
        for index, position, flop in flops:
            output.write(f"{int(flop['inverted']) << 31 | index << 16 | position:08x}\n")

    missing = 0
    lines = [f"// Generated by tb/netlist/scan_chains.py from {document['source']}; do not edit",
             f"localparam int FLOPS = {len(flops)};",
             "wire [FLOPS-1:0] flop_state_n;"]
    for number, (_, _, flop) in enumerate(flops):
        master = design.master(flop["instance"])
        if master is not None and FLOP.match(master):
            lines.append(f"assign flop_state_n[{number}] = dut.\\{flop['instance']} .QN;")
        else:
            # A flop the netlist lacks reads unknown, so the bench flags its position
            lines.append(f"assign flop_state_n[{number}] = 1'bx;")
            missing += 1
    with open(os.path.join(folder, "scan_flops.svh"), "w") as output:
        output.write("\n".join(lines) + "\n")
    return len(flops), missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chain-order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("folder", help="folder for chains.hex, flops.hex and scan_flops.svh")
    arguments = parser.parse_args()

    for name in ("chains.hex", "flops.hex", "scan_flops.svh"):
        if os.path.exists(os.path.join(arguments.folder, name)):
            os.remove(os.path.join(arguments.folder, name))
    try:
        document = read_order(arguments.chain_order)
        document["source"] = arguments.chain_order
        design = VerilogDesign(arguments.netlist)
    except (FormatError, TraceError, OSError) as error:
        print(f"scan_chains: ERROR {error}")
        return 1

    os.makedirs(arguments.folder, exist_ok=True)
    flops, missing = write_bench_tables(document, design, arguments.folder)
    for chain in document["chains"]:
        latches = "".join(f", lockup latch after position {latch['after']}" for latch in chain["lockup_latches"])
        print(f"scan_chains: chain {chain['chain']:2}: {chain['length']} flops, "
              f"{'inverting' if chain['inverting'] else 'non-inverting'}{latches}")
    print(f"scan_chains: {flops} flops of {arguments.chain_order} written for the testbench"
          f"{f', {missing} of them not in the netlist' if missing else ''}")

    differences = compare(document, Tracer(design))
    for difference in differences[:40]:
        print(f"scan_chains: ERROR {difference}")
    if differences:
        print(f"scan_chains: the chain-order file disagrees with {arguments.netlist} "
              f"({len(differences)} finding{'' if len(differences) == 1 else 's'})")
        return 1
    print(f"scan_chains: the chain-order file agrees with the chains traced in {arguments.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
