#!/usr/bin/env python3
"""Read hold paths written by flow/clock/hold_paths.tcl and tell, for each, where its launch and
capture clocks part and what the non-common clock path costs.

For each path: the last clock pin that both clock paths pass (the branch point), the launch and
capture clock delays after it, and the share of the hold requirement that the derates on that
non-common part make: the launch side is timed early (derate 0.95) and the capture side late
(1.05), so that share is launch * (1/0.95 - 1) + capture * (1 - 1/1.05) of the derated delays shown.
The endpoints below the margin are then counted by kind (input port, output port, macro,
partition, register to register) with their deficit to the margin.

The report must hold whole paths: a path that lacks a part, or a line that none of the rules
reads, stops the script with exit 1, so that a partial report never reads as a short one. So does
a path group that was cut off at the count of paths while still below the margin.
"""
import argparse
import json
import re
import sys

EARLY = 0.95
LATE = 1.05
ROW = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$')
PORT_ROW = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((in|out)\)\s*$')
VALUE = re.compile(r'^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+(?=input|output))?(.*\S)\s*$')
TIME_ONLY = re.compile(r'^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$')
SLACK = re.compile(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$')


def fail(message):
    print(f'hold_paths: {message}', file=sys.stderr)
    sys.exit(1)


def parse(text):
    paths = []
    blocks = re.split(r'\n(?=Startpoint: )', text.strip())
    if not blocks or not blocks[0].startswith('Startpoint: '):
        fail('no path in the report')
    for block in blocks:
        path = {'launch': [], 'capture': [], 'data': [], 'crpr': None, 'slack': None,
                'uncertainty': 0.0, 'hold': None}
        lines = block.splitlines()
        path['start'] = lines[0].split(':', 1)[1].strip()
        start = path['start'].split()[0]
        path['input'] = '(input port' in path['start']
        section = 'head'
        seen_source = 0
        for line in lines[1:]:
            stripped = line.strip()
            if not stripped or set(stripped) <= set('-'):
                continue
            if section == 'head':
                if stripped.startswith(('Endpoint:', 'Path Group:', 'Path Type:', 'Corner:', 'Scene:',
                                        '(', 'Delay')):
                    if stripped.startswith('Endpoint:'):
                        path['end'] = stripped.split(':', 1)[1].strip()
                    if stripped.startswith('Path Group:'):
                        path['group'] = stripped.split(':', 1)[1].strip()
                    continue
                section = 'body'
            if SLACK.match(line):
                path['slack'] = float(SLACK.match(line).group(1))
                break
            if TIME_ONLY.match(line):
                if TIME_ONLY.match(line).group(2) == 'data arrival time':
                    section = 'capture_wait'
                continue
            match = VALUE.match(line)
            if not match:
                fail(f'unread line in the path to {path.get("end")}: {line!r}')
            delay, _, what = float(match.group(1)), float(match.group(2)), match.group(3)
            if what.startswith('clock ') and what.endswith('edge)'):
                continue
            if what == 'clock source latency':
                seen_source += 1
                section = 'launch' if seen_source == 1 else 'capture'
                continue
            if what == 'clock uncertainty':
                path['uncertainty'] = delay
                continue
            if what == 'clock reconvergence pessimism':
                path['crpr'] = delay
                continue
            if what == 'library hold time':
                path['hold'] = delay
                continue
            if what == 'input external delay':
                section = 'data'
                path['external'] = delay
                continue
            if what == 'output external delay' and section == 'capture':
                # an output's hold check is its external delay, in place of a library hold time
                path['hold'] = delay
                path['external'] = delay
                continue
            row = ROW.match(line) or PORT_ROW.match(line)
            if not row:
                fail(f'unread line in the path to {path.get("end")}: {line!r}')
            pin = row.group(4)
            entry = (pin, delay, row.group(5))
            if section == 'launch':
                path['launch'].append(entry)
                # the launch clock ends at the start point's own clock pin
                if pin.rsplit('/', 1)[0] == start:
                    section = 'data'
            elif section == 'capture':
                path['capture'].append(entry)
            elif section in ('data', 'body'):
                path['data'].append(entry)
            else:
                fail(f'row outside a path part in the path to {path.get("end")}: {line!r}')
        if path['slack'] is None or path['crpr'] is None or path['hold'] is None or not path['capture']:
            fail(f'path to {path.get("end")} is not whole (slack, pessimism, hold time or capture clock missing)')
        if not path['input'] and (not path['launch'] or path['launch'][-1][0].rsplit('/', 1)[0] != start):
            fail(f'path to {path.get("end")}: the launch clock does not end at {start}')
        paths.append(path)
    return paths


def kind(cell):
    if cell in ('in', 'out'):
        return 'port'
    if cell.startswith(('fakeram', 'fakeregfile')):
        return 'macro'
    if cell.startswith('ide_'):
        return 'partition'
    return 'register'


def branch(path):
    launch = [p for p, _, _ in path['launch']]
    capture = [p for p, _, _ in path['capture']]
    common = 0
    while common < len(launch) and common < len(capture) and launch[common] == capture[common]:
        common += 1
    point = capture[common - 1] if common else 'none'
    launch_nc = sum(d for _, d, _ in path['launch'][common:])
    capture_nc = sum(d for _, d, _ in path['capture'][common:])
    derate = launch_nc * (1 / EARLY - 1) + capture_nc * (1 - 1 / LATE)
    # late minus early on the common part, which reconvergence pessimism should give back
    common_spread = sum(d for _, d, _ in path['capture'][:common]) - sum(d for _, d, _ in path['launch'][:common])
    gates = [p for p, _, cell in path['capture'][common:] + path['launch'][common:] if cell.startswith('ICG')]
    if path['input']:
        start_kind = 'input'
    else:
        start_kind = kind(path['launch'][-1][2])
    end_kind = 'output' if path['capture'][-1][2] == 'out' or path.get('external') and not path['input'] \
        else kind(path['capture'][-1][2])
    if start_kind == 'input':
        category = 'input port'
    elif end_kind == 'output':
        category = 'output port'
    elif 'macro' in (start_kind, end_kind):
        category = 'macro'
    elif 'partition' in (start_kind, end_kind):
        category = 'partition'
    else:
        category = 'register'
    return {
        'end': path['end'], 'start': path['start'], 'group': path.get('group'), 'slack_ps': path['slack'],
        'kind': category,
        'branch_point': point, 'common_pins': common,
        'launch_noncommon_ps': round(launch_nc, 2), 'capture_noncommon_ps': round(capture_nc, 2),
        'capture_latency_ps': round(sum(d for _, d, _ in path['capture']), 2), 'derate_ps': round(derate, 2), 'crpr_ps': path['crpr'], 'common_spread_ps': round(common_spread, 2),
        'hold_time_ps': path['hold'], 'uncertainty_ps': path['uncertainty'], 'gates_after_branch': gates,
        'data_pins': len(path['data']), 'external': 'external' in path,
        'end_pin': path['data'][-1][0] if path['data'] else None,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('report')
    parser.add_argument('--json', help='write every path here')
    parser.add_argument('--margin', type=float, default=10.0, help='hold margin of the flow (ps)')
    parser.add_argument('--worst', type=int, default=20, help='paths to list')
    parser.add_argument('--count', type=int, required=True, help='paths asked for in each path group')
    args = parser.parse_args()
    with open(args.report) as handle:
        rows = [branch(p) for p in parse(handle.read())]
    rows.sort(key=lambda row: row['slack_ps'])
    # every endpoint below the margin must be in the report, or the counts below would be short: a
    # group cut off at the count must end above the margin
    groups = {}
    for row in rows:
        groups.setdefault(row['group'], []).append(row['slack_ps'])
    for group, slacks in groups.items():
        if group is None:
            fail('a path without a path group')
        if len(slacks) > args.count:
            fail(f'group {group} has {len(slacks)} paths, more than the {args.count} asked for')
        if len(slacks) == args.count and max(slacks) < args.margin:
            fail(f'group {group} ends at {max(slacks)} ps, below the margin, after {len(slacks)} paths: '
                 'ask for more paths')
    below = [row for row in rows if row['slack_ps'] < args.margin]
    kinds = {}
    for row in below:
        entry = kinds.setdefault(row['kind'], {'endpoints': 0, 'deficit_ps': 0.0, 'derate_ps': 0.0, 'gated': 0,
                                               'within_derate': 0, 'launch_noncommon_ps': 0.0,
                                               'capture_noncommon_ps': 0.0, 'capture_latency_ps': 0.0,
                                               'scan_in': 0, 'branch_points': {}})
        entry['endpoints'] += 1
        entry['deficit_ps'] += args.margin - row['slack_ps']
        entry['derate_ps'] += row['derate_ps']
        entry['launch_noncommon_ps'] += row['launch_noncommon_ps']
        entry['capture_noncommon_ps'] += row['capture_noncommon_ps']
        entry['capture_latency_ps'] += row['capture_latency_ps']
        entry['gated'] += bool(row['gates_after_branch'])
        entry['scan_in'] += bool(row['end_pin'] and row['end_pin'].endswith('/SI'))
        # endpoints that would reach the margin without the derate on the non-common clock path
        entry['within_derate'] += args.margin - row['slack_ps'] <= row['derate_ps']
        points = entry['branch_points']
        points[row['branch_point']] = points.get(row['branch_point'], 0) + 1
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({'margin_ps': args.margin, 'paths': len(rows), 'groups': {g: len(v) for g, v in groups.items()},
                       'kinds': kinds, 'rows': rows}, handle, indent=1)

    def listing(worst):
        for row in worst:
            print(f'{row["slack_ps"]:7.2f} {row["derate_ps"]:7.2f} {row["launch_noncommon_ps"]:9.2f} '
                  f'{row["capture_noncommon_ps"]:8.2f} {row["crpr_ps"]:6.2f} {row["common_spread_ps"]:6.2f}  '
                  f'{row["kind"]}; {row["branch_point"]} -> {row["end"]}')

    worst = rows[:args.worst]
    print(f'{"slack":>7} {"derate":>7} {"launch nc":>9} {"capt nc":>8} {"crpr":>6} {"spread":>6}  '
          f'kind; branch point -> endpoint')
    listing(worst)
    derates = [r['derate_ps'] for r in worst]
    print(f'worst {len(worst)}: derate on the non-common clock path mean {sum(derates) / len(derates):.2f} ps, '
          f'max {max(derates):.2f} ps; a clock gate after the branch in '
          f'{sum(1 for r in worst if r["gates_after_branch"])}')
    print(f'paths {len(rows)}, below the {args.margin:g} ps margin {len(below)}, '
          f'summed deficit {sum(k["deficit_ps"] for k in kinds.values()):.1f} ps')
    for name, entry in sorted(kinds.items()):
        count = entry['endpoints']
        points = sorted(entry['branch_points'].items(), key=lambda item: -item[1])[:3]
        print(f'  {name:<12} {count:6d} endpoints, deficit {entry["deficit_ps"]:8.1f} ps, mean non-common '
              f'launch {entry["launch_noncommon_ps"] / count:.1f} capture {entry["capture_noncommon_ps"] / count:.1f} '
              f'of {entry["capture_latency_ps"] / count:.1f} ps, '
              f'mean derate {entry["derate_ps"] / count:.2f} ps, within the derate {entry["within_derate"]}, '
              f'gated {entry["gated"]}, at a scan input {entry["scan_in"]}')
        print('               branch points: ' + ', '.join(f'{point} {number}' for point, number in points))
    registers = [row for row in rows if row['kind'] == 'register'][:5]
    if registers:
        print('worst register to register paths')
        listing(registers)


if __name__ == '__main__':
    main()
