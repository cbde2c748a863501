#!/usr/bin/env python3
import argparse
import re
import sys

GROUP = re.compile(r'^(\s*)(\w+)\((\w+)\) \{\s*$')
INDEX = re.compile(r'^\s*index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')
TEMPLATE = re.compile(r'^\s*lu_table_template\((\w+)\) \{\s*$')
VARIABLE = re.compile(r'^\s*variable_(\d) : (\w+);\s*$')
TIMING = re.compile(r'^\s*timing\s*\(')
TIMING_TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
CHECK_TYPE = re.compile(r'^(setup|hold|recovery|removal|skew|nochange|non_seq)_')
TREE_TYPE = re.compile(r'^(min|max)_clock_tree_path$')
OUTPUT_TYPE = re.compile(r'^(rising|falling)_edge$')
CHECK_TEMPLATE = 'check_transition'
TREE_TEMPLATE = 'clock_transition'
CLOCKED = '_clock'


def fail(message):
    sys.exit(f'merge_views: error: {message}')


def numbers(path, number, text):
    try:
        return [float(value) for value in text.split(',')]
    except ValueError:
        fail(f'{path}:{number}: {text!r} is not a list of numbers')


# The skeleton is the view with every table that the merge rewrites blanked
# out. Each table is (its first line in the skeleton, kind, values).
def read_view(path):
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')

    skeleton = []
    tables = []
    templates = {}
    timing_type = None
    index = 0
    while index < len(lines):
        line = lines[index]
        if TIMING.match(line):
            timing_type = None
        found = TIMING_TYPE.match(line)
        if found:
            timing_type = found.group(1)

        # load templates, kept as they are
        found = TEMPLATE.match(line)
        if found:
            name = found.group(1)
            if name in (CHECK_TEMPLATE, TREE_TEMPLATE) or name.endswith(CLOCKED):
                fail(f'{path}: already has a template {name}')
            variables = {}
            end = index + 1
            while end < len(lines) and lines[end].strip() != '}':
                variable = VARIABLE.match(lines[end])
                if variable:
                    variables[variable.group(1)] = variable.group(2)
                loads = INDEX.match(lines[end])
                if loads:
                    variables['index'] = loads.group(1)
                end += 1
            templates[name] = variables
            skeleton.extend(lines[index:end + 1])
            index = end + 1
            continue

        found = GROUP.match(line)
        kind = None
        if found:
            group, template = found.group(2), found.group(3)
            timing = timing_type or ''
            if group.endswith('_constraint') and not CHECK_TYPE.match(timing):
                fail(f'{path}:{index + 1}: constraint under timing type {timing_type}, which is no check')
            if CHECK_TYPE.match(timing) and template == 'scalar' and group in ('rise_constraint', 'fall_constraint'):
                kind = 'check'
            elif TREE_TYPE.match(timing) and template == 'scalar' and group in ('cell_rise', 'cell_fall'):
                kind = 'tree'
            elif OUTPUT_TYPE.match(timing) and template != 'scalar':
                kind = 'output'
        if kind in ('check', 'tree'):
            value = VALUES.match(lines[index + 1]) if index + 2 < len(lines) else None
            if not value or lines[index + 2].strip() != '}':
                fail(f'{path}:{index + 2}: a scalar {kind} holds other than one value')
            numbers(path, index + 2, value.group(2))
            skeleton.extend([line, f'{value.group(1)}values({kind.upper()});', lines[index + 2]])
            tables.append((len(skeleton) - 3, kind, value.group(2)))
            index += 3
            continue
        if kind == 'output':
            loads = INDEX.match(lines[index + 1]) if index + 3 < len(lines) else None
            value = VALUES.match(lines[index + 2]) if loads else None
            if not value or lines[index + 3].strip() != '}':
                fail(f'{path}:{index + 1}: an output table holds other than index_1 and values')
            template = templates.get(found.group(3))
            if not template or template.get('1') != 'total_output_net_capacitance' or '2' in template:
                fail(f'{path}:{index + 1}: template {found.group(3)} is not one over the output load')
            if numbers(path, index + 2, loads.group(1)) != numbers(path, index + 2, template['index']):
                fail(f'{path}:{index + 2}: loads differ from those of template {found.group(3)}')
            numbers(path, index + 3, value.group(2))
            skeleton.extend([line, lines[index + 1], f'{value.group(1)}values(OUTPUT);', lines[index + 3]])
            tables.append((len(skeleton) - 4, kind, value.group(2)))
            index += 4
            continue
        skeleton.append(line)
        index += 1
    if not any(kind == 'check' for _, kind, _ in tables):
        fail(f'{path}: no scalar check found')
    return skeleton, tables, templates


def compare(base_path, base, path, other, what):
    for number, (expected, actual) in enumerate(zip(base, other), start=1):
        if expected != actual:
            fail(f'{path} differs from {base_path} in more than {what}, near line {number}:\n'
                 f'  {base_path}: {expected.strip()}\n  {path}: {actual.strip()}')
    if len(base) != len(other):
        fail(f'{path} has {len(other)} lines in its skeleton and {base_path} {len(base)}')


def axis(values):
    return ', '.join(f'{value:.5f}' for value in values)


def main():
    parser = argparse.ArgumentParser(
        description='Merge scalar timing views written at several clock and input transitions into one view. '
                    'Its checks become tables over the clock pin transition and the constrained pin transition, '
                    'and its clock-to-output arcs and clock tree paths tables over the clock pin transition.')
    parser.add_argument('--output', required=True)
    parser.add_argument('--view', nargs=3, action='append', required=True, metavar=('CLOCK', 'DATA', 'LIB'),
                        help='a view written with input transition CLOCK on the clock pin and DATA on every '
                             'other input (library time units)')
    arguments = parser.parse_args()

    grid = {}
    for clock, data, path in arguments.view:
        try:
            key = (float(clock), float(data))
        except ValueError:
            fail(f'transitions {clock!r} and {data!r} are not both numbers')
        if key in grid:
            fail(f'two views at clock transition {clock} and data transition {data}')
        grid[key] = (clock, data, path)
    clock_transitions = sorted({clock for clock, _ in grid})
    data_transitions = sorted({data for _, data in grid})
    if len(clock_transitions) < 2 or len(data_transitions) < 2:
        fail('at least two clock transitions and two data transitions are needed')
    for clock in clock_transitions:
        for data in data_transitions:
            if (clock, data) not in grid:
                fail(f'no view at clock transition {clock:g} and data transition {data:g}')

    # Views of one clock transition may differ in their checks only, and
    # views of different ones in their output and clock tree tables as well.
    base_path = grid[clock_transitions[0], data_transitions[0]][2]
    base, base_tables, templates = read_view(base_path)
    values = {}
    for clock in clock_transitions:
        first_path = grid[clock, data_transitions[0]][2]
        first_tables = None
        for data in data_transitions:
            path = grid[clock, data][2]
            if path == base_path:
                skeleton, tables = base, base_tables
            else:
                skeleton, tables, _ = read_view(path)
                compare(base_path, base, path, skeleton, 'table values')
            fixed = [table[2] for table in tables if table[1] != 'check']
            if first_tables is None:
                first_tables = fixed
            elif fixed != first_tables:
                changed = next(number for number, pair in enumerate(zip(first_tables, fixed)) if pair[0] != pair[1])
                line = [table[0] for table in base_tables if table[1] != 'check'][changed]
                fail(f'{path} differs from {first_path} in more than check values, near line {line + 1}:\n'
                     f'  {first_path}: {first_tables[changed]}\n  {path}: {fixed[changed]}')
            values[clock, data] = [table[2] for table in tables]

    # tables in place of the scalars and the load tables
    clock_axis = axis(clock_transitions)
    data_axis = axis(data_transitions)
    rewritten = {}
    used = []
    for number, (line, kind, _) in enumerate(base_tables):
        found = GROUP.match(base[line])
        indent, group, template = found.group(1), found.group(2), found.group(3)
        if kind == 'check':
            rows = ', '.join('"' + ', '.join(values[clock, data][number] for data in data_transitions) + '"' for clock in clock_transitions)
            rewritten[line] = (3, [f'{indent}{group}({CHECK_TEMPLATE}) {{',
                                   f'{indent}  index_1("{clock_axis}");',
                                   f'{indent}  index_2("{data_axis}");',
                                   f'{indent}  values({rows});',
                                   f'{indent}}}'])
        elif kind == 'tree':
            row = ', '.join(values[clock, data_transitions[0]][number] for clock in clock_transitions)
            rewritten[line] = (3, [f'{indent}{group}({TREE_TEMPLATE}) {{',
                                   f'{indent}  index_1("{clock_axis}");',
                                   f'{indent}  values("{row}");',
                                   f'{indent}}}'])
        else:
            if template not in used:
                used.append(template)
            rows = ', '.join(f'"{values[clock, data_transitions[0]][number]}"' for clock in clock_transitions)
            rewritten[line] = (4, [f'{indent}{group}({template}{CLOCKED}) {{',
                                   f'{indent}  index_1("{clock_axis}");',
                                   f'{indent}  index_2("{templates[template]["index"]}");',
                                   f'{indent}  values({rows});',
                                   f'{indent}}}'])

    output = ['/* Generated by flow/gme_tile/merge_views.py from scalar views written at these',
              '   clock and input transitions:']
    output.extend(f'     {grid[key][0]:>6} {grid[key][1]:>6}  {grid[key][2]}' for key in sorted(grid))
    output.append('   Do not edit. */')
    added = [f'  lu_table_template({CHECK_TEMPLATE}) {{',
             '    variable_1 : related_pin_transition;',
             '    variable_2 : constrained_pin_transition;',
             f'    index_1("{clock_axis}");',
             f'    index_2("{data_axis}");',
             '  }',
             f'  lu_table_template({TREE_TEMPLATE}) {{',
             '    variable_1 : input_net_transition;',
             f'    index_1("{clock_axis}");',
             '  }']
    for template in used:
        added.extend([f'  lu_table_template({template}{CLOCKED}) {{',
                      '    variable_1 : input_net_transition;',
                      '    variable_2 : total_output_net_capacitance;',
                      f'    index_1("{clock_axis}");',
                      f'    index_2("{templates[template]["index"]}");',
                      '  }'])
    line = 0
    while line < len(base):
        if line in rewritten:
            length, text = rewritten[line]
            output.extend(text)
            line += length
            continue
        if added and TEMPLATE.match(base[line]):
            output.extend(added)
            added = None
        output.append(base[line])
        line += 1
    if added:
        fail(f'{base_path}: no lu_table_template to place the new ones beside')

    with open(arguments.output, 'w') as target:
        target.write('\n'.join(output) + '\n')
    counts = {kind: sum(1 for table in base_tables if table[1] == kind) for kind in ('check', 'output', 'tree')}
    print(f'merge_views: {arguments.output}: {counts["check"]} checks over {len(clock_transitions)} clock and '
          f'{len(data_transitions)} data transitions, {counts["output"]} output and {counts["tree"]} clock tree tables '
          f'over {len(clock_transitions)} clock transitions')


if __name__ == '__main__':
    main()
