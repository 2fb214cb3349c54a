#!/usr/bin/env python3
"""Write the top's pin table from its routed DEF and hold the texture pins to one order on both edges."""
import argparse
import collections
import pathlib
import re
import sys


def read_pins(path):
    """Die size and, for every pin shape, its name, net, layer and centre in um."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    start = re.search(r"^PINS \d+ ;", text, re.M)
    if not (units and die and start) or "\nEND PINS" not in text:
        raise ValueError("%s: no UNITS, DIEAREA or PINS section" % path)
    scale = float(units.group(1))
    width, height = (int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale
    pins = []
    body = text[start.end():text.index("\nEND PINS")]
    for block in re.split(r"\n\s*-\s+", body)[1:]:
        name = block.split()[0]
        net = re.search(r"\+\s+NET\s+(\S+)", block).group(1)
        for port in re.split(r"\+\s+PORT", block) if "+ PORT" in block else [block]:
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not place:
                continue
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                x = (int(place.group(1)) + (int(x0) + int(x1)) / 2) / scale
                y = (int(place.group(2)) + (int(y0) + int(y1)) / 2) / scale
                pins.append((name, net, layer, x, y))
    return width, height, pins


def edge(width, height, x, y):
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def index_of(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else None


def runs(pins, along):
    """Neighbouring pins of one bus on one edge, as (bus, first, last, count, layers, start, end)."""
    rows = []
    for name, _, layer, x, y in sorted(pins, key=lambda pin: pin[along]):
        bus = re.sub(r"\[\d+\]$", "", name)
        position = (x, y)[along - 3]
        if rows and rows[-1][0] == bus:
            row = rows[-1]
            row[2] = name
            row[3] += 1
            row[4].add(layer)
            row[6] = position
        else:
            rows.append([bus, name, name, 1, {layer}, position, position])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--run", required=True, help="name of the run that built the layout")
    parser.add_argument("--out", help="reStructuredText to write")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if the texture pins do not match")
    args = parser.parse_args()

    try:
        width, height, pins = read_pins(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print("pin table can't be written: %s" % error)
        return 1
    signals = [pin for pin in pins if pin[1] not in ("VDD", "VSS")]
    by_edge = collections.defaultdict(list)
    for pin in signals:
        by_edge[edge(width, height, pin[3], pin[4])].append(pin)

    # texture pins: bit i at the same height and on the same layer on both edges
    west = {re.sub(r"^tex_in_", "", pin[0]): pin for pin in by_edge["west"] if pin[0].startswith("tex_in_")}
    east = {re.sub(r"^tex_out_", "", pin[0]): pin for pin in by_edge["east"] if pin[0].startswith("tex_out_")}
    faults = []
    if len(west) != 145 or len(east) != 145:
        faults.append("%d texture inputs on the west edge and %d outputs on the east edge, not 145 each" % (len(west), len(east)))
    for bit in sorted(set(west) | set(east)):
        if bit not in west or bit not in east:
            faults.append("%s is on one edge only" % bit)
        elif abs(west[bit][4] - east[bit][4]) > 0.005 or west[bit][2] != east[bit][2]:
            faults.append("%s at y = %.2f on %s in, y = %.2f on %s out" % (
                bit, west[bit][4], west[bit][2], east[bit][4], east[bit][2]))
    order = sorted(west.values(), key=lambda pin: pin[4])
    expected = ["tex_in_valid"] + ["tex_in_data[%d]" % bit for bit in range(144)]
    if [pin[0] for pin in order] != expected[:len(order)]:
        faults.append("the west edge does not hold tex_in_valid and then tex_in_data[0] to [143] upwards")
    for fault in faults[:10]:
        print("texture pins: %s" % fault)
    print("texture pins: %s" % ("%d faults" % len(faults) if faults else "145 pins at the same height and layer on both edges"))
    if args.expect_failure:
        return 0 if faults else 1
    if faults:
        return 1
    if not args.out:
        parser.error("--out is needed")

    rows = []
    for side, along in (("north", 3), ("south", 3), ("west", 4), ("east", 4)):
        for bus, first, last, count, layers, start, end in runs(by_edge[side], along):
            names = "``%s``" % first if count == 1 else "``%s`` to ``%s``" % (first, last)
            axis = "x" if along == 3 else "y"
            place = "%s = %.2f" % (axis, start) if count == 1 else "%s = %.2f to %.2f" % (axis, start, end)
            rows.append([side, names, str(count), ", ".join(sorted(layers)), place])
    power = collections.Counter((pin[1], edge(width, height, pin[3], pin[4]), pin[2]) for pin in pins if pin[1] in ("VDD", "VSS"))
    for (net, side, layer), count in sorted(power.items()):
        spots = sorted(pin[4] for pin in pins if pin[1] == net and edge(width, height, pin[3], pin[4]) == side)
        rows.append([side, "``%s``" % net, str(count), layer, "y = %.2f to %.2f" % (spots[0], spots[-1])])

    lines = [".. Generated by scripts/pin_table.py (make pin-table) from the routed top of run %s." % args.run,
             "   Edit the script, not this file.", "",
             "Pins of run %s on a die of %.2f x %.2f um, in order along each edge from the west or from the south. "
             "Positions are pin centres in um from the die's south-west corner." % (args.run, width, height), "",
             ".. list-table::", "   :header-rows: 1", "   :widths: 10 44 8 14 24", "",
             "   * - Edge", "     - Pins", "     - Count", "     - Layer", "     - Place"]
    for row in rows:
        lines.append("   * - %s" % row[0])
        lines += ["     - %s" % cell for cell in row[1:]]
    lines.append("")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines))
    print("wrote %s for run %s, %d rows" % (args.out, args.run, len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
