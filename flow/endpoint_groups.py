#!/usr/bin/env python3
"""Group the endpoints of flow/endpoint_table.tcl by start and end register group."""
import argparse
import csv
import re
import sys
from collections import defaultdict


def register_group(pin):
    name = pin.rsplit('/', 1)[0] if '/' in pin else pin
    name = re.sub(r'\$\S*$', '', name)
    name = re.sub(r'\\', '', name)
    name = re.sub(r'\[\d+\]', '[*]', name)
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('table')
    parser.add_argument('--below', type=float, default=0.0, help='only endpoints under this slack (ps)')
    args = parser.parse_args()

    groups = defaultdict(list)
    rows = 0
    with open(args.table) as handle:
        for row in csv.DictReader(handle, delimiter='\t'):
            rows += 1
            slack = float(row['slack_ps'])
            if slack >= args.below:
                continue
            groups[(register_group(row['start']), register_group(row['end']))].append((slack, int(row['levels'])))
    if rows == 0:
        sys.exit(f'{args.table}: no endpoint rows')

    print(f'{"worst":>7} {"count":>5} {"levels":>6}  start -> end')
    for (start, end), paths in sorted(groups.items(), key=lambda item: min(p[0] for p in item[1])):
        worst = min(paths)
        print(f'{worst[0]:7.1f} {len(paths):5d} {worst[1]:6d}  {start} -> {end}')
    print(f'{sum(len(p) for p in groups.values())} endpoints under {args.below} ps in {len(groups)} groups')


if __name__ == '__main__':
    main()
