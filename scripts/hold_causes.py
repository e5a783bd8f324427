#!/usr/bin/env python3
"""Split the hold requirement of each path behind the hold buffers into its parts.

Reads the log of scripts/hold_causes.tcl: for every timed register data pin, the worst
hold path at one corner with both clock paths written out. For a path launched by a
register it takes
  skew    the capture clock's late arrival less the clock reconvergence pessimism
          credit, less the launch clock's early arrival (the 5% derates of the clock
          paths below their common point are in it),
  fixed   the hold uncertainty and the library hold time,
  budget  the launch register's clock-to-output delay and the logic without the hold
          buffers,
  lacking skew + fixed - budget, the delay that the path lacks without its buffers.
A path whose budget covers the fixed part would meet at zero skew, so skew is its
cause. This is a report for reading: it judges nothing, but a log that it cannot read
in full is an error.
"""

import collections
import re
import statistics
import sys

LINE = re.compile(r"^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[\^v]?\s*(\S+)")


def fail(message):
    sys.exit(f"hold-causes: {message}")


def timed_lines(lines):
    rows = []
    for line in lines:
        match = LINE.match(line)
        if match:
            rows.append((float(match.group(1)), float(match.group(2)), match.group(3)))
    return rows


def value(block, label, endpoint):
    match = re.search(r"^\s*(-?\d+\.\d)\s+-?\d+\.\d\s+" + re.escape(label) + r"\s*$", block, re.M)
    if not match:
        fail(f"no '{label}' line for {endpoint}")
    return float(match.group(1))


def is_hold(name):
    cell = name.rsplit("/", 1)[0]
    return cell.startswith("hold") or "port_hold" in cell


def register_kind(name):
    # unit and register name without indices: 'accumulator sum_d'
    name = name.replace("\\", "")
    unit = name.split(".", 1)[0]
    base = re.sub(r"\[\d+\]", "", name.rsplit(".", 1)[-1]).split("$")[0]
    return f"{unit} {base}"


def parse(path):
    text = open(path).read()
    header = re.search(r"hold-causes: (\d+) register data pins behind hold buffers, one in (\d+) timed at the (\w+) corner", text)
    footer = re.search(r"hold-causes: (\d+) paths timed", text)
    if not header or not footer:
        fail(f"{path} has no header or no closing count: the session did not finish")
    starts = re.findall(r"^hold-causes: endpoint (\S+)$", text, re.M)
    blocks = re.findall(r"^hold-causes: endpoint (\S+)\n(.*?)^hold-causes: end$", text, re.M | re.S)
    if len(blocks) != len(starts) or len(blocks) != int(footer.group(1)):
        fail(f"{len(starts)} endpoints, {len(blocks)} complete reports, {footer.group(1)} counted")
    rows = []
    others = collections.Counter()
    for endpoint, block in blocks:
        start = re.search(r"Startpoint: (\S+)\s*\((.*?)\)", block, re.S)
        if not start or "data arrival time" not in block or "slack" not in block:
            fail(f"the report for {endpoint} is not complete")
        startpoint, kind = start.group(1), " ".join(start.group(2).split())
        if "flip-flop" not in kind:
            others[kind.split(" clocked")[0]] += 1
            continue
        arrival, required = block.split("data arrival time", 1)
        launch_rows = timed_lines(arrival.splitlines())
        capture_rows = timed_lines(required.splitlines())
        launch_index = [i for i, row in enumerate(launch_rows) if row[2].startswith(startpoint + "/")]
        end_register = endpoint.replace("\\", "").rsplit("/", 1)[0]
        capture = [row for row in capture_rows if row[2].replace("\\", "").startswith(end_register + "/")
                   and not row[2].endswith("/D")]
        if not launch_index or len(launch_rows) < launch_index[0] + 2 or not capture:
            fail(f"the clock pins of {endpoint} are not in its report")
        index = launch_index[0]
        launch = launch_rows[index][1]
        clock_to_output = launch_rows[index + 1][0]
        data = launch_rows[index + 2:]
        buffers = sum(row[0] for row in data if is_hold(row[2]))
        logic = sum(row[0] for row in data if not is_hold(row[2]))
        uncertainty = value(block, "clock uncertainty", endpoint)
        pessimism = -value(block, "clock reconvergence pessimism", endpoint)
        hold_time = value(block, "library hold time", endpoint)
        slack = float(re.search(r"^\s*(-?\d+\.\d)\s+slack", block, re.M).group(1))
        skew = capture[0][1] - pessimism - launch
        budget = clock_to_output + logic
        fixed = uncertainty + hold_time
        rows.append(dict(start=startpoint, end=endpoint, skew=skew, fixed=fixed, budget=budget,
                         buffers=buffers, lacking=skew + fixed - budget, slack=slack, pessimism=pessimism,
                         clock_to_output=clock_to_output, logic=logic))
    return int(header.group(1)), int(header.group(2)), header.group(3), rows, others


def median(rows, key):
    return statistics.median(row[key] for row in rows)


def main():
    if len(sys.argv) != 2:
        fail("usage: hold_causes.py <log of scripts/hold_causes.tcl>")
    total, stride, corner, rows, others = parse(sys.argv[1])
    if not rows:
        fail("no path launched by a register was timed")
    print(f"Hold paths at the {corner} corner into the register data pins behind hold buffers: {total} pins, "
          f"one in {stride} timed, {len(rows)} of them launched by a register")
    for kind, count in sorted(others.items()):
        print(f"  also timed, launched otherwise: {count} from {kind}")
    print("Medians (ps): skew %.1f (reconvergence credit %.1f), hold uncertainty and hold time %.1f, "
          "clock-to-output %.1f, logic %.1f, hold buffers %.1f, lacking without them %.1f, slack %.1f" % (
              median(rows, "skew"), median(rows, "pessimism"), median(rows, "fixed"),
              median(rows, "clock_to_output"), median(rows, "logic"), median(rows, "buffers"),
              median(rows, "lacking"), median(rows, "slack")))
    causes = collections.Counter()
    for row in rows:
        if row["lacking"] <= 0:
            causes["meets at this corner without its buffers"] += 1
        elif row["budget"] >= row["fixed"]:
            causes["skew: would meet at zero skew"] += 1
        else:
            causes["lacks delay even at zero skew"] += 1
    for cause, count in causes.most_common():
        print(f"  {cause}: {count}")
    groups = collections.defaultdict(list)
    for row in rows:
        groups[(register_kind(row["start"]), register_kind(row["end"]))].append(row)
    print(f"{'launch':34s} {'capture':34s} {'paths':>6s} {'skew':>6s} {'budget':>6s} {'lacking':>7s}")
    for (source, load), members in sorted(groups.items(), key=lambda item: -len(item[1]))[:15]:
        print(f"{source[:34]:34s} {load[:34]:34s} {len(members):6d} {median(members, 'skew'):6.1f} "
              f"{median(members, 'budget'):6.1f} {median(members, 'lacking'):7.1f}")


if __name__ == "__main__":
    main()
