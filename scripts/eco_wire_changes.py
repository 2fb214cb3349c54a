#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

TOKEN = re.compile(r'\s*("[^"]*"|(?:\\.|[^\s\\])+)', re.S)
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
OPTIONS = {"SHIELDNET", "VPIN", "XTALK", "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "USE",
           "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def split_tokens(line):
    if "\\" not in line and '"' not in line:
        return line.split()
    tokens = []
    position = 0
    end = len(line.rstrip())
    while position < end:
        match = TOKEN.match(line, position)
        if not match:
            raise ValueError(f"can't split {line.strip()[:80]!r}")
        tokens.append(match.group(1))
        position = match.end()
    return tokens


def number(token, previous):
    if token == "*":
        if previous is None:
            raise ValueError("'*' with no point before it")
        return previous
    return int(token)


def segment_points(tokens):
    """Points and rectangle corners of one wiring statement (keyword, layer, points, vias), in DEF units."""
    index = 2
    if tokens[index:index + 1] == ["TAPER"]:
        index += 1
    elif tokens[index:index + 1] == ["TAPERRULE"]:
        index += 2
    if tokens[index:index + 1] == ["STYLE"]:
        index += 2
    points = []
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            if ")" not in tokens[index + 1:index + 5]:
                raise ValueError("'(' with no ')' after the point")
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise ValueError(f"bad point {' '.join(tokens[index:close + 1])}")
            last = (number(values[0], last and last[0]), number(values[1], last and last[1]))
            points.append(last)
            index = close + 1
        elif token == "RECT":
            values = tokens[index + 1:index + 7]
            if last is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                raise ValueError("bad RECT")
            left, bottom, right, top = (int(value) for value in values[1:5])
            points += [(last[0] + left, last[1] + bottom), (last[0] + right, last[1] + top)]
            index += 7
        elif token == "VIRTUAL":
            values = tokens[index + 1:index + 5]
            if len(values) != 4 or values[0] != "(" or values[3] != ")":
                raise ValueError("bad VIRTUAL point")
            last = (number(values[1], last and last[0]), number(values[2], last and last[1]))
            points.append(last)
            index += 5
        elif token == "MASK":
            index += 2
        elif token in ("+", "NEW", ";") or token[0] in "()":
            raise ValueError(f"unexpected {token!r} in wiring")
        else:
            if last is None:
                raise ValueError(f"via {token} before any point")
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTS:
                index += 1
    if not points:
        raise ValueError(f"wiring on {tokens[1]} with no point")
    return points


def parse_net(tokens):
    """Name, connected pins and wiring statements of one net; a wiring statement is a string of its tokens."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise ValueError("a net must start with '-' and a name")
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        close = index + 3
        if tokens[close:close + 2] == ["+", "SYNTHESIZED"]:
            close += 2
        if close >= len(tokens) or tokens[close] != ")":
            raise ValueError(f"net {name}: bad pin {' '.join(tokens[index:index + 6])}")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index = close + 1

    segments = []
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise ValueError(f"net {name}: unexpected {tokens[index]!r}")
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRING:
            start = index
            if start == len(tokens) or tokens[start] in ("NEW", "+"):
                raise ValueError(f"net {name}: + {keyword} with no layer")
            while True:
                index += 1
                if index == len(tokens) or tokens[index] in ("NEW", "+"):
                    statement = [keyword] + tokens[start:index]
                    try:
                        segment_points(statement)
                    except (ValueError, IndexError) as error:
                        raise ValueError(f"net {name}: {' '.join(statement)[:100]}: {error}") from None
                    segments.append(" ".join(statement))
                    if index == len(tokens) or tokens[index] == "+":
                        break
                    start = index + 1
                    if start == len(tokens) or tokens[start] in ("NEW", "+"):
                        raise ValueError(f"net {name}: NEW with no layer")
        elif keyword in OPTIONS:
            while index < len(tokens) and tokens[index] != "+":
                index += 1
        else:
            raise ValueError(f"net {name}: unknown keyword + {keyword}")
    return name, tuple(sorted(pins)), tuple(sorted(segments))


def read_nets(path):
    """Units and nets of the NETS section, one at a time; every line of the section must parse."""
    with open(path, encoding="ascii") as lines:
        units = None
        declared = None
        number = 0
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["NETS"]:
                    declared = int(words[1])
                    break
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: can't read {line.strip()[:80]!r}") from None
        if declared is None:
            raise ValueError(f"{path}: no NETS section")
        if units is None:
            raise ValueError(f"{path}: no UNITS DISTANCE MICRONS before NETS")
        yield units

        count = 0
        statement = []
        first = None
        for number, line in enumerate(lines, number + 1):
            if not statement and line.split() == ["END", "NETS"]:
                if count != declared:
                    raise ValueError(f"{path}: NETS declares {declared} nets and holds {count}")
                return
            try:
                tokens = split_tokens(line)
            except ValueError as error:
                raise ValueError(f"{path}:{number}: {error}") from None
            for token in tokens:
                if first is None:
                    first = number
                if token != ";":
                    statement.append(token)
                    continue
                try:
                    yield parse_net(statement)
                except ValueError as error:
                    raise ValueError(f"{path}:{first}-{number}: {error}") from None
                count += 1
                statement = []
                first = None
        raise ValueError(f"{path}: the file ends inside NETS (line {number}, no END NETS)")


def changed_wiring(start_segments, eco_segments):
    start_count = collections.Counter(start_segments)
    eco_count = collections.Counter(eco_segments)
    return list((start_count - eco_count).elements()), list((eco_count - start_count).elements())


def bounding_box(segments):
    points = [point for segment in segments for point in segment_points(segment.split())]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def compare(start_path, eco_path):
    start_nets = {}
    start_reader = read_nets(start_path)
    units = next(start_reader)
    for name, pins, segments in start_reader:
        if name in start_nets:
            raise ValueError(f"{start_path}: net {name} appears twice")
        start_nets[name] = (pins, segments)

    eco_reader = read_nets(eco_path)
    eco_units = next(eco_reader)
    if eco_units != units:
        raise ValueError(f"UNITS DISTANCE MICRONS {units} in {start_path} but {eco_units} in {eco_path}")
    counts = collections.Counter()
    seen = set()
    moved = []
    for name, pins, segments in eco_reader:
        if name in seen:
            raise ValueError(f"{eco_path}: net {name} appears twice")
        seen.add(name)
        if name not in start_nets:
            counts["own"] += 1
            counts["bare"] += not segments
            continue
        start_pins, start_segments = start_nets.pop(name)
        counts["no_routing"] += not start_segments and not segments
        if pins != start_pins:
            counts["touched"] += 1
            counts["bare"] += not segments
        elif start_segments and not segments:
            counts["unrouted"] += 1
        elif segments != start_segments:
            counts["moved"] += 1
            moved.append((name,) + changed_wiring(start_segments, segments))
        else:
            counts["unchanged"] += 1
    counts["removed"] = len(start_nets)
    return units, counts, moved, sorted(start_nets), len(seen)


def changed_boxes(units, moved):
    """Name, bounding box of the changed wiring in um and the statement counts before and after, per moved net."""
    boxes = []
    for name, start_only, eco_only in moved:
        left, bottom, right, top = (value / units for value in bounding_box(start_only + eco_only))
        boxes.append((name, left, bottom, right, top, len(start_only), len(eco_only)))
    return boxes


def report(args, units, counts, moved, removed, eco_total):
    lines = [f"{key} {counts[key]}" for key in ("own", "touched", "moved", "unrouted", "unchanged", "removed")]
    lines.append(f"rerouted {counts['own'] + counts['touched'] + counts['moved']}")
    lines.append(f"no_routing {counts['no_routing']}")
    lines.append("")
    lines.append(f"start {args.start}")
    lines.append(f"eco {args.eco}")
    before = counts["touched"] + counts["moved"] + counts["unrouted"] + counts["unchanged"] + counts["removed"]
    lines.append(f"{before} nets before the ECO and {eco_total} after it, SPECIALNETS not read")
    lines.append("Rerouted counts the own, touched and moved nets. Unrouted nets keep their pins and lose all wiring,"
                 " and nets with no routing in either DEF are counted as touched or unchanged.")
    lines.append(f"{counts['bare']} own or touched nets have no wiring after the ECO")
    own_touched = counts["own"] + counts["touched"]
    if own_touched:
        lines.append(f"{counts['moved']} release wires moved for {own_touched} own and touched nets,"
                     f" {counts['moved'] / own_touched:.2f} per net")

    lines += ["", "removed nets"] + [f"  {name}" for name in removed] if removed else ["", "removed nets: none"]

    layers = collections.defaultdict(lambda: [0, 0])
    for name, start_only, eco_only in moved:
        for side, segments in ((0, start_only), (1, eco_only)):
            for segment in segments:
                layers[segment.split()[1]][side] += 1
    tiles = collections.Counter()
    boxes = changed_boxes(units, moved)
    for name, left, bottom, right, top, _, _ in boxes:
        tiles[(int((left + right) / 2 // args.tile), int((bottom + top) / 2 // args.tile))] += 1

    lines += ["", "changed wiring statements of moved nets by layer (only before the ECO, only after it)"]
    for layer in sorted(layers):
        lines.append(f"  layer {layer} before {layers[layer][0]} after {layers[layer][1]}")
    lines += ["", f"moved nets by {args.tile:g} um tile, at the centre of their changed wiring, most first"]
    for (column, row), count in tiles.most_common(args.list):
        lines.append(f"  tile x {column * args.tile:g}-{(column + 1) * args.tile:g} y {row * args.tile:g}-"
                     f"{(row + 1) * args.tile:g} um nets {count}")
    lines += ["", f"first {min(args.list, len(boxes))} of {len(boxes)} moved nets, bounding box of the changed wiring in um"]
    for name, left, bottom, right, top, before, after in boxes[:args.list]:
        lines.append(f"  net {name} box {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} before {before} after {after}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, type=pathlib.Path, help="routed DEF that the ECO started from")
    parser.add_argument("--eco", required=True, type=pathlib.Path, help="routed DEF that the ECO wrote")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--list", type=int, default=20, help="moved nets and tiles to list")
    parser.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    parser.add_argument("--boxes", type=pathlib.Path, help="write each moved net's box as 'x1 y1 x2 y2' in um")
    args = parser.parse_args()
    if args.tile <= 0 or args.list < 0:
        parser.error("--tile must be positive and --list not negative")

    try:
        units, counts, moved, removed, eco_total = compare(args.start, args.eco)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"eco wire changes: cannot run: {error}", file=sys.stderr)
        return 2

    text = report(args, units, counts, moved, removed, eco_total)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    if args.boxes:
        args.boxes.parent.mkdir(parents=True, exist_ok=True)
        args.boxes.write_text("".join(f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f} # {name}\n"
                                      for name, left, bottom, right, top, _, _ in changed_boxes(units, moved)))
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
