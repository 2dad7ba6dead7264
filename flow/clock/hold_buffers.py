#!/usr/bin/env python3
"""Count the hold buffers of a level at each stage of the flow, with their area and power."""
import argparse
import json
import re
import sys

HOLD = re.compile(r'^hold\d+$')
# well taps, fill and decap carry no logic and stay out of the cell area
PHYSICAL = ('CORE SPACER', 'CORE WELLTAP')


def fail(message):
    print(f'hold_buffers: {message}', file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = size = kind = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro, size, kind = words[1], None, None
                elif macro and words[0] == 'CLASS':
                    kind = ' '.join(words[1:]).rstrip(' ;')
                elif macro and words[0] == 'SIZE':
                    size = float(words[1]) * float(words[3])
                elif macro and words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    if size is None or kind is None:
                        fail(f'{path}: macro {macro} without SIZE or CLASS')
                    cells[macro] = (size, kind)
                    macro = None
    if not cells:
        fail('no cell in the LEF files')
    return cells


def read_def(path):
    components = {}
    declared = None
    inside = False
    pending = ''
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                match = re.match(r'^COMPONENTS\s+(\d+)\s*;$', stripped)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if stripped == 'END COMPONENTS':
                break
            pending = f'{pending} {stripped}'.strip()
            if not pending.endswith(';'):
                continue
            match = re.match(r'^-\s+(\S+)\s+(\S+)(\s|;)', pending)
            if not match:
                fail(f'{path}: unread component {pending!r}')
            components[match.group(1).replace('\\', '')] = match.group(2)
            pending = ''
        else:
            fail(f'{path}: no whole COMPONENTS section')
    if pending or declared != len(components):
        fail(f'{path}: {len(components)} components read, {declared} declared')
    return components


def read_nets(path):
    """The connections of every net of a DEF's NETS section, as (instance, pin) pairs."""
    nets = []
    declared = None
    inside = False
    text = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r'^NETS\s+(\d+)\s*;', line.strip())
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            stripped = line.strip()
            if stripped.startswith('- '):
                text = stripped[2:]
                nets.append(None)
            elif text is None:
                continue
            else:
                text = f'{text} {stripped}'
            # connections come before the first property or the end of the statement
            cut = min((index for index in (text.find(' +'), text.find(';')) if index >= 0), default=-1)
            if cut >= 0:
                name, _, connections = text[:cut].partition(' ')
                nets[-1] = [(inst.replace('\\', ''), pin) for inst, pin in
                            re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections)]
                text = None
        else:
            fail(f'{path}: no whole NETS section')
    if declared != len(nets) or None in nets:
        fail(f'{path}: {len(nets)} nets read, {declared} declared')
    return nets


def hold_ends(path, holds, components, cells):
    """What each chain of hold buffers ends at: a scan input, another register input, a clock gate,
    other logic, a macro or partition pin, or an output port."""
    driven = {}
    for net in read_nets(path):
        for inst, pin in net:
            if inst in holds and pin == 'Y':
                driven[inst] = [item for item in net if item != (inst, pin)]
    ends = {}
    for name in holds:
        if name not in driven:
            fail(f'{path}: hold buffer {name} drives no net')
        kinds = set()
        seen = {name}
        queue = [name]
        while queue:
            for inst, pin in driven.get(queue.pop(), []):
                if inst in holds:
                    if inst not in seen:
                        seen.add(inst)
                        queue.append(inst)
                elif inst == 'PIN':
                    kinds.add('output port')
                elif pin == 'SI':
                    kinds.add('scan input')
                elif components.get(inst, '').startswith(('DFF', 'SDF', 'DHL', 'DLL')):
                    kinds.add('register input')
                elif components.get(inst, '').startswith('ICG'):
                    kinds.add('clock gate input')
                elif components.get(inst) in cells:
                    kinds.add('logic input')
                else:
                    kinds.add('macro or partition pin')
        kind = ' and '.join(sorted(kinds)) if kinds else 'nothing'
        ends[kind] = ends.get(kind, 0) + 1
    return ends


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or 'total_w' not in header:
            fail(f'{path}: unexpected header {header}')
        columns = {name: index for index, name in enumerate(header)}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail(f'{path}:{number}: {len(fields)} fields, {len(header)} expected')
            try:
                power[fields[0]] = {name: float(fields[columns[name]]) for name in header[2:]}
            except ValueError:
                fail(f'{path}:{number}: unread value in {line!r}')
    if not power:
        fail(f'{path}: no instance')
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='defs', nargs='+', required=True, metavar='STAGE=DEF',
                        help='the stages in flow order')
    parser.add_argument('--lef', nargs='+', required=True, help='cell LEFs whose cells make the cell area')
    parser.add_argument('--power', help="per-instance power of the last stage's layout (tab-separated)")
    parser.add_argument('--json')
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    stages = []
    hold_names = []
    previous = {}
    for item in args.defs:
        stage, _, path = item.partition('=')
        if not path:
            fail(f'{item}: give STAGE=DEF')
        components = read_def(path)
        holds = {name: cell for name, cell in components.items() if HOLD.match(name)}
        unknown = sorted({cell for cell in holds.values() if cell not in cells})
        if unknown:
            fail(f'{path}: hold buffers of cells without a size: {unknown}')
        standard = {name: cell for name, cell in components.items()
                    if cell in cells and cells[cell][1] not in PHYSICAL}
        # macros and partitions stay out; a standard cell of another library would be lost silently
        others = sorted({cell for cell in components.values() if cell not in cells})
        lost = [cell for cell in others if '_ASAP7_' in cell]
        if lost:
            fail(f'{path}: standard cells without a size: {lost}')
        added = [name for name in holds if name not in previous]
        removed = [name for name in previous if name not in holds]
        row = {
            'stage': stage, 'def': path, 'hold': len(holds), 'added': len(added), 'removed': len(removed),
            'hold_area_um2': sum(cells[cell][0] for cell in holds.values()),
            'added_area_um2': sum(cells[holds[name]][0] for name in added),
            'cells': len(standard), 'cell_area_um2': sum(cells[cell][0] for cell in standard.values()),
            'hold_cells': {}, 'not_counted': others,
        }
        for cell in holds.values():
            row['hold_cells'][cell] = row['hold_cells'].get(cell, 0) + 1
        row['hold_share'] = row['hold_area_um2'] / row['cell_area_um2'] if row['cell_area_um2'] else 0.0
        stages.append(row)
        hold_names.append(set(holds))
        previous = holds
        last_holds, last_components = holds, components

    last_path = args.defs[-1].partition('=')[2]
    stages[-1]['hold_ends'] = hold_ends(last_path, last_holds, last_components, cells)

    power = None
    if args.power:
        table = read_power(args.power)
        missing = [name for name in last_components if name not in table]
        if missing:
            fail(f'{args.power}: {len(missing)} instances of the last layout missing, such as {missing[0]}')
        power = {
            'hold_w': sum(table[name]['total_w'] for name in last_holds),
            'total_w': sum(values['total_w'] for values in table.values()),
            'by_stage_w': {},
        }
        for name in last_holds:
            stage = next(row['stage'] for row, names in zip(stages, hold_names) if name in names)
            power['by_stage_w'][stage] = power['by_stage_w'].get(stage, 0.0) + table[name]['total_w']

    print(f'{"stage":<6} {"hold":>6} {"added":>6} {"removed":>7} {"area um2":>9} {"cells":>7} '
          f'{"cell area":>10} {"share":>6}')
    for row in stages:
        print(f'{row["stage"]:<6} {row["hold"]:6d} {row["added"]:6d} {row["removed"]:7d} '
              f'{row["hold_area_um2"]:9.2f} {row["cells"]:7d} {row["cell_area_um2"]:10.2f} '
              f'{100 * row["hold_share"]:5.2f}%')
    print('not counted: ' + ' '.join(stages[-1]['not_counted']))
    print(f'hold buffers of the {stages[-1]["stage"]} layout by the end of their chain: '
          + ', '.join(f'{kind} {count}' for kind, count in sorted(stages[-1]['hold_ends'].items())))
    if power:
        print(f'hold buffer power {1e3 * power["hold_w"]:.4f} mW of {1e3 * power["total_w"]:.4f} mW '
              f'({100 * power["hold_w"] / power["total_w"]:.2f}%); by stage of insertion: '
              + ', '.join(f'{stage} {1e3 * watts:.4f} mW' for stage, watts in power['by_stage_w'].items()))
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({'stages': stages, 'power': power}, handle, indent=1)


if __name__ == '__main__':
    main()
