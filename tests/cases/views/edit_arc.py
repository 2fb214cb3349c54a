#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# bad timing views made from a good one: one table of one arc moved by a fixed time, or every arc of a clock moved
# as the delay of a driving cell at the clock pin would move it


def shift(line, amount):
    return re.sub(r'-?\d+\.\d+(e-?\d+)?', lambda match: f'{float(match.group(0)) + amount:.5f}', line)


def edit_one(lines, args):
    pin = next((index for index, line in enumerate(lines) if line.strip() == f'pin("{args.pin}") {{'), -1)
    if pin < 0:
        sys.exit(f'edit_arc: no pin {args.pin}')
    kind = next((index for index in range(pin, len(lines)) if f'timing_type : {args.type};' in lines[index]), -1)
    table = next((index for index in range(max(kind, 0), len(lines)) if lines[index].strip().startswith(f'{args.table}(')), -1)
    if kind < 0 or table < 0:
        sys.exit(f'edit_arc: no {args.table} of {args.type} at {args.pin}')
    index = table + 1
    while '}' not in lines[index]:
        lines[index] = shift(lines[index], args.add)
        index += 1
    return f'{args.table} of {args.type} at {args.pin} moved by {args.add} ns'


def edit_clock(lines, args):
    # A later clock moves every clock-to-output arc later and every setup arc earlier, and hold arcs later.
    moves = {'rising_edge': args.clock_delay, 'setup_rising': -args.clock_delay, 'hold_rising': args.clock_delay}
    related = kind = None
    moved = 0
    in_table = False
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith('timing()'):
            related = kind = None
        elif text.startswith('related_pin :'):
            related = text.split('"')[1]
        elif text.startswith('timing_type :'):
            kind = text.split(':')[1].strip(' ;')
        elif re.match(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\(', text):
            in_table = related == args.clock and kind in moves
        elif in_table and '}' in text:
            in_table = False
        elif in_table:
            lines[index] = shift(line, moves[kind])
            moved += 1
    if not moved:
        sys.exit(f'edit_arc: no arc of {args.clock}')
    return f'every arc of {args.clock} moved as a clock {args.clock_delay} ns later would move it ({moved} lines)'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--pin')
    parser.add_argument('--type')
    parser.add_argument('--table')
    parser.add_argument('--add', type=float)
    parser.add_argument('--clock')
    parser.add_argument('--clock-delay', type=float)
    args = parser.parse_args()

    lines = Path(args.view).read_text().splitlines(keepends=True)
    if args.clock:
        done = edit_clock(lines, args)
    elif args.pin and args.type and args.table and args.add is not None:
        done = edit_one(lines, args)
    else:
        sys.exit('edit_arc: name one arc, or a clock and its delay')
    Path(args.out).write_text(''.join(lines))
    print(f'edit_arc: {done}')


if __name__ == '__main__':
    main()
