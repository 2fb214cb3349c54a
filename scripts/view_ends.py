#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from liberty_view import LibertyError, View
from view_timing import CheckError, number, read_constraints, read_results

# kinds of arc in the order of the table, by the timing type that holds them
KINDS = {
    'setup_rising': 'setup', 'setup_falling': 'setup',
    'hold_rising': 'hold', 'hold_falling': 'hold',
    'recovery_rising': 'recovery', 'recovery_falling': 'recovery',
    'removal_rising': 'removal', 'removal_falling': 'removal',
    'rising_edge': 'clock to output', 'falling_edge': 'clock to output',
    'combinational': 'combinational', 'combinational_rise': 'combinational', 'combinational_fall': 'combinational',
    'max_clock_tree_path': 'clock insertion, late', 'min_clock_tree_path': 'clock insertion, early',
    'min_pulse_width': 'pulse width', 'minimum_period': 'period',
}
ORDER = ['setup', 'hold', 'recovery', 'removal', 'clock to output, late', 'clock to output, early',
         'combinational, late', 'combinational, early', 'clock insertion, late', 'clock insertion, early',
         'pulse width', 'period']
TABLES = ('cell_rise', 'cell_fall', 'rise_constraint', 'fall_constraint')


def arcs_of(view, slews, load):
    """{(kind, pin, related pin, edge): value in ns} of every delay and check table of a view, read at the driving
    cells' slews and, at an output, at the load plus the pin's own capacitance in this view."""
    values = {}
    for name, pin in view.pins.items():
        for timing in pin.find('timing'):
            timing_type = timing.attributes.get('timing_type', 'combinational')
            if timing_type not in KINDS:
                raise CheckError(f'pin {name}: timing type {timing_type} is not read by this table')
            kind = KINDS[timing_type]
            if kind in ('clock to output', 'combinational'):
                kind += ', early' if 'sdf_cond' in timing.attributes else ', late'
            related = timing.attributes.get('related_pin', name)
            inverted = timing.attributes.get('timing_sense') == 'negative_unate'
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                edge = 'rise' if table.kind in ('cell_rise', 'rise_constraint') else 'fall'
                if related not in slews or name not in slews and pin.attributes.get('direction') == 'input':
                    raise CheckError(f'no slew for {related} or {name}')
                clock_edge = 0
                if kind.startswith('combinational'):
                    clock_edge = (edge == 'rise') == inverted
                point = {'related_pin_transition': slews[related][0],
                         'input_net_transition': slews[related][clock_edge],
                         'total_output_net_capacitance': load + float(pin.attributes.get('capacitance', 0.0))}
                if name in slews:
                    point['constrained_pin_transition'] = slews[name][0 if edge == 'rise' else 1]
                lookup = view.table(table)
                if any(variable not in point for variable in lookup.variables):
                    raise CheckError(f'pin {name}: a table of {timing_type} has variables {lookup.variables}')
                values[(kind, name, related, edge)] = lookup.lookup([point[variable] for variable in lookup.variables])
    return values


def largest(differences, sign):
    chosen = [item for item in differences if item[0] * sign > 0]
    if not chosen:
        return 'none'
    value, (_, pin, related, edge) = max(chosen, key=lambda item: item[0] * sign)
    arc = f'``{pin}`` {edge}' + (f', ``{related}``' if related != pin else '')
    return f'{value * 1000:+.2f} ({arc})'


def main():
    parser = argparse.ArgumentParser(description='largest differences between the timing views of the two ends of the fill')
    parser.add_argument('--run', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--view', nargs=6, action='append', required=True,
                        metavar=('LEVEL', 'CORNER', 'UNFILLED', 'GROUNDED', 'SLEWS', 'SDC'))
    args = parser.parse_args()

    rows = []
    try:
        for level, corner, unfilled, grounded, slews_file, sdc in args.view:
            load, _ = read_constraints(sdc)
            slews = {words[0]: (number(words[1], slews_file), number(words[2], slews_file))
                     for words in read_results(slews_file, {'slew': 4})['slew']}
            bare = arcs_of(View(unfilled), slews, load)
            full = arcs_of(View(grounded), slews, load)
            if set(bare) != set(full):
                odd = sorted(set(bare) ^ set(full))
                raise CheckError(f'{level} {corner}: {len(odd)} arcs stand in one view only, first {odd[0]}')
            for kind in ORDER:
                differences = [(full[key] - bare[key], key) for key in bare if key[0] == kind]
                if differences:
                    rows.append((level, corner, kind, len(differences), largest(differences, 1),
                                 largest(differences, -1)))
            unknown = {key[0] for key in bare} - set(ORDER)
            if unknown:
                raise CheckError(f'{level} {corner}: kinds {sorted(unknown)} have no place in the table')
    except (CheckError, LibertyError, OSError, ValueError) as error:
        print(f'view ends: {error}')
        return 1

    text = [f'.. Generated by scripts/view_ends.py (make view-ends) from the views of run {args.run}.',
            '   Edit the script, not this file.', '',
            f'Largest difference between the views of the two ends of the fill in run {args.run}, the grounded view '
            'less the unfilled one, in ps, per view, corner and kind of arc, with the arc where it occurs. Every arc '
            'is read at the slews that the constraints\' driving cells give and, at an output, at the constraints\' '
            'load plus the pin\'s own capacitance in each view. A positive difference is a later arrival, or a larger '
            'setup or hold requirement, in the grounded view.', '',
            '.. list-table::', '   :header-rows: 1', '   :widths: 18 22 8 26 26', '',
            '   * - View, corner', '     - Kind', '     - Arcs', '     - Most above', '     - Most below']
    previous = None
    for level, corner, kind, count, above, below in rows:
        name = f'{level}, {corner}' if (level, corner) != previous else ''
        previous = (level, corner)
        text += [f'   * - {name}', f'     - {kind}', f'     - {count}', f'     - {above}', f'     - {below}']
        print(f'{level:13} {corner:5} {kind:24} {count:4} above {above}  below {below}')
    Path(args.out).write_text('\n'.join(text) + '\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
