#!/usr/bin/env python3
"""Capacitance that the metal fill adds to a level's clock nets.

Reads the routed DEF for the nets marked USE CLOCK, and the total capacitance of each from the unfilled and the
grounded copy's SPEF of make fill-timing. A clock net missing from either SPEF, or a SPEF without a *C_UNIT of
1 PF, stops the script, so that no figure leaves a net out.
"""
import argparse
import re
import sys


def clock_nets(def_path):
    nets, name, inside = set(), None, False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = start.group(1)
            if name and "+ USE CLOCK" in line:
                nets.add(name.replace("\\", ""))
    if not inside:
        sys.exit(f"clock_net_cap: no NETS section in {def_path}")
    return nets


def net_caps(spef_path):
    names, caps, unit = {}, {}, None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif re.match(r"\*\d+\s", line) and not caps:
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"clock_net_cap: unparsed line in {spef_path}: {line.strip()}")
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = float(fields[2])
    if unit != ["1", "PF"]:
        sys.exit(f"clock_net_cap: {spef_path} has *C_UNIT {unit}, not 1 PF")
    return caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--unfilled", required=True, help="SPEF of the unfilled copy")
    parser.add_argument("--filled", required=True, help="SPEF of the copy with the fill grounded")
    args = parser.parse_args()
    nets = clock_nets(args.def_path)
    if not nets:
        sys.exit(f"clock_net_cap: no clock nets in {args.def_path}")
    unfilled, filled = net_caps(args.unfilled), net_caps(args.filled)
    missing = sorted(net for net in nets if net not in unfilled or net not in filled)
    if missing:
        sys.exit(f"clock_net_cap: {len(missing)} clock nets missing from a SPEF, first {missing[0]}")
    base = sum(unfilled[net] for net in nets)
    added = {net: filled[net] - unfilled[net] for net in nets}
    worst = max(added, key=added.get)
    print(f"{args.level:13s} {len(nets)} clock nets, {base:.3f} pF unfilled, +{sum(added.values()):.3f} pF with the "
          f"fill ({100 * sum(added.values()) / base:.2f}%), most on {worst} (+{1000 * added[worst]:.1f} fF)")


if __name__ == "__main__":
    main()
