#!/usr/bin/env python3
"""Write good.log and cut.log of this folder from a log of make hold-causes.

Usage: cut_logs.py <hold_causes.log>. Takes the first two reports launched by a register
and the first launched by an input port; cut.log stops the second report before its data
arrival time.
"""

import pathlib
import re
import sys

HEADER = "hold-causes: 3 register data pins behind hold buffers, one in 1 timed at the fast corner\n"
FOOTER = "hold-causes: 3 paths timed\n"

text = pathlib.Path(sys.argv[1]).read_text()
reports = re.findall(r"^hold-causes: endpoint \S+\n.*?^hold-causes: end\n", text, re.M | re.S)
registers = [report for report in reports if "flip-flop" in report.split("Endpoint")[0]][:2]
ports = [report for report in reports if "input port" in report][:1]
if len(registers) != 2 or len(ports) != 1:
    sys.exit("cut_logs: the log lacks two register paths or a port path")
folder = pathlib.Path(__file__).resolve().parent
(folder / "good.log").write_text(HEADER + "".join(registers + ports) + FOOTER)
second = registers[1]
cut = second.rindex("\n", 0, second.index("data arrival time")) + 1
(folder / "cut.log").write_text(HEADER + registers[0] + second[:cut] + "hold-causes: end\n" + ports[0] + FOOTER)
