#!/usr/bin/env python3
"""Hold a routed level to zero router violations and to non-negative final slack.

A miss passes only where signoff/pending lists it (keys route-LEVEL-drc, route-LEVEL-setup, route-LEVEL-hold).
A report that is missing or holds a line that cannot be read fails.
"""
import argparse
import collections
import pathlib
import re
import sys

VIOLATION = re.compile(r"violation type: (.+)")
SOURCES = re.compile(r"\s+srcs:( \S+)*\s*")
BOX = re.compile(r"\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)")
SLACK = re.compile(r"slack (\S+) (setup|hold) (slow|typ|fast) (-?\d+\.\d+)")


def read_violations(path):
    """Count the router's violations by rule and layer."""
    counts = collections.Counter()
    rule = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if match := VIOLATION.fullmatch(line):
            rule = match.group(1)
        elif SOURCES.fullmatch(line) and rule:
            continue
        elif (match := BOX.fullmatch(line)) and rule:
            counts[(rule, match.group(5))] += 1
            rule = None
        else:
            raise ValueError(f"{path}:{number}: unreadable line: {line.strip()[:80]}")
    if rule:
        raise ValueError(f"{path}: the last violation has no place")
    return counts


def read_slack(path, stage):
    """The worst setup slack at the slow corner and the worst hold slack at the fast corner."""
    found = {}
    for line in path.read_text().splitlines():
        if match := SLACK.fullmatch(line.strip()):
            if match.group(1) == stage:
                found[(match.group(2), match.group(3))] = float(match.group(4))
    missing = [f"{check} at {corner}" for check, corner in (("setup", "slow"), ("hold", "fast")) if (check, corner) not in found]
    if missing:
        raise ValueError(f"{path}: no {stage} slack for {', '.join(missing)}")
    return found[("setup", "slow")], found[("hold", "fast")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--violations", required=True, type=pathlib.Path, help="the router's violation report")
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="the flow's final timing report")
    parser.add_argument("--stage", default="final", help="stage whose slack lines are read")
    parser.add_argument("--pending", type=pathlib.Path, help="open items; a listed miss is reported as open")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    args = parser.parse_args()

    pending = set()
    if args.pending:
        for line in args.pending.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])

    try:
        violations = read_violations(args.violations)
        setup, hold = read_slack(args.timing, args.stage)
    except (OSError, ValueError) as error:
        print(f"route gate {args.level}: cannot run: {error}")
        return 2

    total = sum(violations.values())
    worst = ", ".join(f"{count} {rule} on {layer}" for (rule, layer), count in violations.most_common(5))
    results = [
        ("drc", total == 0, f"{total} router violations" + (f" ({worst})" if total else "")),
        ("setup", setup >= 0, f"worst setup slack {setup:.3f} ns at the slow corner"),
        ("hold", hold >= 0, f"worst hold slack {hold:.3f} ns at the fast corner"),
    ]
    misses = 0
    for name, passed, detail in results:
        key = f"route-{args.level}-{name}"
        listed = key in pending
        if passed and listed:
            print(f"{name:6} MISS  {detail}; listed as open under {key}, which must be removed")
            misses += 1
        elif passed:
            print(f"{name:6} pass  {detail}")
        elif listed:
            print(f"{name:6} open  {detail} ({key})")
        else:
            print(f"{name:6} MISS  {detail}")
            misses += 1

    if args.expect_failure:
        if misses == 0:
            print("the bad case passed every check")
            return 1
        print(f"the bad case missed {misses} checks, as it must")
        return 0
    print(f"route gate {args.level}: {misses} checks missed")
    return 1 if misses else 0


sys.exit(main())
