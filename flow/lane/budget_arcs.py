#!/usr/bin/env python3
"""Turn the lane's measured arcs into its budget arcs, for the view that the top's flow repairs against.

The lane's SDC budgets each port as an external delay counted from the mean clock arrival at the lane's
registers (at_mean_arrival). The measured arcs (flow/lane/abstract.tcl) count from the lane's clock port
and say what the lane needs; the budget says what the top has to give. This script writes, for every arc
of the measured file, the stricter of the two, with the budget counted from the clock port through the
mean register latency L of the same file:

  input setup       period - setup uncertainty - L - max input delay
  input hold        L + min input delay - hold uncertainty
  output (late)     L + period - setup uncertainty - max output delay

The top's SDC derates every cell delay late, the lane's arcs among them. A measured value needs that,
as the lane's own cells do in flat timing, but a budget already holds the lane's variation, so a budget
clock-to-output value is written divided by the top's late cell derate (--top-sdc), and the top reads
it back as the budget. Setup and hold values are checks, which the derate leaves alone.

A Liberty arc has one clock-to-output value for both checks, so the outputs keep their measured values
with --outputs measured (the fast view, where hold binds) and take the budget with --outputs budget (the
slow view, where setup binds). Every set_input_delay and set_output_delay of the SDC must be parsed, and
every measured port must have a budget, or be held constant by the SDC's case analysis (those keep
their measured arcs), or the script fails.
"""
import argparse
import re
import sys


def glob_regex(pattern):
    """A get_ports pattern as a regex: * matches anything, brackets are literal."""
    return re.compile(''.join('.*' if char == '*' else re.escape(char) for char in pattern) + '$')


def get_ports(text, where):
    match = re.fullmatch(r'\[get_ports\s+(\{[^}]*\}|\S+)\]', text.strip())
    if not match:
        sys.exit(f'{where}: not a get_ports list: {text.strip()}')
    return match.group(1).strip('{}').split()


def read_budgets(path):
    variables = {}
    budgets = []
    constants = []
    period = None
    uncertainty = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split('#', 1)[0].strip() if not raw.lstrip().startswith('#') else ''
            where = f'{path}:{number}'
            if not line:
                continue
            match = re.match(r'set\s+(\w+)\s+(\[get_ports\s.*\])$', line)
            if match:
                variables[match.group(1)] = get_ports(match.group(2), where)
                continue
            match = re.match(r'set_case_analysis\s+[01]\s+(\[get_ports\s.*\])$', line)
            if match:
                constants += get_ports(match.group(1), where)
                continue
            match = re.match(r'create_clock\s.*-period\s+([0-9.]+)', line)
            if match:
                period = float(match.group(1))
                continue
            match = re.match(r'set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s', line)
            if match:
                uncertainty[match.group(1)] = float(match.group(2))
                continue
            if line.startswith(('set_input_delay', 'set_output_delay')):
                match = re.match(r'(set_input_delay|set_output_delay)\s+\{\*\}\$vclk_edge\s+-(max|min)\s+'
                                 r'(-?[0-9.]+)\s+(.*)$', line)
                if not match:
                    sys.exit(f'{where}: unparsed line: {line}')
                command, side, value, objects = match.groups()
                if objects.startswith('$'):
                    if objects[1:] not in variables:
                        sys.exit(f'{where}: unknown variable {objects}')
                    patterns = variables[objects[1:]]
                else:
                    patterns = get_ports(objects, where)
                direction = 'in' if command == 'set_input_delay' else 'out'
                budgets.append((direction, side, float(value), [glob_regex(p) for p in patterns]))
    if period is None or 'setup' not in uncertainty or 'hold' not in uncertainty:
        sys.exit(f'{path}: no period, or no setup and hold uncertainty')
    return period, uncertainty, budgets, constants


def late_cell_derate(path):
    found = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*set_timing_derate\s+-late\s+([0-9.]+)\s+-cell_delay\s*$', line)
            if match:
                found.append(float(match.group(1)))
    if len(found) != 1:
        sys.exit(f'{path}: expected one design-wide set_timing_derate -late X -cell_delay, found {len(found)}')
    return found[0]


def budget_of(budgets, direction, side, port):
    value = None
    for entry_direction, entry_side, entry_value, patterns in budgets:
        if entry_direction == direction and entry_side == side and any(p.match(port) for p in patterns):
            value = entry_value  # the last statement wins, as in the SDC
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('arcs', help='measured arcs of one corner (flow/lane/abstract.tcl)')
    parser.add_argument('sdc', help='the lane SDC that holds the budgets')
    parser.add_argument('output')
    parser.add_argument('--outputs', choices=('budget', 'measured'), required=True)
    parser.add_argument('--top-sdc', required=True, help='the top SDC whose late cell derate the view meets')
    args = parser.parse_args()
    derate = late_cell_derate(args.top_sdc)

    period, uncertainty, budgets, constants = read_budgets(args.sdc)
    lines = open(args.arcs).read().splitlines()
    tree = [line.split() for line in lines if line.startswith('clock_tree ')]
    if len(tree) != 1:
        sys.exit(f'{args.arcs}: expected one clock_tree line')
    latency = float(tree[0][4])

    written = []
    changed = {'setup': 0, 'hold': 0, 'output': 0}
    largest = {'setup': 0.0, 'hold': 0.0, 'output': 0.0}
    missing = set()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            written.append(line)
            continue
        kind = fields[0]
        if kind in ('setup_rising', 'hold_rising') and len(fields) == 4:
            port, edge, measured = fields[1], fields[2], float(fields[3])
            if kind == 'setup_rising':
                delay = budget_of(budgets, 'in', 'max', port)
                target = None if delay is None else period - uncertainty['setup'] - latency - delay
                key = 'setup'
            else:
                delay = budget_of(budgets, 'in', 'min', port)
                target = None if delay is None else latency + delay - uncertainty['hold']
                key = 'hold'
            if target is None:
                if port in constants:
                    written.append(line)  # held constant by the mode: no budget, measured arc kept
                else:
                    missing.add(port)
                continue
            value = max(measured, target)
            if value > measured:
                changed[key] += 1
                largest[key] = max(largest[key], value - measured)
            written.append(f'{kind} {port} {edge} {value:.4f}')
        elif kind == 'rising_edge' and len(fields) == 6:
            port, edge, load, late, early = fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])
            delay = budget_of(budgets, 'out', 'max', port)
            if delay is None:
                missing.add(port)
                continue
            value = late
            if args.outputs == 'budget':
                value = max(late, (latency + period - uncertainty['setup'] - delay) / derate)
                if value > late:
                    changed['output'] += 1
                    largest['output'] = max(largest['output'], value - late)
            written.append(f'rising_edge {port} {edge} {load} {value:.4f} {early:.4f}')
        elif kind == 'clock_tree':
            written.append(line)
        else:
            sys.exit(f'{args.arcs}:{number}: unparsed line: {line}')
    if missing:
        sys.exit(f'budget_arcs: no budget in {args.sdc} for measured ports {sorted(missing)}')

    header = (f'# Written by flow/lane/budget_arcs.py from {args.arcs} and the budgets of {args.sdc}: '
              f'the stricter of measured and budget, register latency {latency:.1f} ps, outputs {args.outputs}, '
              f'budget outputs divided by the late cell derate {derate} of {args.top_sdc}')
    with open(args.output, 'w') as handle:
        handle.write('\n'.join([header] + written) + '\n')
    print(f'budget_arcs: {args.output}: latency {latency:.1f} ps; budget over measured on '
          f'{changed["setup"]} setup arcs (up to {largest["setup"]:.1f} ps), {changed["hold"]} hold arcs '
          f'(up to {largest["hold"]:.1f} ps), {changed["output"]} output values (up to {largest["output"]:.1f} ps)')


if __name__ == '__main__':
    main()
