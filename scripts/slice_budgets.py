#!/usr/bin/env python3
"""Write the slice's port budgets with their derivation from the top's placement and their margins in the four contexts."""
import argparse
import collections
import pathlib
import re
import sys

from boundary_timing import judge, port_entries, worse_end
from bus_plan import SLICES, Layout, Library, rst_table
from flat_timing import Unreadable, add_end_arguments, read_ends, worst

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


def margin_text(found):
    value, end = found
    return "%+.3f (%s)" % (value, end)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", help="routed top DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and slice LEF")
    add_end_arguments(parser)
    parser.add_argument("--config", default="signoff/wcb_slice.toml", help="the slice's sign-off configuration")
    parser.add_argument("--title", default="top", help="the top that the table describes, for its text")
    parser.add_argument("--run", required=True, help="name of the run that built the layouts")
    parser.add_argument("--out", help="reStructuredText to write")
    parser.add_argument("--expect-missing", help="pass only if the table can't be written for want of this item")
    args = parser.parse_args()

    try:
        ends = read_ends(args)
        if len(ends) != 2:
            raise Unreadable("the table gives the worse of both ends of the fill, so it needs --unfilled and --grounded")
        for end, timing in ends.items():
            for corner in ("slow", "fast"):
                for name in SLICES:
                    if name not in timing[corner]["latency"] or not any(port["slice"] == name for port in timing[corner]["ports"]):
                        raise Unreadable("%s: no ports of %s at the %s corner" % (timing["files"][corner], name, corner))
        if args.expect_missing:
            raise Unreadable("all four contexts are present at both ends")
        rows, unjudged, exempt = judge(ends, port_entries(args.config))
        if unjudged:
            raise Unreadable("%d ports can't be judged, such as: %s" % (len(unjudged), unjudged[0]))
        layout = Layout(args.def_file, Library(args.lef), wires=False)
    except (OSError, ValueError, TypeError, KeyError, Unreadable) as error:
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
    groups = collections.OrderedDict()
    for row in rows:
        entry = groups.setdefault(base(row["port"]), {"direction": row["direction"], "budget": set(), "bits": set(),
                                                      "rows": collections.defaultdict(list), "place": {}})
        entry["budget"].add(row["budget"])
        entry["bits"].add(row["port"])
        entry["rows"][row["slice"]].append(row)
        found = placement(layout, driven, row["slice"], row["port"], row["direction"])
        if found:
            run, series, registered = found
            kept = entry["place"].setdefault(row["slice"], [0.0, 0, True])
            kept[0] = max(kept[0], run)
            kept[1] = max(kept[1], series)
            kept[2] = kept[2] and registered

    period = ends["unfilled"]["slow"]["period"] - ends["unfilled"]["slow"]["setup_uncertainty"]
    budget_rows = []
    margin_rows = []
    mixed_rows = []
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
        label = "``%s``%s" % (name, "" if len(entry["bits"]) == 1 else " (%d)" % len(entry["bits"]))
        budget_rows.append([label, "in" if entry["direction"] == "input" else "out", budget_text, share, derivation])
        ends_cells = []
        mixed_cells = []
        for slice_name in SLICES:
            mine = entry["rows"].get(slice_name)
            if not mine:
                ends_cells.append("-")
                mixed_cells.append("-")
                continue
            setup = worst([worse_end(row, 0) for row in mine])
            hold = worst([worse_end(row, 1) for row in mine])
            ends_cells.append("%s / %s" % (margin_text(setup), margin_text(hold)))
            mixed_cells.append("%+.3f / %+.3f" % (min(row["mixed"][0] for row in mine), min(row["mixed"][1] for row in mine)))
        margin_rows.append([label] + ends_cells)
        mixed_rows.append([label] + mixed_cells)

    over = sum(1 for row in rows if min(worse_end(row, 0)[0], worse_end(row, 1)[0]) < 0.0)
    mixed_over = sum(1 for row in rows if min(row["mixed"]) < 0.0)
    lines = [".. Generated by scripts/slice_budgets.py (make slice-budgets) from the layouts and flat timing of run %s."
             % args.run, "   Edit the script, not this file.", ""]
    lines.append("Budgets and margins of the slice ports in the %s, run %s. The top's share is estimated from its "
                 "placement as %.1f ns per 100 um of the longest run, %.2f ns per repeater in series, and %.1f ns of "
                 "clock to output for a top register that drives the port or %.1f ns of setup for one that it feeds. "
                 "Where the port meets logic at the top's end, that logic comes on top of the estimate." % (
                     args.title, args.run, WIRE_NS_PER_UM * 100, REPEATER_NS, CLOCK_TO_OUTPUT_NS, SETUP_NS))
    lines.append("")
    lines += rst_table(["Port", "Dir", "Budget (top)", "Slice's share", "Top's share from its placement, farthest context"],
                       [18, 6, 18, 12, 46], budget_rows)
    for reason, names in sorted(exempt.items()):
        lines.append("Not budgeted (%s): %s." % (reason.replace("_", " "), ", ".join("``%s``" % name for name in sorted(names))))
    lines.append("")
    lines.append("A margin is the budget left in flat timing of both routed levels with sign-off's extraction, setup at "
                 "the slow corner and hold at the worse of both corners, so a negative figure is a port over its "
                 "budget. Each figure is the worst bit of the port at the worse of the two ends of the fill, which is "
                 "named: unfilled, or grounded with every fill box tied to ground.")
    lines.append("")
    lines += rst_table(["Port"] + ["``%s`` setup / hold (ns)" % name for name in SLICES], [16, 21, 21, 21, 21], margin_rows)
    lines.append("Floating fill can also slow one side of a path and not the other, which neither end shows. The mixed "
                 "margin bounds that case: setup takes the launch side and the top's data path from the grounded end and "
                 "the capture side from the unfilled end, and hold the other way round. The capture side is the slice's "
                 "mean clock arrival for an input and the clock pin of the top's register at the end of the worst path "
                 "for an output.")
    lines.append("")
    lines += rst_table(["Port"] + ["``%s`` mixed setup / hold (ns)" % name for name in SLICES], [16, 21, 21, 21, 21],
                       mixed_rows)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines))
    for budget_row, margin_row, mixed_row in zip(budget_rows, margin_rows, mixed_rows):
        print("%-24s %-3s %s" % (budget_row[0].replace("``", ""), budget_row[1], "  ".join(margin_row[1:])))
        print("%-24s %-3s %s" % ("", "", "  ".join("mixed %s" % cell for cell in mixed_row[1:])))
    print("wrote %s for run %s, %d ports over budget at one end, %d with the ends mixed" % (args.out, args.run, over, mixed_over))
    return 0


if __name__ == "__main__":
    sys.exit(main())
