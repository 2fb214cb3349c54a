#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from liberty_view import LibertyError, View

# Both sides print five decimals, so two numbers that agree can differ by one unit of the last digit each.
PRINT_RESOLUTION = 0.00002
CHECKS = {'setup_rising': 'setup', 'hold_rising': 'hold'}


class CheckError(Exception):
    pass


def read_results(path, kinds):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f'{path}: missing')
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ['end']:
        raise CheckError(f'{path}: the session did not finish its report')
    found = {kind: [] for kind in kinds}
    for words in lines[:-1]:
        if words[0] not in kinds or len(words) != kinds[words[0]]:
            raise CheckError(f'{path}: cannot read line {" ".join(words)!r}')
        found[words[0]].append(words[1:])
    return found


def read_pending(path):
    keys = set()
    if path:
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.startswith('#'):
                keys.add(line.split()[0])
    return keys


def number(text, where):
    if text == 'none':
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f'{where}: {text!r} is no number')


def read_constraints(path, exceptions=False):
    """Output load and the port exceptions that take a check off, from a constraints file, and with exceptions
    the ports whose checks a bound replaces, which no view can carry."""
    loads = []
    no_check = set()
    bounded = set()
    for line in Path(path).read_text().splitlines():
        text = line.strip()
        if text.startswith('set_load'):
            match = re.fullmatch(r'set_load\s+([0-9.]+)\s+\[all_outputs\]', text)
            if not match:
                raise CheckError(f'{path}: cannot read {text!r}')
            loads.append(float(match.group(1)))
        elif text.startswith('set_false_path'):
            if re.fullmatch(r'set_false_path(\s+-(setup|hold))?\s+-from\s+\[get_clocks \w+\]\s+-to\s+\[get_clocks \w+\]', text):
                continue
            match = re.fullmatch(r'set_false_path\s+-(setup|hold)\s+-from\s+\[get_ports (\S+)\]', text)
            if not match:
                raise CheckError(f'{path}: cannot read {text!r}')
            no_check.add((match.group(2), match.group(1)))
        elif text.startswith('set_max_delay') or text.startswith('set_min_delay') or text.startswith('set_multicycle_path'):
            if re.fullmatch(r'set_max_delay\s+[0-9.]+\s+-ignore_clock_latency\s+-from\s+\[get_clocks \w+\]\s+-to\s+\[get_clocks \w+\]', text):
                continue
            match = re.fullmatch(r'set_max_delay\s+[0-9.]+\s+-ignore_clock_latency\s+-from\s+\[get_ports (\S+)\]', text)
            if not match:
                raise CheckError(f'{path}: cannot read {text!r}')
            bounded.add((match.group(1), 'setup'))
    if len(loads) != 1:
        raise CheckError(f'{path}: {len(loads)} set_load lines, where one load for every output is expected')
    if exceptions:
        return loads[0], no_check, bounded
    return loads[0], no_check


def view_arcs(view):
    """{(pin, clock pin, kind, edge): (table, variables)} of the view's setup, hold and clock-to-output arcs."""
    arcs = {}
    for name, pin in view.pins.items():
        for timing in pin.find('timing'):
            related = timing.attributes.get('related_pin')
            kind = timing.attributes.get('timing_type')
            if kind in CHECKS:
                for table in timing.groups:
                    if table.kind in ('rise_constraint', 'fall_constraint'):
                        arcs[(name, related, CHECKS[kind], table.kind.split('_')[0])] = view.table(table)
            elif kind == 'rising_edge':
                time = 'early' if 'sdf_cond' in timing.attributes else 'late'
                for table in timing.groups:
                    if table.kind in ('cell_rise', 'cell_fall'):
                        arcs[(name, related, time, table.kind.split('_')[1])] = view.table(table)
            elif kind not in ('min_pulse_width', 'minimum_period', 'max_clock_tree_path', 'min_clock_tree_path',
                              'combinational', None):
                raise CheckError(f'pin {name}: arc type {kind} is not read by this check')
            elif kind == 'combinational':
                raise CheckError(f'pin {name}: a combinational arc, which this block does not have')
    return arcs


def point(table, values):
    found = []
    for variable in table.variables:
        if variable not in values:
            raise CheckError(f'table variable {variable} is not read by this check')
        found.append(values[variable])
    return found


def compare(table, values, measured):
    where = point(table, values)
    expected = table.lookup(where)
    tolerance = table.interpolation_bound(where) + PRINT_RESOLUTION
    return expected, tolerance, expected - measured


def check_arcs(args):
    view = View(args.view)
    load, no_check = read_constraints(args.sdc)
    slews = {words[0]: (number(words[1], args.slews), number(words[2], args.slews))
             for words in read_results(args.slews, {'slew': 4})['slew']}
    found = read_results(args.arcs, {'clock': 6, 'insertion': 3, 'port': 3, 'held': 2, 'input': 6, 'output': 6})
    periods = {}
    clock_pins = {}
    for name, _, period, _, port in found['clock']:
        periods[name] = number(period, args.arcs)
        clock_pins[name] = port
    held = {words[0] for words in found['held']}
    measured = {}
    for kind in ('input', 'output'):
        for port, clock, check, edge, value in found[kind]:
            if clock not in clock_pins:
                raise CheckError(f'{args.arcs}: {port} relates to {clock}, which is no clock')
            measured[(port, clock_pins[clock], check, edge)] = (number(value, args.arcs), periods[clock])

    rows = []
    misses = []
    arcs = view_arcs(view)
    layout_ports = {name: direction for name, direction in found['port']}
    if not layout_ports:
        raise CheckError(f'{args.arcs}: no port of the layout listed')
    # The views hold timing alone, so the supply ports are no pins of theirs (the library's voltage map names them).
    supplies = {name for name, direction in layout_ports.items() if direction in ('power', 'ground')}
    for port in sorted(set(layout_ports) - set(view.pins) - supplies):
        misses.append(f'{layout_ports[port]} {port} of the layout is no pin of the view')
    for port in sorted(set(view.pins) - set(layout_ports)):
        misses.append(f'pin {port} of the view is no port of the layout')
    for port in sorted(set(layout_ports) & set(view.pins)):
        if view.pins[port].attributes.get('direction') != layout_ports[port]:
            misses.append(f'{port}: {view.pins[port].attributes.get("direction")} in the view, '
                          f'{layout_ports[port]} in the layout')
    for clock, port in clock_pins.items():
        if port not in view.pins or view.pins[port].attributes.get('clock') != 'true':
            misses.append(f'clock port {port} is no clock pin of the view')
    for (pin, related, kind, edge), table in sorted(arcs.items()):
        key = (pin, related, kind, edge)
        if key not in measured:
            misses.append(f'{pin} {kind} {edge} to {related}: an arc of the view with no path in the layout')
            continue
        value, period = measured[key]
        if kind == 'setup':
            sta = period - value
        elif kind == 'hold':
            sta = -value
        else:
            sta = value
        if related not in slews:
            raise CheckError(f'no slew for the clock port {related}')
        clock_slew = slews[related][0]
        values = {'related_pin_transition': clock_slew, 'input_net_transition': clock_slew}
        if kind in ('setup', 'hold'):
            values['constrained_pin_transition'] = slews[pin][0 if edge == 'rise' else 1]
        else:
            capacitance = view.pins[pin].attributes.get('capacitance')
            if capacitance is None:
                raise CheckError(f'output {pin} of the view has no capacitance')
            values['total_output_net_capacitance'] = load + float(capacitance)
        try:
            expected, tolerance, difference = compare(table, values, sta)
        except LibertyError as error:
            misses.append(f'{pin} {kind} {edge}: {error}')
            continue
        rows.append((pin, related, kind, edge, expected, sta, difference, tolerance))
        if abs(difference) > tolerance:
            misses.append(f'{pin} {kind} {edge} to {related}: view {expected:.5f} ns, layout {sta:.5f} ns, '
                          f'off by {difference:+.5f} ns against {tolerance:.5f} ns')
    for key in sorted(set(measured) - set(arcs)):
        pin, related, kind, edge = key
        if (pin, kind) in no_check:
            rows.append((pin, related, kind, edge, None, measured[key][0], None, None))
            continue
        misses.append(f'{pin} {kind} {edge} to {related}: a path of the layout with no arc in the view')
    return rows, misses


def summary_lines(title, rows, misses):
    lines = [title]
    kinds = {}
    for row in rows:
        kinds.setdefault(row[2], []).append(row)
    for kind in sorted(kinds):
        judged = [row for row in kinds[kind] if row[6] is not None]
        excused = len(kinds[kind]) - len(judged)
        if judged:
            worst = max(judged, key=lambda row: abs(row[6]) / row[7])
            lines.append(f'  {kind:6} {len(judged):5} arcs, worst {worst[0]} {worst[3]}: off by {worst[6]:+.5f} ns '
                         f'against {worst[7]:.5f} ns' + (f', {excused} taken off by the constraints' if excused else ''))
        else:
            lines.append(f'  {kind:6} {excused} taken off by the constraints')
    for miss in misses:
        lines.append(f'  FAIL {miss}')
    lines.append(f'  {"FAIL" if misses else "PASS"} {len(misses)} misses')
    return lines


def slice_tables(view):
    """The view's arcs at each pin, grouped by check."""
    arcs = view_arcs(view)
    groups = {}
    for (pin, related, kind, edge), table in arcs.items():
        side = 'setup' if kind in ('setup', 'late') else 'hold'
        groups.setdefault((pin, side), []).append((kind, edge, table))
    return groups


def check_slice_context(args):
    view = View(args.view)
    _, no_check = read_constraints(args.slice_sdc)
    groups = slice_tables(view)
    rows = []
    misses = []
    for top, context, flat in args.pair:
        inside = read_results(context, {'clock_pin': 3, 'pin': 7})
        clock_slews = {words[0]: number(words[1], context) for words in inside['clock_pin']}
        flat_found = read_results(flat, {'pin': 5})
        flat_pins = {words[0]: words[1:] for words in flat_found['pin']}
        context_pins = {words[0]: words[1:] for words in inside['pin']}
        if set(context_pins) != set(flat_pins):
            missing = sorted(set(context_pins) ^ set(flat_pins))
            misses.append(f'{top}: pins timed in one session only: {" ".join(missing[:5])}')
        for name in sorted(set(context_pins) & set(flat_pins)):
            slice_name, pin = name.split('/', 1)
            direction = context_pins[name][0]
            if direction != flat_pins[name][0]:
                misses.append(f'{top} {name}: direction differs between the sessions')
                continue
            for index, side in ((1, 'setup'), (2, 'hold')):
                with_view = number(context_pins[name][index], context)
                flat_slack = number(flat_pins[name][index], flat)
                if with_view is None and flat_slack is None:
                    continue
                check = 'setup' if side == 'setup' else 'hold'
                if with_view is None or flat_slack is None:
                    if with_view is None and direction == 'input' and (pin, check) in no_check:
                        rows.append((top, name, side, None, flat_slack, None, None))
                        continue
                    misses.append(f'{top} {name} {side}: timed in one session only '
                                  f'(view {with_view}, flat {flat_slack})')
                    continue
                tolerance = PRINT_RESOLUTION
                for kind, edge, table in groups.get((pin, side), []):
                    if direction == 'input':
                        slew = number(context_pins[name][3 if edge == 'rise' else 4], context)
                        values = {'related_pin_transition': clock_slews[slice_name], 'constrained_pin_transition': slew}
                    else:
                        values = {'input_net_transition': clock_slews[slice_name],
                                  'total_output_net_capacitance': number(context_pins[name][3], context)}
                    try:
                        tolerance = max(tolerance, table.interpolation_bound(point(table, values)) + PRINT_RESOLUTION)
                    except LibertyError as error:
                        misses.append(f'{top} {name} {kind} {edge}: {error}')
                difference = with_view - flat_slack
                rows.append((top, name, side, with_view, flat_slack, difference, tolerance))
                if abs(difference) > tolerance:
                    misses.append(f'{top} {name} {side}: slack with the view {with_view:.5f} ns, flat {flat_slack:.5f} ns, '
                                  f'off by {difference:+.5f} ns against {tolerance:.5f} ns')
    return rows, misses


def context_summary(title, rows, misses):
    lines = [title]
    groups = {}
    for row in rows:
        groups.setdefault((row[0], row[2]), []).append(row)
    for (top, side), group in sorted(groups.items()):
        judged = [row for row in group if row[5] is not None]
        excused = len(group) - len(judged)
        text = f'  {top} {side:5} {len(judged):4} {"pins" if "/" in group[0][1] else "ports"}'
        if judged:
            worst = max(judged, key=lambda row: abs(row[5]) / row[6])
            text += f', worst {worst[1]}: off by {worst[5]:+.5f} ns against {worst[6]:.5f} ns'
        if excused:
            text += (f', {excused} not judged, because an exception of the constraints stands there, which no view '
                     f'carries (worst slack there {min(row[4] for row in group if row[5] is None):+.5f} ns)')
        lines.append(text)
    for miss in misses:
        lines.append(f'  FAIL {miss}')
    lines.append(f'  {"FAIL" if misses else "PASS"} {len(misses)} misses')
    return lines


def write_wrapper(args):
    view = View(args.view)
    cell = view.cell.args[0]
    buses = {}
    singles = []
    for name, pin in view.pins.items():
        direction = pin.attributes.get('direction')
        if direction not in ('input', 'output'):
            raise CheckError(f'pin {name} has direction {direction}')
        match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        if match:
            buses.setdefault(match.group(1), {'direction': direction, 'bits': set()})['bits'].add(int(match.group(2)))
        elif re.fullmatch(r'\w+', name):
            singles.append((name, direction))
        else:
            raise CheckError(f'pin name {name} is not read by this check')
    ports = []
    declarations = []
    connections = []
    for name, direction in sorted(singles):
        ports.append(name)
        declarations.append(f'  {direction} {name};')
        connections.append(f'.{name}({name})')
    for name, bus in sorted(buses.items()):
        bits = bus['bits']
        if bits != set(range(max(bits) + 1)):
            raise CheckError(f'bus {name} has gaps')
        ports.append(name)
        declarations.append(f'  {bus["direction"]} [{max(bits)}:0] {name};')
        connections.append(f'.{name}({name})')
    text = [f'// written by scripts/view_timing.py from the view {Path(args.view).name}',
            f'module {args.top} ({", ".join(ports)});', *declarations,
            f'  {cell} u_view ({", ".join(connections)});', 'endmodule', '']
    Path(args.out).write_text('\n'.join(text))
    return [], []


def check_top_context(args):
    view = View(args.view)
    arcs = view_arcs(view)
    load, _, excepted = read_constraints(args.sdc, exceptions=True)
    slews = {words[0]: (number(words[1], args.slews), number(words[2], args.slews))
             for words in read_results(args.slews, {'slew': 4})['slew']}
    routed = read_results(args.routed, {'reference': 6, 'port': 5})
    alone = read_results(args.alone, {'port': 5})
    references = {}
    for clock, mean, pin, early, late in routed['reference']:
        references[clock] = (number(mean, args.routed), pin, number(early, args.routed), number(late, args.routed))
    routed_ports = {words[0]: words[1:] for words in routed['port']}
    alone_ports = {words[0]: words[1:] for words in alone['port']}
    rows = []
    misses = []
    if set(routed_ports) != set(alone_ports):
        missing = sorted(set(routed_ports) ^ set(alone_ports))
        misses.append(f'ports timed in one session only: {" ".join(missing[:5])}')
    for name in sorted(set(routed_ports) & set(alone_ports)):
        direction = routed_ports[name][0]
        related = {key[1] for key in arcs if key[0] == name}
        for index, side in ((1, 'setup'), (2, 'hold')):
            layout = number(routed_ports[name][index], args.routed)
            with_view = number(alone_ports[name][index], args.alone)
            if layout is None and with_view is None:
                continue
            if layout is None or with_view is None:
                misses.append(f'{name} {side}: timed in one session only (layout {layout}, view {with_view})')
                continue
            # The routed constraints count from the reference register's own arrival, late where a port launches
            # in setup or captures in hold and early otherwise, and the view's from the mean. The routed timing
            # also removes the pessimism of the clock path that the reference register shares with the port's
            # register, at most that register's spread between early and late arrival.
            if not related:
                misses.append(f'{name} {side}: timed in the layout, but the view has no arc')
                continue
            offsets = []
            spread = 0.0
            for clock in related:
                if clock not in references:
                    raise CheckError(f'no reference register for clock {clock}')
                mean, _, early, late = references[clock]
                launches_late = (direction == 'input') == (side == 'setup')
                offsets.append(late - mean if launches_late else mean - early)
                spread = max(spread, late - early)
            if len(set(round(offset, 5) for offset in offsets)) != 1:
                raise CheckError(f'{name}: arcs to clocks with different references')
            interpolation = 0.0
            for (pin, clock, kind, edge), table in arcs.items():
                if pin != name or (side == 'setup') != (kind in ('setup', 'late')):
                    continue
                values = {'related_pin_transition': slews[clock][0], 'input_net_transition': slews[clock][0]}
                if kind in ('setup', 'hold'):
                    values['constrained_pin_transition'] = slews[pin][0 if edge == 'rise' else 1]
                else:
                    values['total_output_net_capacitance'] = load + float(view.pins[pin].attributes['capacitance'])
                try:
                    interpolation = max(interpolation, table.interpolation_bound(point(table, values)))
                except LibertyError as error:
                    misses.append(f'{name} {kind} {edge}: {error}')
            tolerance = spread + interpolation + PRINT_RESOLUTION
            difference = with_view - layout - offsets[0]
            if (name, side) in excepted:
                rows.append((args.level, name, side, with_view, layout, None, None))
                continue
            rows.append((args.level, name, side, with_view, layout, difference, tolerance))
            if abs(difference) > tolerance:
                misses.append(f'{name} {side}: slack with the view {with_view:.5f} ns, routed {layout:.5f} ns, '
                              f'off by {difference:+.5f} ns from the reference offset {offsets[0]:+.5f} ns, '
                              f'against {tolerance:.5f} ns')
    return rows, misses


def group_summary(rows):
    """Per kind of arc, or per top and side: how many were judged, the largest difference and its tolerance."""
    groups = {}
    for row in rows:
        if len(row) == 8:
            key, difference, tolerance = row[2], row[6], row[7]
        else:
            key, difference, tolerance = f'{row[0]} {row[2]}', row[5], row[6]
        entry = groups.setdefault(key, {'judged': 0, 'excused': 0, 'largest': 0.0, 'tolerance': 0.0, 'ratio': 0.0})
        if difference is None:
            entry['excused'] += 1
            continue
        entry['judged'] += 1
        if abs(difference) >= abs(entry['largest']):
            entry['largest'] = difference
            entry['tolerance'] = tolerance
        entry['ratio'] = max(entry['ratio'], abs(difference) / tolerance)
    return groups


def write_tables(args):
    header = (f'.. Generated by scripts/view_timing.py (make view-tables) from the view checks of run {args.run}.\n'
              f'   Edit the script, not this file.\n\n')
    latency = [header, f'Mean clock arrival at each level\'s registers from its clock pin, at the slew that the '
               f'constraints\' driving cell gives there, at each end of the fill, in run {args.run}.\n\n',
               '.. list-table::\n   :header-rows: 1\n   :widths: 24 14 14 16 16 16\n\n',
               '   * - Level\n     - Clock\n     - End\n     - slow\n     - typ\n     - fast\n']
    levels = {}
    for path in args.arcs:
        level, corner, end = Path(path).name.rsplit('_arcs', 1)[0].rsplit('_', 2)
        for clock, value in read_results(path, {'clock': 6, 'insertion': 3, 'port': 3, 'held': 2, 'input': 6,
                                                'output': 6})['insertion']:
            levels.setdefault((level, clock, end), {})[corner] = number(value, path)
    for (level, clock, end), corners in sorted(levels.items(), key=lambda item: (item[0][:2], item[0][2] != 'unfilled')):
        cells = [f'{corners[corner]:.3f} ns' if corner in corners else 'not run' for corner in ('slow', 'typ', 'fast')]
        latency.append(f'   * - ``{level}``\n     - ``{clock}``\n     - {end}\n' +
                       ''.join(f'     - {cell}\n' for cell in cells))
    Path(args.out_latency).write_text(''.join(latency))

    checks = [header, f'Results of run {args.run}. A difference is the view\'s figure less the layout\'s, or the '
              f'slack with the view less the slack without it, and the tolerance is the one derived above for the '
              f'same arc or port. OPEN marks a check whose misses are listed among the open items.\n\n',
              '.. list-table::\n   :header-rows: 1\n   :widths: 34 22 10 24 10\n\n',
              '   * - View and corner\n     - Part, group\n     - Judged\n     - Largest difference, tolerance there\n'
              '     - Result\n']
    for path in args.summaries:
        summary = json.loads(Path(path).read_text())
        name = summary['title'].split(':')[0]
        part = {'arcs': 'arcs', 'slice-context': 'in each top', 'top-context': 'alone'}[summary['part']]
        first = True
        for group, entry in sorted(summary['groups'].items()):
            result = summary['verdict'] if first else ''
            judged = f'{entry["judged"]}' + (f' (+{entry["excused"]} taken off)' if entry['excused'] else '')
            checks.append(f'   * - {name if first else ""}\n     - {part}, {group}\n     - {judged}\n'
                          f'     - {entry["largest"] * 1000:+.2f} ps, {entry["tolerance"] * 1000:.2f} ps\n'
                          f'     - {result}\n')
            first = False
    Path(args.out_checks).write_text(''.join(checks))
    return [], []


def main():
    parser = argparse.ArgumentParser(description='timing views against the routed layouts that they describe')
    commands = parser.add_subparsers(dest='command', required=True)
    arcs = commands.add_parser('arcs')
    arcs.add_argument('--view', required=True)
    arcs.add_argument('--slews', required=True)
    arcs.add_argument('--arcs', required=True)
    arcs.add_argument('--sdc', required=True)
    slice_context = commands.add_parser('slice-context')
    slice_context.add_argument('--view', required=True)
    slice_context.add_argument('--slice-sdc', required=True)
    slice_context.add_argument('--pair', nargs=3, action='append', required=True, metavar=('TOP', 'CONTEXT', 'FLAT'))
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('--view', required=True)
    wrapper.add_argument('--top', required=True)
    wrapper.add_argument('--out', required=True)
    top_context = commands.add_parser('top-context')
    top_context.add_argument('--view', required=True)
    top_context.add_argument('--level', required=True)
    top_context.add_argument('--sdc', required=True)
    top_context.add_argument('--slews', required=True)
    top_context.add_argument('--routed', required=True)
    top_context.add_argument('--alone', required=True)
    tables = commands.add_parser('tables')
    tables.add_argument('--run', required=True)
    tables.add_argument('--arcs', nargs='+', required=True)
    tables.add_argument('--summaries', nargs='+', required=True)
    tables.add_argument('--out-latency', required=True)
    tables.add_argument('--out-checks', required=True)
    for command in (arcs, slice_context, top_context):
        command.add_argument('--title', required=True)
        command.add_argument('--report', required=True)
        command.add_argument('--expect-failure', metavar='TEXT')
        command.add_argument('--key', help='key of the check among the open items')
        command.add_argument('--summary', help='figures of the check for the generated tables')
        command.add_argument('--pending', help='open items; a listed check that misses is reported as open')
    args = parser.parse_args()

    handlers = {'arcs': (check_arcs, summary_lines), 'slice-context': (check_slice_context, context_summary),
                'wrapper': (write_wrapper, None), 'top-context': (check_top_context, context_summary),
                'tables': (write_tables, None)}
    handler, summary = handlers[args.command]
    try:
        rows, misses = handler(args)
    except (CheckError, LibertyError, OSError) as error:
        print(f'view timing: {error}')
        return 1
    if summary is None:
        return 0
    lines = summary(args.title, rows, misses)
    status = 1 if misses else 0
    if args.key and args.key in read_pending(args.pending):
        if misses:
            lines[-1] = f'  OPEN {len(misses)} misses, listed under {args.key}'
            status = 0
        else:
            lines.append(f'  FAIL nothing misses, but the check is listed as open under {args.key}, which must be removed')
            status = 1
    Path(args.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    if args.summary:
        verdict = 'FAIL' if status else ('OPEN' if misses else 'PASS')
        Path(args.summary).write_text(json.dumps({'title': args.title, 'part': args.command, 'verdict': verdict,
                                                  'misses': len(misses), 'groups': group_summary(rows)}, indent=1))
    if args.expect_failure is not None:
        if not misses:
            print(f'view timing: a bad input passed ({args.title})')
            return 1
        if not any(args.expect_failure in miss for miss in misses):
            print(f'view timing: the bad input failed, but not with {args.expect_failure!r}')
            return 1
        print(f'view timing: the bad input failed as expected ({args.expect_failure})')
        return 0
    return status


if __name__ == '__main__':
    sys.exit(main())
