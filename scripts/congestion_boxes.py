#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

START = re.compile(r"violation type: (\w+) congestion")
FIELDS = {
    "srcs": re.compile(r"srcs:(.*)"),
    "comment": re.compile(r"comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)"),
    "bbox": re.compile(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer \S+"),
}


def complete(path, first, edge):
    missing = [field for field in FIELDS if field not in edge]
    if missing:
        raise ValueError(f"{path}:{first}: the entry has no {' or '.join(missing)} line")


def read_edges(path):
    """Direction and the srcs, comment and bbox lines of every entry, read into nets, counts and a box in um."""
    edges = []
    first = 0
    with open(path, encoding="ascii") as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            match = START.fullmatch(text)
            if match:
                if edges:
                    complete(path, first, edges[-1])
                edges.append({"direction": match.group(1)})
                first = number
                continue
            field = re.match(r"\w+", text)
            field = field.group(0) if field else ""
            match = FIELDS[field].fullmatch(text) if field in FIELDS else None
            if not edges or not match:
                raise ValueError(f"{path}:{number}: can't read {text[:80]!r}")
            if field in edges[-1]:
                raise ValueError(f"{path}:{number}: second {field} line in the entry of line {first}")
            if field == "srcs":
                value = [word[4:].replace("\\", "") for word in match.group(1).split() if word.startswith("net:")]
            elif field == "comment":
                value = [int(count) for count in match.groups()]
            else:
                try:
                    value = [float(coordinate) for coordinate in match.groups()]
                except ValueError:
                    raise ValueError(f"{path}:{number}: can't read {text[:80]!r}") from None
            edges[-1][field] = value
    if not edges:
        raise ValueError(f"{path}: no congestion entry")
    complete(path, first, edges[-1])
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path, help="global-route congestion report")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="boxes file, 'x1 y1 x2 y2' in um a line")
    parser.add_argument("--nets-prefix", action="append", default=[],
                        help="keep only edges with a source net of this prefix (repeatable)")
    args = parser.parse_args()

    try:
        edges = read_edges(args.report)
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"congestion boxes: cannot run: {error}", file=sys.stderr)
        return 2

    if args.nets_prefix:
        prefixes = tuple(args.nets_prefix)
        edges = [edge for edge in edges if any(net.startswith(prefixes) for net in edge["srcs"])]
    lines = []
    for edge in edges:
        left, bottom, right, top = edge["bbox"]
        capacity, usage, congestion = edge["comment"]
        lines.append(f"{left:.3f} {bottom:.3f} {right:.3f} {top:.3f} # {edge['direction']} capacity {capacity}"
                     f" usage {usage} congestion {congestion}\n")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(lines))
    over = sum(edge["comment"][2] for edge in edges)
    print(f"{args.report}: {len(edges)} edges over capacity written to {args.out}, {over} tracks over in total")
    return 0


if __name__ == "__main__":
    sys.exit(main())
