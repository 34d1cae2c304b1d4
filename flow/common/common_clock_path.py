#!/usr/bin/env python3
"""Common clock path of the worst paths in a sign-off timing report.

Reads a setup.rpt or hold.rpt that sign-off's timing check writes (OpenSTA's report_checks with
full clock paths), and prints, for the worst path of the whole report and for the worst path
between two registers, its slack, its start and end points, the clock cells that the launch and
the capture clock paths share from the clock pin on, the first cell where they part, and the
clock reconvergence pessimism credit; then the worst path between two registers of each path
group in the report (which lists the worst few paths of each group). A path whose start is a
port shares no clock cell.

    common_clock_path.py REPORT

Exits 1 when the report holds no path or a path lacks its slack line.
"""

import re
import sys

CELL = re.compile(r'^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)')
SLACK = re.compile(r'^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)')
CRPR = re.compile(r'^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism')


def paths(text):
    """Each path as a dict: start, end, group, slack, launch and capture clock cells, crpr."""
    found = []
    for block in re.split(r'\n(?=Startpoint: )', text):
        if not block.startswith('Startpoint: '):
            continue
        start = re.match(r'Startpoint: (\S+)', block).group(1)
        end_match = re.search(r'^Endpoint: (\S+)', block, re.M)
        group_match = re.search(r'^Path Group: (\S+)', block, re.M)
        slack = None
        crpr = 0.0
        launch, capture = [], []
        section = 'launch'
        data = False
        for line in block.splitlines():
            if 'data arrival time' in line:
                section = 'capture'
                data = False
                continue
            if re.search(r'clock \S+ \((rise|fall) edge\)', line):
                data = False
            cell = CELL.match(line)
            if cell:
                inst, pin, master = cell.groups()
                if section == 'launch' and not data:
                    launch.append((inst, pin, master))
                    # the launch clock path ends at the start register's clock pin
                    if pin in ('CLK', 'GATE') or inst == start.split('/')[0]:
                        data = True
                elif section == 'capture':
                    capture.append((inst, pin, master))
            m = CRPR.match(line)
            if m:
                crpr = float(m.group(1))
            m = SLACK.match(line)
            if m:
                slack = float(m.group(1))
        if slack is None:
            raise SystemExit(f'a path from {start} has no slack line')
        found.append({'start': start, 'end': end_match.group(1) if end_match else '?',
                      'group': group_match.group(1) if group_match else '?', 'slack': slack,
                      'launch': launch, 'capture': capture, 'crpr': crpr})
    return found


def describe(title, path):
    shared = []
    for a, b in zip(path['launch'], path['capture']):
        if a[:2] != b[:2]:
            break
        shared.append(a)
    print(f'{title}: slack {path["slack"]:+.4f} ns, group {path["group"]}')
    print(f'  from {path["start"]}')
    print(f'  to   {path["end"]}')
    if not shared:
        print('  no common clock cell (the start or the end is a port, or the clocks part at the pin)')
        return
    print(f'  common clock path: {len(shared)} cells, {shared[0][0]} to {shared[-1][0]}')
    for inst, pin, master in shared:
        print(f'    {inst}/{pin} ({master})')
    rest_launch = path['launch'][len(shared)] if len(path['launch']) > len(shared) else None
    rest_capture = path['capture'][len(shared)] if len(path['capture']) > len(shared) else None
    if rest_launch and rest_capture:
        print(f'  parting: launch {rest_launch[0]} ({rest_launch[2]}), capture {rest_capture[0]} ({rest_capture[2]})')
    print(f'  clock reconvergence pessimism credit {path["crpr"]:+.4f} ns')


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    found = paths(text)
    if not found:
        raise SystemExit(f'no path in {sys.argv[1]}')
    worst = min(found, key=lambda p: p['slack'])
    describe('worst path', worst)
    registers = [p for p in found if p['launch'] and p['capture'] and p['launch'][-1][0] == p['start']
                 and p['capture'][-1][0] == p['end']]
    if not registers:
        print('worst register-to-register path: none in this report')
    for group in sorted({p['group'] for p in registers}):
        describe(f'worst register-to-register path of group {group}',
                 min((p for p in registers if p['group'] == group), key=lambda p: p['slack']))


if __name__ == '__main__':
    main()
