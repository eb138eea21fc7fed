#!/usr/bin/env python3
"""Largest power contributors in a sign-off power run's instance table, by group of instances."""
import argparse
import collections
import csv
import re
import sys


def kind_of(instance, cell):
    if cell.startswith(('FILLER', 'DECAP', 'TAPCELL')):
        return 'fill'
    if cell.startswith('ICG'):
        return 'clock gates'
    if re.match(r'(clkbuf|clkload|sram_clock_buffer|partition_clock|register_clock|divider_clock)', instance) \
            or '_delay_' in instance:
        return 'clock buffers'
    if cell.startswith(('DFF', 'SDF', 'DHL', 'DLL')):
        return 'registers'
    if cell.startswith('fakeram') or cell == 'cluster':
        return 'macros'
    return 'logic'


def unit_of(instance, depth):
    parts = re.split(r'(?<!\\)\.', instance.replace('/', '.'))
    parts = [part for part in parts if not part.startswith('_')]
    name = '.'.join(parts[:depth]) if len(parts) > 1 else '(top level)'
    return re.sub(r'\[\d+\]', '[*]', name) if name.startswith('g_') else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('instances', help="power/instances.tsv of a sign-off run")
    parser.add_argument('--count', type=int, default=20)
    parser.add_argument('--depth', type=int, default=1)
    parser.add_argument('--by', choices=('unit', 'cell'), default='unit',
                        help="group by the instance's unit, or by its cell without the Vt flavour")
    args = parser.parse_args()

    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = 0.0
    rows = 0
    with open(args.instances) as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        for field in ('instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'):
            if field not in (reader.fieldnames or []):
                sys.exit(f"FAIL {args.instances} has no column {field}")
        for row in reader:
            kind = kind_of(row['instance'], row['cell'])
            if kind in ('fill', 'macros'):
                continue
            if args.by == 'unit':
                key = (unit_of(row['instance'], args.depth), kind)
            else:
                key = (re.sub(r'_ASAP7_75t_(R|L|SL)$', '', row['cell']), kind)
            group = groups[key]
            group[0] += 1
            group[1] += float(row['internal_w'])
            group[2] += float(row['switching_w'])
            group[3] += float(row['leakage_w'])
            total += float(row['total_w'])
            rows += 1
    if not rows:
        sys.exit(f"FAIL {args.instances} holds no instance")

    print(f"{args.by:42s} {'kind':14s} {'cells':>6s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>8s} {'share':>6s}")
    ranked = sorted(groups.items(), key=lambda item: -(item[1][1] + item[1][2] + item[1][3]))
    for (unit, kind), (cells, internal, switching, leakage) in ranked[:args.count]:
        sum_mw = (internal + switching + leakage) * 1e3
        print(f"{unit:42s} {kind:14s} {cells:6d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} "
              f"{leakage * 1e3:9.4f} {sum_mw:8.3f} {100 * sum_mw / (total * 1e3):5.1f}%")
    print(f"{'all cells but macros and fill':57s} {rows:6d} {'':29s} {total * 1e3:8.3f}")


if __name__ == '__main__':
    main()
