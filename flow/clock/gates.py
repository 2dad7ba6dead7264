#!/usr/bin/env python3
"""Summarize the clock gates of a level from the table that flow/clock/gates.tcl writes."""
import argparse
import json
import sys

COLUMNS = ['gate', 'cell', 'registers', 'macro_pins', 'gates', 'buffers', 'other', 'x0_um', 'y0_um', 'x1_um',
           'y1_um', 'gate_ps', 'reg_min_ps', 'reg_mean_ps', 'reg_max_ps']
COUNTS = ('registers', 'macro_pins', 'gates', 'buffers', 'other')


def fail(message):
    print(f'gates: {message}', file=sys.stderr)
    sys.exit(1)


def read(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip('\n').split('\t')
        if header != COLUMNS:
            fail(f'{path}: unexpected header {header}')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(COLUMNS):
                fail(f'{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected')
            row = {'gate': fields[0].replace('\\', ''), 'cell': fields[1]}
            try:
                for name, value in zip(COLUMNS[2:], fields[2:]):
                    if name in COUNTS:
                        row[name] = int(value)
                    else:
                        row[name] = None if value == 'NA' else float(value)
            except ValueError:
                fail(f'{path}:{number}: unread value in {line!r}')
            sinks = row['registers'] + row['macro_pins']
            if (row['reg_min_ps'] is None) != (sinks == 0) or (row['x0_um'] is None) != (row['registers'] == 0):
                fail(f'{path}:{number}: arrivals or box do not match the sink count')
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('table')
    parser.add_argument('--largest', type=int, default=10)
    parser.add_argument('--json')
    args = parser.parse_args()
    rows = read(args.table)
    ports = [row for row in rows if row['cell'] == 'port']
    rows = [row for row in rows if row['cell'] != 'port']
    if not ports:
        fail(f'{args.table}: no clock port row')
    for row in rows:
        boxed = row['x0_um'] is not None
        row['width_um'] = round(row['x1_um'] - row['x0_um'], 3) if boxed else None
        row['height_um'] = round(row['y1_um'] - row['y0_um'], 3) if boxed else None
        timed = row['reg_min_ps'] is not None
        row['after_gate_mean_ps'] = round(row['reg_mean_ps'] - row['gate_ps'], 2) if timed else None
        row['spread_ps'] = round(row['reg_max_ps'] - row['reg_min_ps'], 2) if timed else None
    timed = [row for row in rows if row['reg_min_ps'] is not None]
    summary = {
        'gates': len(rows),
        'registers': sum(row['registers'] for row in rows),
        'macro_pins': sum(row['macro_pins'] for row in rows),
        'nested_gates': sum(row['gates'] for row in rows),
        'other_sinks': sum(row['other'] for row in rows),
        'empty_gates': len(rows) - len(timed),
        'ungated_registers': sum(row['registers'] for row in ports),
        'ungated_macro_pins': sum(row['macro_pins'] for row in ports),
    }
    if timed:
        fanouts = sorted(row['registers'] + row['macro_pins'] for row in rows)
        summary.update({
            'fanout_min': fanouts[0], 'fanout_median': fanouts[len(fanouts) // 2], 'fanout_max': fanouts[-1],
            'gate_arrival_mean_ps': round(sum(row['gate_ps'] for row in timed) / len(timed), 2),
            'register_arrival_mean_ps': round(sum(row['reg_mean_ps'] for row in timed) / len(timed), 2),
            'after_gate_mean_ps': round(sum(row['after_gate_mean_ps'] for row in timed) / len(timed), 2),
            'after_gate_min_ps': min(row['after_gate_mean_ps'] for row in timed),
            'after_gate_max_ps': max(row['after_gate_mean_ps'] for row in timed),
        })
    if args.json:
        with open(args.json, 'w') as handle:
            json.dump({'summary': summary, 'ports': ports, 'gates': rows}, handle, indent=1)
    print(' '.join(f'{key} {value}' for key, value in summary.items()))
    for row in ports:
        mean = 'none' if row['reg_mean_ps'] is None else f'{row["reg_mean_ps"]:.2f}'
        print(f'port {row["gate"]}: {row["registers"]} registers, {row["macro_pins"]} macro pins and {row["gates"]} '
              f'gates before any gate, mean sink arrival {mean} ps')
    print(f'{"regs":>5} {"macro":>5} {"box um":>15} {"gate ps":>8} {"reg min":>8} {"mean":>7} {"max":>7}  gate')
    for row in sorted(rows, key=lambda row: -(row['registers'] + row['macro_pins']))[:args.largest]:
        box = f'{row["width_um"]:.1f} x {row["height_um"]:.1f}' if row['width_um'] is not None else 'none'
        timing = ' '.join(f'{row[name]:7.2f}' for name in ('reg_min_ps', 'reg_mean_ps', 'reg_max_ps')) \
            if row['reg_min_ps'] is not None else 'none'
        print(f'{row["registers"]:5d} {row["macro_pins"]:5d} {box:>15} {row["gate_ps"]:8.2f} {timing}  {row["gate"]}')


if __name__ == '__main__':
    main()
