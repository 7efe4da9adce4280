#!/usr/bin/env python3
"""Print the table of scripts/boundary_timing.tcl's log as an RST list-table.

usage: scripts/boundary_table.py build/boundary_slow.log

The tables of the views against flat timing in runs/result_flat.rst are made
by this script from the logs of that run. A row that is neither the header, a
row of figures nor the closing line fails the script, as does a log without
rows or without its closing line.
"""
import re
import sys

ROW = re.compile(r'^(stall to flags|operands)\s+(u_lane_\d+)\s+'
                 r'(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)$')
HEADER = re.compile(r'^group\s+tile\s+view setup\s+flat setup\s+diff\s+view hold\s+flat hold\s+diff$')
CLOSING = re.compile(r'^largest difference (\d+\.\d) ps$')
NOISE = re.compile(r'^(OpenSTA |License |This is free software|under certain conditions|'
                   r'This program comes with|Warning 1212)')


def main(path):
    rows = []
    largest = None
    with open(path) as stream:
        for line in stream:
            line = line.rstrip('\n').strip()
            if not line or NOISE.match(line) or HEADER.match(line):
                continue
            match = ROW.match(line)
            if match:
                rows.append(match.groups())
                continue
            match = CLOSING.match(line)
            if match:
                largest = match.group(1)
                continue
            sys.exit(f'boundary_table: unparsed line in {path}: {line}')
    if not rows or largest is None:
        sys.exit(f'boundary_table: {path} has no rows or no closing line')
    print('.. list-table::')
    print('   :header-rows: 1')
    print()
    for number, title in enumerate(['Group', 'Tile', 'Setup, views', 'Setup, flat', 'Difference',
                                     'Hold, views', 'Hold, flat', 'Difference']):
        print(('   * - ' if number == 0 else '     - ') + title)
    for row in rows:
        for number, cell in enumerate(row):
            print(('   * - ' if number == 0 else '     - ') + cell)
    print()
    print(f'Largest difference: {largest} ps.')


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
