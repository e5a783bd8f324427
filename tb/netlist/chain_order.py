#!/usr/bin/env python3
"""Scan chain order of the routed database, traced from each scan_in port to its scan_out port."""

import argparse
import hashlib
import json
import os
import re
import sys

CHAINS = 16
FORMAT = "beam_selector scan chain order 1"
SHIFT = {"scan_en": 1, "test_mode": 1, "clocks": ["clk", "pclk"], "clocks_in_phase": True, "rate_mhz": 100}

FLOP = re.compile(r"^SDF([HL])x\w+_ASAP7_75t_\w+$")
LATCH = re.compile(r"^D([HL])Lx\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)x\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER_LIMIT = 64


class TraceError(Exception):
    pass


# Design views
class OdbDesign:
    """Instance names lose their DEF escapes, so that they read as in the netlist."""

    def __init__(self, path):
        import odb
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        chip = self.database.getChip()
        if chip is None or chip.getBlock() is None:
            raise TraceError(f"{path} holds no block")
        self.block = chip.getBlock()
        self.name = self.block.getName()
        self.insts = {}

    def plain(self, inst):
        name = re.sub(r"\\(.)", r"\1", inst.getName())
        self.insts[name] = inst
        return name

    def port_net(self, port):
        bterm = self.block.findBTerm(port)
        return None if bterm is None else bterm.getNet()

    def net_ports(self, net):
        return [bterm.getName() for bterm in net.getBTerms()]

    def loads(self, net):
        return [(self.plain(iterm.getInst()), iterm.getMTerm().getName())
                for iterm in net.getITerms() if iterm.isInputSignal()]

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return self.plain(iterm.getInst()), iterm.getMTerm().getName()
        return None

    def master(self, instance):
        inst = self.insts.get(instance)
        return None if inst is None else inst.getMaster().getName()

    def pin_net(self, instance, pin):
        iterm = self.insts[instance].findITerm(pin)
        return None if iterm is None else iterm.getNet()

    def instances(self):
        for inst in self.block.getInsts():
            yield self.plain(inst), inst.getMaster().getName()


class VerilogDesign:
    """Flat netlist as OpenROAD writes it; pin directions come from the ASAP7 pin names."""

    STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)
    ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)

    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
        if len(modules) != 1:
            raise TraceError(f"{path} holds {len(modules)} modules, expected one flat module")
        self.name = modules[0]

        self.alias = {}
        for left, right in self.ASSIGN.findall(text):
            self.alias[self.plain(left)] = self.plain(right)

        self.ports = set()
        for _, high, low, name in self.DECLARATION.findall(text):
            if high:
                step = 1 if int(low) <= int(high) else -1
                self.ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                self.ports.add(name)

        self.port_nets = {}
        for port in self.ports:
            self.port_nets.setdefault(self.find(port), []).append(port)

        self.cells = {}
        self.net_loads = {}
        self.net_driver = {}
        for master, name, body in self.STATEMENT.findall(text):
            if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            instance = self.plain(name)
            pins = {}
            for pin, net in self.CONNECTION.findall(body):
                if not net or re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ]+", net):
                    continue
                net = self.find(self.plain(net))
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    self.net_driver[net] = (instance, pin)
                else:
                    self.net_loads.setdefault(net, []).append((instance, pin))
            self.cells[instance] = (master, pins)
        if not self.cells:
            raise TraceError(f"no cell instances found in {path}")

    @staticmethod
    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def find(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def port_net(self, port):
        return self.find(port) if port in self.ports else None

    def net_ports(self, net):
        return self.port_nets.get(net, [])

    def loads(self, net):
        return self.net_loads.get(net, [])

    def driver(self, net):
        return self.net_driver.get(net)

    def master(self, instance):
        cell = self.cells.get(instance)
        return None if cell is None else cell[0]

    def pin_net(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def instances(self):
        for name, (master, _) in self.cells.items():
            yield name, master


def open_design(path):
    if not os.path.exists(path):
        raise TraceError(f"{path} does not exist")
    if path.endswith(".odb"):
        return OdbDesign(path)
    if path.endswith(".v"):
        return VerilogDesign(path)
    raise TraceError(f"{path} is neither an .odb database nor a .v netlist")


# Tracing
class Tracer:
    def __init__(self, design):
        self.design = design
        self.roots = {}

    def clock_root(self, net):
        """Clock port behind a net and the inversions on the way, through buffers, inverters and clock gates."""
        path = []
        inversions = 0
        root = None
        while net is not None:
            if net in self.roots:
                root, below = self.roots[net]
                inversions += below
                break
            path.append((net, inversions))
            ports = self.design.net_ports(net)
            if ports:
                root = ports[0]
                break
            driver = self.design.driver(net)
            if driver is None:
                break
            instance, _ = driver
            master = self.design.master(instance)
            if BUFFER.match(master):
                net = self.design.pin_net(instance, "A")
            elif INVERTER.match(master):
                net = self.design.pin_net(instance, "A")
                inversions += 1
            elif CLOCK_GATE.match(master):
                net = self.design.pin_net(instance, "CLK")
            else:
                break
        for visited, above in path:
            self.roots[visited] = (root, (inversions - above) % 2)
        return root, inversions % 2

    def element_clock(self, instance):
        net = self.design.pin_net(instance, "CLK")
        if net is None:
            raise TraceError(f"{instance} has no clock net")
        root, inverted = self.clock_root(net)
        if root is None:
            raise TraceError(f"{instance}: no clock port found behind its CLK pin")
        return root, inverted

    def scan_sinks(self, net, parity):
        """Scan inputs, lockup latches and scan_out ports reached from a net through buffers and inverters."""
        sinks = []
        front = [(net, parity)]
        seen = {net}
        for _ in range(BUFFER_LIMIT):
            following = []
            for each, inverted in front:
                for port in self.design.net_ports(each):
                    if port.startswith("scan_out["):
                        sinks.append(("port", port, None, inverted))
                for instance, pin in self.design.loads(each):
                    master = self.design.master(instance)
                    if FLOP.match(master) and pin == "SI":
                        sinks.append(("flop", instance, master, inverted))
                    elif LATCH.match(master) and pin == "D":
                        sinks.append(("latch", instance, master, inverted))
                    elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                        output = self.design.pin_net(instance, "Y")
                        if output is not None and output not in seen:
                            seen.add(output)
                            following.append((output, inverted ^ bool(INVERTER.match(master))))
            if not following:
                return sinks
            front = following
        raise TraceError(f"more than {BUFFER_LIMIT} buffers in a row on a scan path")

    def chain(self, index):
        start = f"scan_in[{index}]"
        stop = f"scan_out[{index}]"
        net = self.design.port_net(start)
        if net is None:
            raise TraceError(f"chain {index}: port {start} has no net")
        previous = start
        parity = False
        flops = []
        latches = []
        seen = set()
        while True:
            sinks = self.scan_sinks(net, parity)
            if len(sinks) != 1:
                found = ", ".join(f"{name} ({kind})" for kind, name, _, _ in sinks) or "nothing"
                raise TraceError(f"chain {index}: {previous} reaches {found}, expected one scan input")
            kind, name, master, parity = sinks[0]
            if kind == "port":
                if name != stop:
                    raise TraceError(f"chain {index}: {previous} reaches {name}, expected {stop}")
                break
            if name in seen:
                raise TraceError(f"chain {index}: {name} is reached twice")
            seen.add(name)
            clock, inverted = self.element_clock(name)
            if kind == "flop":
                rising = (FLOP.match(master).group(1) == "H") != inverted
                flops.append({"instance": name, "master": master, "inverted": parity,
                              "clock": clock, "edge": "rising" if rising else "falling"})
                net = self.design.pin_net(name, "QN")
                parity = not parity
                if net is None:
                    raise TraceError(f"chain {index}: {name} QN drives no net")
            else:
                low = (LATCH.match(master).group(1) == "L") != inverted
                latches.append({"instance": name, "master": master, "after": len(flops) - 1,
                                "clock": clock, "transparent": "low" if low else "high"})
                net = self.design.pin_net(name, "Q")
                if net is None:
                    raise TraceError(f"chain {index}: {name} Q drives no net")
            previous = name
        if not flops:
            raise TraceError(f"chain {index}: no scan flop between {start} and {stop}")

        segments = []
        for position, flop in enumerate(flops):
            if (segments and (segments[-1]["clock"], segments[-1]["edge"]) == (flop["clock"], flop["edge"])
                    and not any(latch["after"] == position - 1 for latch in latches)):
                segments[-1]["last"] = position
            else:
                segments.append({"clock": flop["clock"], "edge": flop["edge"], "first": position, "last": position})
        return {
            "chain": index,
            "scan_in": start,
            "scan_out": stop,
            "length": len(flops),
            "inverting": parity,
            "segments": segments,
            "lockup_latches": latches,
            "flops": [{key: flop[key] for key in ("instance", "master", "inverted")} for flop in flops],
        }

    def trace(self):
        chains = [self.chain(index) for index in range(CHAINS)]
        on_chains = {flop["instance"] for chain in chains for flop in chain["flops"]}
        off_chains = []
        for name, master in self.design.instances():
            if FLOP.match(master) and name not in on_chains:
                net = self.design.pin_net(name, "CLK")
                clock = self.clock_root(net)[0] if net is not None else None
                off_chains.append({"instance": name, "master": master, "clock": clock})
        off_chains.sort(key=lambda flop: flop["instance"])
        return chains, off_chains


# Output
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_json(document, path):
    """One flop per line, so that the file reads and diffs line by line."""
    lines = []
    for key, value in document.items():
        if key != "chains":
            lines.append(f"  {json.dumps(key)}: {json.dumps(value)}")
            continue
        chains = []
        for chain in value:
            fields = [f"      {json.dumps(name)}: {json.dumps(item)}" for name, item in chain.items() if name != "flops"]
            flops = ",\n".join(f"        {json.dumps(flop)}" for flop in chain["flops"])
            fields.append(f'      "flops": [\n{flops}\n      ]')
            chains.append("    {\n" + ",\n".join(fields) + "\n    }")
        lines.append('  "chains": [\n' + ",\n".join(chains) + "\n  ]")
    text = "{\n" + ",\n".join(lines) + "\n}\n"
    json.loads(text)
    temporary = path + ".new"
    with open(temporary, "w") as output:
        output.write(text)
    os.replace(temporary, path)


def scandef_orders(path):
    """Flop order of each chain in the flow's ScanDEF."""
    orders = {}
    current = None
    with open(path) as scandef:
        for line in scandef:
            match = re.match(r"^\s*- chain_(\d+)\s*$", line)
            if match:
                current = orders.setdefault(int(match.group(1)), [])
                continue
            match = re.match(r"^\s*(\S+)\s+\(\s*IN\s+SI\s*\)\s+\(\s*OUT\s+QN\s*\)\s*$", line)
            if match and current is not None:
                current.append(re.sub(r"\\(.)", r"\1", match.group(1)))
    if sorted(orders) != list(range(CHAINS)):
        raise TraceError(f"{path} does not list chain_0 to chain_{CHAINS - 1}")
    return orders


def compare_scandef(chains, path):
    orders = scandef_orders(path)
    for chain in chains:
        traced = [flop["instance"] for flop in chain["flops"]]
        stitched = orders[chain["chain"]]
        if traced != stitched:
            position = next((index for index, (first, second) in enumerate(zip(traced, stitched))
                             if first != second), min(len(traced), len(stitched)))
            raise TraceError(f"chain {chain['chain']}: the database has {len(traced)} flops and the ScanDEF "
                             f"{len(stitched)}, first different at position {position}")
    print(f"chain_order: the flop order of every chain is the one in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", required=True, help="routed database (.odb)")
    parser.add_argument("--scandef", help="the flow's ScanDEF, whose flop order the database must keep")
    parser.add_argument("--output", required=True, help="chain-order file to write (.json)")
    arguments = parser.parse_args()

    # A failed run leaves no file behind, so that an older order is never handed off
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    try:
        if not arguments.database.endswith(".odb"):
            raise TraceError(f"{arguments.database} is not an .odb database")
        design = open_design(arguments.database)
        chains, off_chains = Tracer(design).trace()
        if arguments.scandef:
            if not os.path.exists(arguments.scandef):
                raise TraceError(f"{arguments.scandef} does not exist")
            compare_scandef(chains, arguments.scandef)
        else:
            print("chain_order: no ScanDEF given, the flop order is not compared with the stitching")
    except TraceError as error:
        print(f"chain_order: {error}", file=sys.stderr)
        return 1

    document = {
        "format": FORMAT,
        "generated_by": "tb/netlist/chain_order.py; do not edit",
        "design": design.name,
        "database": os.path.abspath(arguments.database),
        "database_sha256": sha256(arguments.database),
        "scandef_compared": os.path.abspath(arguments.scandef) if arguments.scandef else None,
        "shift": SHIFT,
        "chain_count": CHAINS,
        "scan_flops": sum(chain["length"] for chain in chains),
        "off_chain_flops": off_chains,
        "chains": chains,
    }
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    write_json(document, arguments.output)
    for chain in chains:
        latches = "".join(f", lockup latch {latch['instance']} after flop {latch['after']}"
                          for latch in chain["lockup_latches"])
        segments = ", ".join(f"{segment['clock']} {segment['edge']} {segment['first']}-{segment['last']}"
                             for segment in chain["segments"])
        print(f"chain_order: chain {chain['chain']:2}: {chain['length']} flops, "
              f"{'inverting' if chain['inverting'] else 'non-inverting'}, {segments}{latches}")
    print(f"chain_order: {document['scan_flops']} flops in {CHAINS} chains, {len(off_chains)} scan flops off the "
          f"chains, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        import odb  # noqa: F401
    except ImportError:
        # Outside OpenROAD the script runs itself again inside it, which has the database reader
        openroad = os.environ.get("OPENROAD_EXE", "openroad")
        command = [openroad, "-python", "-exit", "-no_splash", "-threads", "1", os.path.abspath(__file__)]
        os.execvp(openroad, command + sys.argv[1:])
    sys.exit(main())
