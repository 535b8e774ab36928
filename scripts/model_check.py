#!/usr/bin/env python3
# ==============================================================================
# model_check.py : Liberty model of rptr against its own port timing
# ==============================================================================

import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

# A figure passes within 2 ps of the block's own timing. The model and the
# check run the same delay calculation on the same parasitics, so setup,
# hold and clock insertion agree to the Liberty's 10 fs rounding. Only the
# clock-to-output tables differ: they are read here at the port net's total
# capacitance, while the timer drives the same net as a resistive tree, a
# difference of well under a picosecond on the longest port nets of r05.
# 2 ps is 500 times below the 1 ns of a moved budget and 25 times below the
# hold uncertainty.
TOLERANCE_NS = 0.002

# Pin capacitance is written with four decimals in pF.
TOLERANCE_PF = 0.0001

CONSTRAINT_TYPES = {'setup_rising': 'setup', 'hold_rising': 'hold'}
DELAY_TYPES = {'rising_edge': 'clock_to_output', 'min_clock_tree_path': 'clock_min',
               'max_clock_tree_path': 'clock_max'}


class LibertyError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty reader
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+)|(\\\n))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            raise LibertyError(f'cannot read the text at offset {position}: {text[position:position + 40]!r}')
        position = match.end()
        comment, string, symbol, word, _ = match.groups()
        if comment is not None:
            continue
        if string is not None:
            yield ('string', string[1:-1])
        elif symbol is not None:
            yield ('symbol', symbol)
        elif word is not None:
            yield ('word', word)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = defaultdict(list)
        self.groups = []


def parse(text):
    # Statements are 'name : value ;', 'name (values) ;' and 'name (names) { ... }'
    stream = list(tokens(text))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else (None, None)

    def take(kind=None, value=None):
        nonlocal position
        token = peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise LibertyError(f'expected {value or kind} at token {position}, found {token[1]!r}')
        position += 1
        return token[1]

    def body(group):
        while peek()[1] != '}':
            name = take('word')
            if peek()[1] == ':':
                take('symbol', ':')
                value = []
                while peek()[1] != ';':
                    value.append(take())
                take('symbol', ';')
                group.attributes[name] = ' '.join(value)
                continue
            take('symbol', '(')
            arguments = []
            while peek()[1] != ')':
                if peek()[1] == ',':
                    take()
                    continue
                arguments.append(take())
            take('symbol', ')')
            if peek()[1] == '{':
                take('symbol', '{')
                child = Group(name, arguments)
                body(child)
                take('symbol', '}')
                group.groups.append(child)
            else:
                if peek()[1] == ';':
                    take('symbol', ';')
                group.complex[name].append(arguments)

    kind = take('word')
    take('symbol', '(')
    names = []
    while peek()[1] != ')':
        names.append(take())
    take('symbol', ')')
    take('symbol', '{')
    library = Group(kind, names)
    body(library)
    take('symbol', '}')
    if position != len(stream):
        raise LibertyError(f'text after the library group at token {position}')
    return library


def numbers(arguments):
    values = []
    for argument in arguments:
        values.extend(float(item) for item in argument.replace(',', ' ').split())
    return values


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


# ------------------------------------------------------------------------------
# Model figures
# ------------------------------------------------------------------------------

def model_figures(path, problems):
    # {(port, figure, clock, edge): value or table}, {port: capacitance}
    library = parse(open(path).read())
    cells = [group for group in library.groups if group.kind == 'cell']
    if len(cells) != 1:
        raise LibertyError(f'{len(cells)} cells in the library, 1 expected')
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(child for child in group.groups if child.kind == 'pin')
    figures = {}
    capacitance = {}
    for pin in pins:
        port = pin.names[0]
        if 'capacitance' not in pin.attributes:
            problems.append((port, 'pin has no capacitance'))
            continue
        capacitance[port] = float(pin.attributes['capacitance'])
        for timing in (group for group in pin.groups if group.kind == 'timing'):
            kind = timing.attributes.get('timing_type', '')
            clock = timing.attributes.get('related_pin', '')
            tables = {group.kind: group for group in timing.groups}
            if kind in CONSTRAINT_TYPES:
                for edge in ('rise', 'fall'):
                    table = tables.pop(f'{edge}_constraint', None)
                    if table is None:
                        continue
                    values = numbers(table.complex.get('values', [[]])[0])
                    if len(values) != 1 or 'index_1' in table.complex:
                        problems.append((port, f'{kind} {edge} is not a scalar'))
                        continue
                    figures[(port, CONSTRAINT_TYPES[kind], clock, edge)] = values[0]
            elif kind in DELAY_TYPES:
                if kind != 'rising_edge':
                    clock = 'self'
                for edge in ('rise', 'fall'):
                    table = tables.pop(f'cell_{edge}', None)
                    tables.pop(f'{edge}_transition', None)
                    if table is None:
                        continue
                    values = numbers(table.complex.get('values', [[]])[0])
                    axis = numbers(table.complex['index_1'][0]) if 'index_1' in table.complex else [0.0]
                    if len(axis) != len(values):
                        problems.append((port, f'{kind} {edge} has {len(values)} values for {len(axis)} loads'))
                        continue
                    figures[(port, DELAY_TYPES[kind], clock, edge)] = (axis, values)
            else:
                problems.append((port, f'unparsed arc: timing_type "{kind}" from "{clock}"'))
                continue
            if tables:
                problems.append((port, f'unparsed tables {", ".join(sorted(tables))} in {kind}'))
    return figures, capacitance


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def group_of(port):
    return re.sub(r'\[\d+\]$', '', port)


def compare(arguments):
    problems = []
    try:
        figures, capacitance = model_figures(arguments.lib, problems)
    except (OSError, LibertyError, ValueError, KeyError, IndexError) as error:
        print(f'FAIL  {arguments.corner:<13} model          cannot read {arguments.lib}: {error}')
        return 1
    try:
        rows = list(csv.DictReader(open(arguments.sta)))
    except OSError as error:
        print(f'FAIL  {arguments.corner:<13} timing         cannot read {arguments.sta}: {error}')
        return 1
    if not rows:
        print(f'FAIL  {arguments.corner:<13} timing         no figures in {arguments.sta}')
        return 1

    misses = defaultdict(list)
    checked = defaultdict(int)
    worst = defaultdict(float)
    used = set()
    ports = set()
    for row in rows:
        port, figure, clock, edge = row['port'], row['figure'], row['clock'], row['edge']
        ports.add(port)
        group = group_of(port)
        if figure == 'capacitance':
            model = capacitance.get(port)
            if model is None:
                misses[group].append(f'{port} is not in the model')
                continue
            difference = abs(model - float(row['value']))
            checked[group] += 1
            if difference > TOLERANCE_PF:
                misses[group].append(f'{port} capacitance: model {model:.4f} pF, timing {float(row["value"]):.4f} pF')
            continue
        if figure == 'supply':
            checked[group] += 1
            if port not in capacitance:
                misses[group].append(f'supply {port} is not in the model')
            elif any(key[0] == port for key in figures):
                misses[group].append(f'supply {port} has timing arcs in the model')
            continue
        if figure == 'static':
            checked[group] += 1
            if any(key[0] == port for key in figures):
                misses[group].append(f'{port} is held at {row["value"]} in this mode, but the model times it')
            continue
        if figure == 'untimed':
            misses[group].append(f'{port} has no timed path and no case value')
            continue
        if row['value'] == 'unsupported':
            misses[group].append(f'{port} {figure} {edge} from {clock}: a check the script does not handle')
            continue
        key = (port, figure, 'self' if figure.startswith('clock_m') else clock, edge)
        if key not in figures:
            misses[group].append(f'{port} has no {figure} {edge} arc from {clock}')
            continue
        used.add(key)
        model = figures[key]
        if isinstance(model, tuple):
            load = float(row['load'] or 0.0)
            model = interpolate(model[0], model[1], load)
        timing = float(row['value'])
        difference = abs(model - timing)
        checked[group] += 1
        worst[group] = max(worst[group], difference)
        if difference > TOLERANCE_NS:
            misses[group].append(f'{port} {figure} {edge} from {clock}: model {model:.3f} ns, '
                                 f'timing {timing:.3f} ns, {1000 * difference:.1f} ps apart')

    for key in sorted(set(figures) - used):
        misses[group_of(key[0])].append(f'{key[0]} {key[1]} {key[3]} arc from {key[2]} has no timed path')
    for port in sorted(set(capacitance) - ports):
        misses[group_of(port)].append(f'{port} is in the model but not in the database')
    for port, problem in problems:
        misses[group_of(port)].append(f'{port} {problem}')

    failed = 0
    for group in sorted(set(checked) | set(misses)):
        if misses[group]:
            for miss in misses[group]:
                failed += 1
                print(f'FAIL  {arguments.corner:<13} {group:<14} {miss}')
        else:
            print(f'PASS  {arguments.corner:<13} {group:<14} {checked[group]:4d} figures, '
                  f'worst {1000 * worst[group]:.2f} ps apart')
    total = sum(checked.values())
    print(f'{arguments.corner}: {total} figures, {failed} misses, tolerance {1000 * TOLERANCE_NS:.0f} ps')
    return 1 if failed or total == 0 else 0


# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

def plant_budget(arguments):
    # One input's setup grows by 1 ns, as a port budget moved by hand would
    text = open(arguments.lib).read()
    pin = text.find(f'pin("{arguments.port}")')
    setup = text.find('timing_type : setup_rising;', pin)
    match = re.compile(r'rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);').search(text, setup)
    if pin < 0 or setup < 0 or not match or text.find('pin(', pin + 1, match.start()) >= 0:
        print(f'FAIL  plant          no setup arc of {arguments.port} in {arguments.lib}')
        return 1
    value = float(match.group(1)) + 1.0
    text = text[:match.start(1)] + f'{value:.5f}' + text[match.end(1):]
    open(arguments.out, 'w').write(text)
    print(f'NOTE  plant          setup of {arguments.port} moved from {match.group(1)} to {value:.5f} ns in {arguments.out}')
    return 0


# ------------------------------------------------------------------------------
# Port timing table
# ------------------------------------------------------------------------------

def summary(arguments):
    # Worst figure of each port group at each corner, clock-to-output at the
    # port's own net with no load beyond it
    columns = []
    table = defaultdict(dict)
    for path in arguments.libs:
        problems = []
        figures, capacitance = model_figures(path, problems)
        corner = re.search(r'rptr_(\w+)\.lib$', path).group(1)
        columns.append(corner)
        for (port, figure, clock, edge), model in figures.items():
            if figure.startswith('clock_m'):
                continue
            if isinstance(model, tuple):
                model = interpolate(model[0], model[1], capacitance[port])
            key = (clock, group_of(port), figure)
            table[key][corner] = max(model, table[key].get(corner, model))
    names = {'setup': 'setup', 'hold': 'hold', 'clock_to_output': 'clock to output'}
    rule = '=' * 16 + '  ' + '=' * 9 + '  ' + '=' * 15 + '  ' + '  '.join('=' * 13 for _ in columns)
    lines = [rule, f'{"Port":<16}  {"Clock":<9}  {"Figure":<15}  ' + '  '.join(f'{c:>13}' for c in columns), rule]
    for clock, group, figure in sorted(table):
        values = table[(clock, group, figure)]
        lines.append(f'{group:<16}  {clock:<9}  {names[figure]:<15}  '
                     + '  '.join(f'{values[c]:13.3f}' for c in columns))
    lines.append(rule)
    print('\n'.join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    check = commands.add_parser('compare')
    check.add_argument('--corner', required=True)
    check.add_argument('--lib', required=True)
    check.add_argument('--sta', required=True)
    plant = commands.add_parser('plant-budget')
    plant.add_argument('--lib', required=True)
    plant.add_argument('--port', required=True)
    plant.add_argument('--out', required=True)
    table = commands.add_parser('summary')
    table.add_argument('libs', nargs='+')
    arguments = parser.parse_args()
    if arguments.command == 'compare':
        return compare(arguments)
    if arguments.command == 'summary':
        return summary(arguments)
    return plant_budget(arguments)


if __name__ == '__main__':
    sys.exit(main())
