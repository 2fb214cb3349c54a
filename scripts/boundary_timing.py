#!/usr/bin/env python3
"""Hold the top's timing at each slice port to the budget that the slice was timed against."""
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

from flat_timing import Unreadable, Verdict, read_pending, read_results, show


def port_entries(path):
    """The slice's [[timing.port]] entries of the functional mode, in their order."""
    entries = []
    for entry in tomllib.loads(pathlib.Path(path).read_text()).get("timing", {}).get("port", []):
        if "func" in entry.get("modes", ["func"]):
            entries.append(entry)
    if not entries:
        raise Unreadable("%s: no [[timing.port]] entry for the functional mode" % path)
    return entries


def budgeted(entries, port, direction):
    """Whether the first entry that matches the port gives it a delay in its direction."""
    name = re.sub(r"\[\d+\]$", "", port)
    for entry in entries:
        if fnmatch.fnmatchcase(name, entry["name"]) or fnmatch.fnmatchcase(port, entry["name"]):
            return ("%s_ns" % direction) in entry
    return False


def margins(port, corner):
    """Setup and hold margins in ns against the slice's budget; positive is inside it."""
    latency = corner["latency"][port["slice"]]
    if latency is None or None in (port["max"], port["min"], port["budget_max"], port["budget_min"]):
        return None, None
    if port["direction"] == "input":
        setup = port["budget_max"] - (port["max"] - latency)
        hold = (port["min"] - latency) - port["budget_min"]
    else:
        # For an output the session gives the times that the top requires at the slice's driver.
        setup = port["budget_max"] - ((corner["period"] - corner["setup_uncertainty"]) - (port["max"] - latency))
        hold = (latency - port["budget_min"] + corner["hold_uncertainty"]) - port["min"]
    return setup, hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="flat results of the slow corner")
    parser.add_argument("--fast", required=True, help="flat results of the fast corner")
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--name", default="boundary-timing", help="the check's name, which open items are keyed by")
    parser.add_argument("--show", type=int, default=10, help="worst ports to list")
    parser.add_argument("--margins", help="also write every judged port's setup and hold margin to this file")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    args = parser.parse_args()

    try:
        slow = read_results(args.slow, "slow")
        fast = read_results(args.fast, "fast")
        entries = port_entries(args.config)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, Unreadable) as error:
        print("boundary timing can't be judged: %s" % error)
        return 0 if args.expect_failure else 1
    verdict = Verdict(args.name, read_pending(args.pending))

    # both corners list the same ports
    def key(port):
        return (port["slice"], port["port"])
    fast_ports = {key(port): port for port in fast["ports"]}
    rows = []
    unjudged = []
    exempt = {}
    for port in slow["ports"]:
        twin = fast_ports.pop(key(port), None)
        if port["exempt"]:
            exempt.setdefault(port["exempt"], set()).add(port["port"])
            if budgeted(entries, port["port"], port["direction"]) and port["exempt"] != "case_analysis":
                unjudged.append("%s/%s has a budget in the configuration but none in the constraints" % key(port))
            continue
        if twin is None or twin["exempt"]:
            unjudged.append("%s/%s is missing at the fast corner" % key(port))
            continue
        setup, hold_slow = margins(port, slow)
        hold_fast = margins(twin, fast)[1]
        if None in (setup, hold_slow, hold_fast):
            unjudged.append("%s/%s has no path or no budget" % key(port))
            continue
        rows.append((port["slice"], port["port"], port["direction"], setup, min(hold_slow, hold_fast)))
    unjudged += ["%s/%s is missing at the slow corner" % name for name in fast_ports]
    unjudged += ["%s has no timed port" % name for name in sorted(slow["latency"]) if name not in {row[0] for row in rows}]

    clocks = "propagated clocks" if slow["clock_tree"] and fast["clock_tree"] else "ideal clocks, no tree yet"
    print("%-22s slow and fast, %s; a margin is the budget left, in ns" % ("corners", clocks))
    for reason in sorted(exempt):
        print("%-22s %s: %s" % ("not budgeted", reason.replace("_", " "), " ".join(sorted(exempt[reason]))))
    slices = sorted(slow["latency"])
    print("%-22s %s" % ("slice", " ".join("%16s" % name for name in slices)))
    print("%-22s %s" % ("", " ".join("%16s" % "setup  hold" for name in slices)))
    groups = sorted({re.sub(r"\[\d+\]$", "", row[1]) for row in rows})
    for group in groups:
        cells = []
        for name in slices:
            mine = [row for row in rows if row[0] == name and re.sub(r"\[\d+\]$", "", row[1]) == group]
            cells.append("%8s%8s" % (show(min(row[3] for row in mine)), show(min(row[4] for row in mine))) if mine else "%16s" % "-")
        print("%-22s %s" % (group, " ".join(cells)))

    if args.margins:
        with open(args.margins, "w") as table:
            table.write("# slice port direction setup_margin_ns hold_margin_ns\n")
            for row in sorted(rows):
                table.write("%s %s %s %.4f %.4f\n" % row)

    late = sorted((row for row in rows if row[3] < 0.0), key=lambda row: row[3])
    early = sorted((row for row in rows if row[4] < 0.0), key=lambda row: row[4])
    for row in late[:args.show]:
        print("%-22s %s/%s (%s) setup margin %s ns" % ("over budget", row[0], row[1], row[2], show(row[3])))
    for row in early[:args.show]:
        print("%-22s %s/%s (%s) hold margin %s ns" % ("under budget", row[0], row[1], row[2], show(row[4])))

    verdict.result("ports", not unjudged, "%d ports in %d contexts judged%s" % (
        len(rows), len(slices), (", " + "; ".join(unjudged[:3])) if unjudged else ""))
    if rows:
        worst_setup = min(rows, key=lambda row: row[3])
        worst_hold = min(rows, key=lambda row: row[4])
        verdict.result("setup", worst_setup[3] >= 0.0, "%d ports over budget, worst %s ns at %s/%s" % (
            len(late), show(worst_setup[3]), worst_setup[0], worst_setup[1]))
        verdict.result("hold", worst_hold[4] >= 0.0, "%d ports under budget, worst %s ns at %s/%s" % (
            len(early), show(worst_hold[4]), worst_hold[0], worst_hold[1]))
    return verdict.finish(args.expect_failure)


if __name__ == "__main__":
    sys.exit(main())
