#!/usr/bin/env python3
"""Check that the listed nets carry the same wiring in two DEF files."""
import argparse
import sys

from eco_wire_changes import read_nets


def wiring(path, names):
    found = {}
    reader = read_nets(path)
    next(reader)
    for name, pins, segments in reader:
        if name in names:
            found[name] = segments
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expected", required=True, help="DEF whose wiring of the nets is wanted")
    parser.add_argument("--actual", required=True, help="DEF to hold to it")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    args = parser.parse_args()
    try:
        with open(args.nets) as lines:
            names = {line.strip() for line in lines if line.strip()}
        expected = wiring(args.expected, names)
        actual = wiring(args.actual, names)
    except (OSError, ValueError) as error:
        print("wiring match can't run: %s" % error)
        return 1
    faults = []
    for name in sorted(names):
        if name not in expected or name not in actual:
            faults.append("%s is missing from %s" % (name, args.expected if name not in expected else args.actual))
        elif not expected[name]:
            faults.append("%s has no wiring in %s" % (name, args.expected))
        elif expected[name] != actual[name]:
            faults.append("%s is wired differently" % name)
    for fault in faults[:20]:
        print("mismatch  %s" % fault)
    print("wiring match %s: %d nets, %d differ" % ("fails" if faults else "passes", len(names), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
