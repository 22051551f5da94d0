#!/usr/bin/env python3
# ============================================================================
# liberty_bounds.py
# Early and late Liberty tables from measured port paths
# ============================================================================

import math
import re
import sys

TOLERANCE = 0.001

# The delay calculator's results bend between the measured loads by up to
# about 1% on the larger loads, so the early rows are lowered and the late
# rows raised by this share on top of the measured bounds.
MARGIN = 0.005


class BoundsError(Exception):
    pass


# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

def read_paths(path):
    """Fold the slew states: earliest of the early and latest of the late."""
    delays = {}
    transitions = {}
    checks = {}
    clocks = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                kind = fields[0]
                if kind == 'clock' and len(fields) == 4:
                    clocks[fields[1]] = (fields[2], float(fields[3]))
                elif kind == 'delay' and len(fields) == 8:
                    port, clock, _, load, edge = fields[1:6]
                    key = (port, clock, edge, float(load))
                    early, late = float(fields[6]), float(fields[7])
                    old = delays.get(key, (math.inf, -math.inf))
                    delays[key] = (min(old[0], early), max(old[1], late))
                elif kind == 'transition' and len(fields) == 7:
                    port, _, load, edge = fields[1:5]
                    key = (port, edge, float(load))
                    low, high = float(fields[5]), float(fields[6])
                    old = transitions.get(key, (math.inf, -math.inf))
                    transitions[key] = (min(old[0], low), max(old[1], high))
                elif kind in ('hold', 'setup') and len(fields) == 6:
                    port, clock, _, edge = fields[1:5]
                    key = (kind, port, clock, edge)
                    checks[key] = max(checks.get(key, -math.inf), float(fields[5]))
                else:
                    raise ValueError
            except ValueError:
                raise BoundsError(f'{path}:{number}: cannot read {line.strip()!r}')
    if not delays and not checks:
        raise BoundsError(f'{path}: no measurements')
    return delays, transitions, checks, clocks


# ----------------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------------

def floor4(value):
    return math.floor(value * 1e4) / 1e4


def ceil4(value):
    return math.ceil(value * 1e4) / 1e4


def load_point(table, load):
    for key, value in table.items():
        if abs(key - load) < 1e-6:
            return value
    return None


def bounded_table(points, index, where):
    """Early and late rows at the index loads, moved so that the linear
    interpolation between two loads stays below the earliest and above the
    latest value measured between them."""
    early, late = [], []
    for load in index:
        value = load_point(points, load)
        if value is None:
            raise BoundsError(f'{where}: nothing measured at {load} fF')
        early.append(value[0])
        late.append(value[1])
    for i in range(len(index) - 1):
        low, high = index[i], index[i + 1]
        for load, (shortest, longest) in points.items():
            if not low + 1e-6 < load < high - 1e-6:
                continue
            share = (load - low) / (high - low)
            below = early[i] + share * (early[i + 1] - early[i]) - shortest
            if below > 0:
                early[i] -= below
                early[i + 1] -= below
            above = longest - (late[i] + share * (late[i + 1] - late[i]))
            if above > 0:
                late[i] += above
                late[i + 1] += above
    return ([floor4(value * (1 - MARGIN)) for value in early],
            [ceil4(value * (1 + MARGIN)) for value in late])


def write_views(model_path, paths_path, early_path, late_path):
    delays, transitions, checks, _ = read_paths(paths_path)
    by_arc = {}
    for (port, clock, edge, load), value in delays.items():
        by_arc.setdefault((port, clock, edge), {})[load] = value
    by_pin = {}
    for (port, edge, load), value in transitions.items():
        by_pin.setdefault((port, edge), {})[load] = value
    used = set()

    with open(model_path) as model:
        text = model.read().splitlines()
    name_match = re.search(r'^library \((\S+)\) \{', text[0])
    if not name_match:
        raise BoundsError(f'{model_path}: no library line')
    library = name_match.group(1)

    early_lines = []
    late_lines = []
    pin = related = timing_type = table = direction = None
    index = []
    counts = {'delay': 0, 'transition': 0, 'hold': 0, 'setup': 0, 'output': 0}
    for number, line in enumerate(text, 1):
        early_line = late_line = line
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if match:
            pin = match.group(1)
            direction = None
        match = re.match(r'direction : (\w+);', stripped)
        if match:
            direction = match.group(1)
        match = re.match(r'related_pin : "([^"]+)";', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type : (\w+);', stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(', stripped)
        if match:
            table = match.group(1)
            index = []
        match = re.match(r'index_1\("([^"]+)"\);', stripped)
        if match and table:
            index = [float(value) for value in match.group(1).split(',')]
        if number == 1:
            early_line = line.replace(library, library + '_early', 1)
            late_line = line.replace(library, library + '_late', 1)
        elif stripped.startswith('comment '):
            early_line = re.sub(r'".*"', '"Early arcs: shortest paths of the routed block, from liberty_bounds.py"', line)
            late_line = re.sub(r'".*"', '"Late arcs: longest paths of the routed block, from liberty_bounds.py"', line)
        elif stripped.startswith('capacitance ') and pin and direction == 'output':
            # OpenSTA adds an output pin's capacitance to the load it drives,
            # while the tables already hold the block's own wire to the pin.
            early_line = late_line = re.sub(r': [0-9.]+;', ': 0.0000;', line)
            counts['output'] += 1
        elif stripped.startswith('values(') and table:
            where = f'{model_path}:{number} pin {pin} {timing_type} {table}'
            edge = 'rise' if table.startswith(('cell_rise', 'rise_')) else 'fall'
            prefix = line[:line.index('values(')]
            if timing_type == 'rising_edge' and table.startswith('cell_'):
                points = by_arc.get((pin, related, edge))
                if points is None or not index:
                    raise BoundsError(f'{where}: no measured paths from {related}')
                early, late = bounded_table(points, index, where)
                used.add(('delay', pin, related, edge))
                counts['delay'] += 1
            elif timing_type == 'rising_edge':
                points = by_pin.get((pin, edge))
                if points is None or not index:
                    raise BoundsError(f'{where}: no measured transitions')
                early, late = bounded_table(points, index, where)
                counts['transition'] += 1
            elif timing_type in ('hold_rising', 'setup_rising') and table.endswith('_constraint'):
                kind = timing_type.split('_')[0]
                value = checks.get((kind, pin, related, edge))
                if value is None:
                    raise BoundsError(f'{where}: no {kind} path from {pin} to {related}')
                early = late = [ceil4(value)]
                used.add((kind, pin, related, edge))
                counts[kind] += 1
            else:
                raise BoundsError(f'{where}: timing type not handled')
            early_line = prefix + 'values("' + ','.join(f'{value:.4f}' for value in early) + '");'
            late_line = prefix + 'values("' + ','.join(f'{value:.4f}' for value in late) + '");'
            table = None
        early_lines.append(early_line)
        late_lines.append(late_line)

    # Every path the block has must stand in the views.
    for port, clock, edge in by_arc:
        if ('delay', port, clock, edge) not in used:
            raise BoundsError(f'{paths_path}: {port} is reached from {clock} ({edge}) but has no arc in {model_path}')
    for kind, port, clock, edge in checks:
        if (kind, port, clock, edge) not in used:
            raise BoundsError(f'{paths_path}: {port} has a {kind} path to {clock} ({edge}) but no arc in {model_path}')

    for path, lines in ((early_path, early_lines), (late_path, late_lines)):
        with open(path, 'w') as output:
            output.write('\n'.join(lines) + '\n')
    print(f'written {early_path} and {late_path}: {counts["delay"]} delay tables, '
          f'{counts["transition"]} transition tables, {counts["hold"]} hold and {counts["setup"]} setup values, '
          f'{counts["output"]} output pins without capacitance')


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(paths_path, views_path):
    delays, _, checks, _ = read_paths(paths_path)
    view_delays, _, view_checks, _ = read_paths(views_path)
    failures = []
    classes = {
        'early clock-to-output': {'count': 0, 'worst': None, 'at': ''},
        'late clock-to-output': {'count': 0, 'worst': None, 'at': ''},
        'early hold': {'count': 0, 'worst': None, 'at': ''},
        'late setup': {'count': 0, 'worst': None, 'at': ''},
    }

    def note(name, value, at, higher_is_worse):
        entry = classes[name]
        entry['count'] += 1
        if entry['worst'] is None or (value > entry['worst']) == higher_is_worse and value != entry['worst']:
            entry['worst'] = value
            entry['at'] = at

    for key, (shortest, longest) in sorted(delays.items()):
        port, clock, edge, load = key
        at = f'{port} {edge} from {clock} at {load:g} fF'
        if key not in view_delays:
            failures.append(f'no view arc for {at}')
            continue
        early, late = view_delays[key]
        if shortest <= 0 or longest <= 0:
            failures.append(f'path delay not positive for {at}')
            continue
        note('early clock-to-output', early / shortest, at, True)
        note('late clock-to-output', late / longest, at, False)
        if early > shortest + TOLERANCE:
            failures.append(f'early arc {early:.3f} ps later than the shortest path {shortest:.3f} ps, {at}')
        if late < longest - TOLERANCE:
            failures.append(f'late arc {late:.3f} ps earlier than the longest path {longest:.3f} ps, {at}')
    for key in sorted(set(view_delays) - set(delays)):
        port, clock, edge, load = key
        failures.append(f'view arc {port} {edge} from {clock} at {load:g} fF has no path in the database')

    for key, required in sorted(checks.items()):
        kind, port, clock, edge = key
        at = f'{port} {edge} to {clock}'
        if key not in view_checks:
            failures.append(f'no view {kind} arc for {at}')
            continue
        margin = view_checks[key] - required
        note('early hold' if kind == 'hold' else 'late setup', margin, at, False)
        if margin < -TOLERANCE:
            failures.append(f'view {kind} {view_checks[key]:.3f} ps below the database {required:.3f} ps, {at}')
    for key in sorted(set(view_checks) - set(checks)):
        kind, port, clock, edge = key
        failures.append(f'view {kind} arc {port} {edge} to {clock} has no path in the database')

    for name, entry in classes.items():
        if entry['worst'] is None:
            print(f'{name:24s} no points')
            failures.append(f'{name}: nothing compared')
        elif name.endswith('clock-to-output'):
            print(f'{name:24s} {entry["count"]:6d} points  worst ratio {entry["worst"]:.4f}  ({entry["at"]})')
        else:
            print(f'{name:24s} {entry["count"]:6d} arcs    worst margin {entry["worst"]:+.3f} ps  ({entry["at"]})')
    for failure in failures[:40]:
        print(f'FAIL {failure}')
    if len(failures) > 40:
        print(f'FAIL ... {len(failures) - 40} more')
    return len(failures)


USAGE = '''usage: liberty_bounds.py write MODEL PATHS EARLY LATE
       liberty_bounds.py compare PATHS VIEW_ARCS'''


def main(argv):
    try:
        if len(argv) == 6 and argv[1] == 'write':
            write_views(*argv[2:6])
            return 0
        if len(argv) == 4 and argv[1] == 'compare':
            return 1 if compare(argv[2], argv[3]) else 0
    except (BoundsError, OSError) as error:
        print(f'liberty_bounds.py: {error}', file=sys.stderr)
        return 2
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == '__main__':
    sys.exit(main(sys.argv))
