#!/usr/bin/env python3
"""Short excerpt of the worst path in an OpenSTA path report (setup.rpt or hold.rpt that the
sign-off command writes), for the run records.

Usage: path_excerpt.py REPORT [LABEL]

Prints the path's group, start and end points, slack, and the pins of the data path from the
launching flop's clock pin on, with incremental delay and arrival time in ps (the first line's
arrival is the launch clock's latency; a long path shows its first four and last three pins). Fails when the report is missing, holds no path, or has
a path without a slack line, so that an empty excerpt is never written into a record.
"""
import re
import sys


def paths(text):
    """Yield (header lines, body lines) for each path of the report."""
    blocks = re.split(r'\n(?=Startpoint: )', text)
    for block in blocks:
        if block.lstrip().startswith('Startpoint: '):
            yield block.strip('\n').split('\n')


def parse(lines):
    start = end = group = None
    slack = None
    steps = []
    data_done = False
    for line in lines:
        if line.startswith('Startpoint: '):
            start = line.split(': ', 1)[1].strip()
        elif line.startswith('Endpoint: '):
            end = line.split(': ', 1)[1].strip()
        elif line.startswith('Path Group: '):
            group = line.split(': ', 1)[1].strip()
        elif 'data arrival time' in line and not data_done:
            data_done = True
        elif re.search(r'slack \((MET|VIOLATED)\)', line):
            slack = float(line.split()[0])
        elif not data_done:
            # a pin line ends with "^ name (CELL)" or "v name (CELL)" or "name (in)/(out)"
            match = re.match(r'\s*(?:\d+\s+[\d.]+\s+)?([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\^v])\s+(\S+)\s*(\(.*\))?', line)
            if match:
                _, delay, time, edge, name, cell = match.groups()
                steps.append((float(delay), float(time), edge, name, cell or ''))
    if None in (start, end, group, slack) or not steps:
        raise ValueError(f'path not parsed: start {start}, end {end}, group {group}, slack {slack}, '
                         f'{len(steps)} pins')
    return dict(start=start, end=end, group=group, slack=slack, steps=steps)


def main():
    if len(sys.argv) < 2:
        sys.exit('usage: path_excerpt.py REPORT [LABEL]')
    report = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) > 2 else report
    try:
        text = open(report).read()
    except OSError as error:
        sys.exit(f'path_excerpt: {error}')
    parsed = [parse(lines) for lines in paths(text)]
    if not parsed:
        sys.exit(f'path_excerpt: no path in {report}')
    worst = min(parsed, key=lambda p: p['slack'])
    print(f'{label}: slack {worst["slack"] * 1000:+.1f} ps, group {worst["group"]}, '
          f'{len(parsed)} paths in the report')
    print(f'  from {worst["start"]}')
    print(f'  to   {worst["end"]}')
    steps = worst['steps']
    # from the launching flop's clock pin on (its arrival is the launch clock's latency)
    launch = worst['start'].split(' (')[0] + '/'
    first = next((i for i, step in enumerate(steps) if step[3].startswith(launch)), 0)
    steps = steps[first:]
    shown = steps if len(steps) <= 8 else steps[:4] + [None] + steps[-3:]
    for step in shown:
        if step is None:
            print(f'    ... {len(steps) - 7} pins more')
            continue
        delay, time, edge, name, cell = step
        print(f'    {delay * 1000:7.1f} {time * 1000:7.1f} {edge} {name} {cell}'.rstrip())


if __name__ == '__main__':
    main()
