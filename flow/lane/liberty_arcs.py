#!/usr/bin/env python3
"""Write the lane's measured arcs and port limits into the Liberty model from write_timing_model."""
import argparse
import re
import sys


def read_arcs(path):
    constraints = {}
    outputs = {}
    tree = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith('#'):
                continue
            kind = fields[0]
            if kind in ('setup_rising', 'hold_rising') and len(fields) == 4:
                constraints[(fields[1], kind, fields[2])] = float(fields[3])
            elif kind == 'rising_edge' and len(fields) == 6:
                outputs.setdefault((fields[1], fields[2]), {})[float(fields[3])] = float(fields[4])
            elif kind == 'clock_tree' and len(fields) == 6:
                tree = [float(value) for value in fields[2:5]]
            else:
                sys.exit(f'{path}:{number}: unparsed line: {line.strip()}')
    if tree is None:
        sys.exit(f'{path}: no clock_tree line')
    return constraints, outputs, tree


def port_limits(path):
    text = open(path).read()
    load = re.search(r'^set_load\s+(\S+)\s+\[all_outputs\]', text, re.M)
    if not load:
        sys.exit(f'{path}: no output load for all ports')
    constants = set(re.findall(r'^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]', text, re.M))
    return float(load.group(1)), constants


def closing_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index
    sys.exit('liberty: unbalanced braces')


def groups(text, head):
    """(start, end) of each group in text whose header matches the regex head."""
    found = []
    for match in re.finditer(head, text):
        brace = text.index('{', match.end() - 1)
        found.append((match.start(), closing_brace(text, brace) + 1, match))
    return found


def set_values(block, table, values):
    pattern = re.compile(r'(%s\s*\([^)]*\)\s*\{.*?values\()([^)]*)(\))' % table, re.S)
    if not pattern.search(block):
        return block, False
    return pattern.sub(lambda match: match.group(1) + values + match.group(3), block, count=1), True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('model')
    parser.add_argument('arcs')
    parser.add_argument('output')
    parser.add_argument('--model-sdc', required=True)
    parser.add_argument('--max-transition', type=float, required=True, help='input transition limit, ps')
    parser.add_argument('--placed', action='store_true', help='an unrouted lane, whose view may lack arcs')
    parser.add_argument('--budget', action='store_true',
                        help='the arcs are budget arcs (flow/lane/budget_arcs.py), for the top\'s repair only')
    args = parser.parse_args()

    constraints, outputs, tree = read_arcs(args.arcs)
    max_capacitance, constants = port_limits(args.model_sdc)
    max_transition = args.max_transition
    text = open(args.model).read()
    index = re.search(r'index_1\("([^"]+)"\)', text)
    loads = [float(value) for value in index.group(1).split(',')]

    used = set()
    problems = []
    largest_shift = 0.0
    largest_constraint_shift = 0.0
    pieces = []
    last = 0
    for start, end, match in groups(text, r'\bpin\("([^"]+)"\)\s*\{'):
        name = match.group(1)
        pin = text[start:end]
        direction = re.search(r'direction\s*:\s*(\w+)', pin).group(1)
        body = []
        cursor = 0
        for timing_start, timing_end, _ in groups(pin, r'\btiming\(\)\s*\{'):
            timing = pin[timing_start:timing_end]
            kind = re.search(r'timing_type\s*:\s*(\w+)', timing).group(1)
            if kind in ('setup_rising', 'hold_rising'):
                for edge in ('rise', 'fall'):
                    key = (name, kind, edge)
                    if key not in constraints:
                        problems.append(f'{name} {kind} {edge}: no measured value')
                        continue
                    written = re.search(r'%s_constraint\s*\([^)]*\)\s*\{.*?values\("([^"]*)"' % edge, timing, re.S)
                    if written:
                        shift = constraints[key] - float(written.group(1))
                        largest_constraint_shift = max(largest_constraint_shift, shift, key=abs)
                    timing, done = set_values(timing, f'{edge}_constraint', '"%.5f"' % constraints[key])
                    if not done:
                        problems.append(f'{name} {kind} {edge}: no table in the model')
                    used.add(key)
            elif kind == 'rising_edge':
                for edge in ('rise', 'fall'):
                    measured = outputs.get((name, edge), {})
                    if any(load not in measured for load in loads):
                        problems.append(f'{name} {kind} {edge}: loads not all measured')
                        continue
                    written = re.search(r'cell_%s\s*\([^)]*\)\s*\{.*?values\("([^"]*)"' % edge, timing, re.S)
                    if written:
                        for load, value in zip(loads, written.group(1).split(',')):
                            shift = measured[load] - float(value)
                            largest_shift = max(largest_shift, abs(shift), key=abs)
                    values = '"' + ','.join('%.5f' % measured[load] for load in loads) + '"'
                    timing, done = set_values(timing, f'cell_{edge}', values)
                    if not done:
                        problems.append(f'{name} {kind} {edge}: no table in the model')
                    used.add((name, edge))
            elif kind in ('min_clock_tree_path', 'max_clock_tree_path'):
                value = tree[0] if kind.startswith('min') else tree[1]
                written = re.search(r'cell_rise\s*\([^)]*\)\s*\{.*?values\("([^"]*)"', timing, re.S)
                if written:
                    print(f'liberty_arcs: {kind} {float(written.group(1)):.1f} ps written, {value:.1f} ps measured')
                for edge in ('rise', 'fall'):
                    timing, _ = set_values(timing, f'cell_{edge}', '"%.5f"' % value)
            else:
                problems.append(f'{name}: timing type {kind} left as written')
            body.append(pin[cursor:timing_start])
            body.append(timing)
            cursor = timing_end
        body.append(pin[cursor:])
        pin = ''.join(body)

        # Port limits of the budget, which the top's repair and sign-off then hold
        anchor = re.search(r'direction\s*:\s*\w+\s*;\n', pin)
        indent = re.search(r'\n(\s*)direction', text[start:end]).group(1)
        if direction == 'input' and 'clock : true' not in pin and name not in ('VDD', 'VSS'):
            pin = pin[:anchor.end()] + f'{indent}max_transition : {max_transition:.4f};\n' + pin[anchor.end():]
        elif direction == 'output':
            pin = pin[:anchor.end()] + f'{indent}max_capacitance : {max_capacitance:.4f};\n' + pin[anchor.end():]
        if 'clock : true' in pin:
            pin = pin[:anchor.end()] + (f'{indent}/* register clock latency at this corner: min {tree[0]:.1f}, '
                                        f'max {tree[1]:.1f}, mean {tree[2]:.1f} ps */\n') + pin[anchor.end():]
        pieces.append(text[last:start])
        pieces.append(pin)
        last = end
    pieces.append(text[last:])

    # A port that the mode holds constant has no arc in the model, nor do the scan ports of a lane placed
    # before its chains are stitched.
    for key in constraints:
        if key not in used and key[0] not in constants and not args.placed:
            problems.append(f'{key[0]} {key[1]} {key[2]}: measured, but the model has no arc')
    for key in outputs:
        if key not in used:
            problems.append(f'{key[0]} rising_edge {key[1]}: measured, but the model has no arc')
    for problem in problems:
        print(f'liberty_arcs: {problem}', file=sys.stderr)
    if problems:
        sys.exit(f'liberty_arcs: {len(problems)} arcs not written')

    header = ('/* Written by flow/lane/liberty_arcs.py from write_timing_model\'s view: arcs measured from the '
              'clock port, port limits from the budget */\n')
    if args.budget:
        header = ('/* Written by flow/lane/liberty_arcs.py from write_timing_model\'s view and the budget arcs of '
                  f'{args.arcs}: the budget view that the top\'s flow repairs against, not a model of the lane; '
                  'port limits from the budget */\n')
    with open(args.output, 'w') as handle:
        handle.write(header + ''.join(pieces))
    print(f'liberty_arcs: {len(used)} arcs written, clock latency {tree[0]:.1f} to {tree[1]:.1f} ps, '
          f'largest change of a clock-to-output value {largest_shift:+.1f} ps, '
          f'of a setup or hold value {largest_constraint_shift:+.1f} ps')


if __name__ == '__main__':
    main()
