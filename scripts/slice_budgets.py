#!/usr/bin/env python3
"""Write the slice's port budgets with their derivation from the top's placement and their margins in the four contexts."""
import argparse
import collections
import pathlib
import re
import sys

from boundary_timing import margins
from bus_plan import SLICES, Layout, Library, rst_table
from flat_timing import Unreadable, read_results

# the estimate of the top's share: wire, repeaters, and the register at the top's end
WIRE_NS_PER_UM = 0.001
REPEATER_NS = 0.15
CLOCK_TO_OUTPUT_NS = 0.6
SETUP_NS = 0.3


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def placement(layout, driven, slice_name, port, direction):
    """Longest run, most repeaters in series and the far end's kind for one slice pin in the top's placement."""
    if direction == "input":
        root, cells, _ = layout.trace((slice_name, port))
        if root is None:
            return None
        ends = [(root, cells)]
    else:
        ends = driven.get((slice_name, port))
        if not ends:
            return None
    here = layout.location(slice_name, port)
    run = 0.0
    series = 0
    registered = True
    for (comp, pin), cells in ends:
        there = layout.location(comp, pin)
        if here and there:
            run = max(run, abs(here[0] - there[0]) + abs(here[1] - there[1]))
        series = max(series, sum(1 for cell in cells if layout.kind(cell) == "repeater"))
        registered = registered and comp != "PIN" and layout.kind(comp) == "register"
    return run, series, registered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="routed top DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and slice LEF")
    parser.add_argument("--slow", required=True, help="flat timing results of the slow corner")
    parser.add_argument("--fast", required=True, help="flat timing results of the fast corner")
    parser.add_argument("--run", required=True, help="name of the run that built the layouts")
    parser.add_argument("--out", help="reStructuredText to write")
    parser.add_argument("--expect-missing", help="pass only if the table can't be written for want of this item")
    args = parser.parse_args()

    try:
        slow = read_results(args.slow, "slow")
        fast = read_results(args.fast, "fast")
        for name in SLICES:
            for corner, results in (("slow", slow), ("fast", fast)):
                if name not in results["latency"] or not any(port["slice"] == name for port in results["ports"]):
                    raise Unreadable("%s: no ports of %s at the %s corner" % (getattr(args, corner), name, corner))
        if args.expect_missing:
            raise Unreadable("all four contexts are present")
        layout = Layout(args.def_file, Library(args.lef), wires=False)
    except (OSError, ValueError, TypeError, Unreadable) as error:
        print("slice budgets can't be written: %s" % error)
        if args.expect_missing:
            if args.expect_missing in str(error):
                print("the bad case failed on its missing %s, as it must" % args.expect_missing)
                return 0
            print("the bad case failed, but not on its missing %s" % args.expect_missing)
        return 1
    if not args.out:
        parser.error("--out is needed")

    driven = collections.defaultdict(list)
    for sink in layout.sinks():
        if sink[0] not in SLICES:
            root, cells, _ = layout.trace(sink)
            if root and root[0] in SLICES:
                driven[root].append((sink, cells))
    fast_ports = {(port["slice"], port["port"]): port for port in fast["ports"]}
    groups = collections.OrderedDict()
    exempt = collections.defaultdict(set)
    for port in slow["ports"]:
        if port["exempt"]:
            exempt[port["exempt"]].add(base(port["port"]))
            continue
        twin = fast_ports.get((port["slice"], port["port"]))
        setup, hold_slow = margins(port, slow)
        hold_fast = margins(twin, fast)[1] if twin else None
        if None in (setup, hold_slow, hold_fast):
            print("slice budgets can't be written: %s/%s has no path or no budget" % (port["slice"], port["port"]))
            return 1
        entry = groups.setdefault(base(port["port"]), {"direction": port["direction"], "budget": set(), "bits": set(),
                                                       "margins": {}, "place": {}})
        entry["budget"].add((port["budget_max"], port["budget_min"]))
        entry["bits"].add(port["port"])
        worst = entry["margins"].setdefault(port["slice"], [setup, min(hold_slow, hold_fast)])
        worst[0] = min(worst[0], setup)
        worst[1] = min(worst[1], hold_slow, hold_fast)
        found = placement(layout, driven, port["slice"], port["port"], port["direction"])
        if found:
            run, series, registered = found
            kept = entry["place"].setdefault(port["slice"], [0.0, 0, True])
            kept[0] = max(kept[0], run)
            kept[1] = max(kept[1], series)
            kept[2] = kept[2] and registered

    period = slow["period"] - slow["setup_uncertainty"]
    rows = []
    for name, entry in sorted(groups.items(), key=lambda item: (item[1]["direction"], item[0])):
        budgets = sorted(entry["budget"])
        budget_text = "; ".join("%.1f ns (hold %.1f ns)" % budget if budget[1] else "%.1f ns" % budget[0]
                                for budget in budgets)
        share = "; ".join("%.2f ns" % (period - budget[0]) for budget in budgets)
        farthest = max(entry["place"].items(), key=lambda item: item[1][0]) if entry["place"] else None
        if farthest:
            where, (run, series, registered) = farthest
            register = CLOCK_TO_OUTPUT_NS if entry["direction"] == "input" else SETUP_NS
            estimate = WIRE_NS_PER_UM * run + REPEATER_NS * series + register
            derivation = "%.0f um, %d repeater%s%s (``%s``): %.2f ns" % (
                run, series, "" if series == 1 else "s", "" if registered else ", logic at the top's end", where, estimate)
        else:
            derivation = "no wire in the top"
        cells = ["%+.2f / %+.2f" % tuple(entry["margins"][slice_name]) if slice_name in entry["margins"] else "-"
                 for slice_name in SLICES]
        rows.append(["``%s``%s" % (name, "" if len(entry["bits"]) == 1 else " (%d)" % len(entry["bits"])),
                     "in" if entry["direction"] == "input" else "out", budget_text, share, derivation] + cells)

    misses = sum(1 for entry in groups.values() for setup, hold in entry["margins"].values() if min(setup, hold) < 0.0)
    lines = [".. Generated by scripts/slice_budgets.py (make slice-budgets) from the routed layouts and flat timing",
             "   of run %s. Edit the script, not this file." % args.run, ""]
    lines.append("Budgets and margins of run %s. The top's share is estimated from its placement as %.1f ns per "
                 "100 um of the longest run, %.2f ns per repeater in series, and %.1f ns of clock to output for a top "
                 "register that drives the port or %.1f ns of setup for one that it feeds. Where the port meets "
                 "logic at the top's end, that logic comes on top of the estimate. A margin is the budget left in "
                 "flat timing of both routed levels, setup at the slow corner and hold at the worse of both corners, "
                 "so a negative figure is a port over its budget." % (
                     args.run, WIRE_NS_PER_UM * 100, REPEATER_NS, CLOCK_TO_OUTPUT_NS, SETUP_NS))
    lines.append("")
    lines += rst_table(["Port", "Dir", "Budget (top)", "Slice's share", "Top's share from its placement, farthest context"]
                       + ["``%s`` setup / hold" % name for name in SLICES], [14, 5, 11, 9, 25, 9, 9, 9, 9], rows)
    for reason, names in sorted(exempt.items()):
        lines.append("Not budgeted (%s): %s." % (reason.replace("_", " "), ", ".join("``%s``" % name for name in sorted(names))))
    lines.append("")
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines))
    for row in rows:
        print("%-26s %-3s %-22s %s" % (row[0].replace("``", ""), row[1], row[2], "  ".join(row[5:])))
    print("wrote %s for run %s, %d port contexts over budget" % (args.out, args.run, misses))
    return 0


if __name__ == "__main__":
    sys.exit(main())
