#!/usr/bin/env python3
"""Write a timing model with the timing groups of each pin in a fixed order.

OpenSTA's write_timing_model writes a pin's timing groups in an order of its clocks
that is not the same from one session to the next: two builds of the same layout
gave scan_en's groups in shift mode as pclk then tck, and tck then pclk. The
content is the same, but the hand-off views must be rebuilt byte for byte. This
script sorts the timing() groups that are direct children of one group by their
related_pin, then timing_type, then their whole text, and leaves every other line
where it was. It stops with an error on a file whose braces do not balance, and
checks that it wrote the same lines as it read.

Usage: order_timing.py INPUT.lib OUTPUT.lib
"""
import re
import sys

TIMING = re.compile(r'^\s*timing\s*\(\s*\)\s*\{\s*$')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"?([^";]*)"?\s*;')
TYPE = re.compile(r'^\s*timing_type\s*:\s*"?([^";]*)"?\s*;')


def braces(line):
    """Opening minus closing braces outside double quotes."""
    text = re.sub(r'"[^"]*"', '', line)
    return text.count('{') - text.count('}')


def parse(lines, start, depth_name):
    """Items of the group whose body starts at lines[start]: a list of
    ('line', text) and ('timing', [texts]) and ('group', [items], head, tail),
    and the index after the group's closing line."""
    items = []
    index = start
    while index < len(lines):
        line = lines[index]
        delta = braces(line)
        if delta < 0:
            if delta != -1:
                raise ValueError(f'line {index + 1}: more than one group closes ({depth_name})')
            return items, index
        if delta == 0:
            items.append(('line', line))
            index += 1
            continue
        if delta != 1:
            raise ValueError(f'line {index + 1}: more than one group opens')
        body, end = parse(lines, index + 1, line.strip())
        if end >= len(lines):
            raise ValueError(f'line {index + 1}: group "{line.strip()}" is not closed')
        if TIMING.match(line):
            items.append(('timing', [line] + flatten(body) + [lines[end]]))
        else:
            items.append(('group', body, line, lines[end]))
        index = end + 1
    return items, index


def flatten(items):
    out = []
    for item in items:
        if item[0] == 'line':
            out.append(item[1])
        elif item[0] == 'timing':
            out.extend(item[1])
        else:
            out.append(item[2])
            out.extend(flatten(item[1]))
            out.append(item[3])
    return out


def key(block):
    related = timing_type = ''
    for line in block:
        match = RELATED.match(line)
        if match and not related:
            related = match.group(1)
        match = TYPE.match(line)
        if match and not timing_type:
            timing_type = match.group(1)
    return (related, timing_type, ''.join(block))


def order(items):
    """Sort the direct timing children of each group among their own places."""
    blocks = sorted((item[1] for item in items if item[0] == 'timing'), key=key)
    result = []
    for item in items:
        if item[0] == 'timing':
            result.append(('timing', blocks.pop(0)))
        elif item[0] == 'group':
            result.append(('group', order(item[1]), item[2], item[3]))
        else:
            result.append(item)
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    if not lines:
        sys.exit(f'order_timing: {sys.argv[1]} is empty')
    try:
        items, end = parse(lines, 0, 'file')
    except ValueError as error:
        sys.exit(f'order_timing: {sys.argv[1]}: {error}')
    if end != len(lines):
        sys.exit(f'order_timing: {sys.argv[1]}: line {end + 1} closes a group that was never opened')
    written = flatten(order(items))
    if sorted(written) != sorted(lines):
        sys.exit(f'order_timing: {sys.argv[1]}: the ordered lines are not the lines read')
    if not any(TIMING.match(line) for line in lines):
        sys.exit(f'order_timing: {sys.argv[1]}: no timing group')
    with open(sys.argv[2], 'w') as handle:
        handle.writelines(written)


if __name__ == '__main__':
    main()
