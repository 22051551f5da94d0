#!/usr/bin/env python3
# ============================================================================
# scale_liberty_table.py
# Liberty copy with one pin's first delay table scaled
# ============================================================================

import re
import sys

source, target, pin, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

lines = open(source).read().splitlines(keepends=True)
in_pin = in_table = False
for number, line in enumerate(lines):
    stripped = line.strip()
    if stripped.startswith('pin('):
        in_pin = stripped.startswith(f'pin("{pin}")')
    elif in_pin and stripped.startswith('cell_rise('):
        in_table = True
    elif in_table and stripped.startswith('values('):
        values = re.search(r'values\("([^"]+)"\)', stripped).group(1).split(',')
        scaled = ','.join(f'{float(value) * factor:.4f}' for value in values)
        lines[number] = line[:line.index('values(')] + f'values("{scaled}");\n'
        open(target, 'w').write(''.join(lines))
        print(f'scaled the cell_rise table of {pin} by {factor} in {target}')
        sys.exit(0)

print(f'no cell_rise table for pin {pin} in {source}', file=sys.stderr)
sys.exit(1)
