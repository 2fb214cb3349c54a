#!/usr/bin/env python3
"""Hold the top's timing at each slice port to the budget that the slice was timed against."""
import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

from flat_timing import Unreadable, Verdict, add_end_arguments, read_ends, read_pending, show, worst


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


def mixed_margins(port_u, corner_u, port_g, corner_g, setup_side):
    """(setup, hold) of one corner with the launch side and data of one end against the capture side of the other,
    or a text of what is missing; setup only where setup_side is set."""
    name = port_u["slice"]
    setup_u, hold_u = margins(port_u, corner_u)
    setup_g, hold_g = margins(port_g, corner_g)
    if None in (setup_u, hold_u, setup_g, hold_g):
        return "%s/%s has no path or no budget at one end" % (name, port_u["port"])
    # The capture side of an input is the slice's mean clock arrival, that of an output the top register's clock pin.
    if port_u["direction"] == "input":
        setup = port_g["budget_max"] - (port_g["max"] - corner_u["latency"][name])
        hold = (port_u["min"] - corner_g["latency"][name]) - port_u["budget_min"]
        return setup, hold
    hold = branch_margin(port_u, corner_u, corner_g, "min")
    if isinstance(hold, str):
        return hold
    setup = None
    if setup_side:
        setup = branch_margin(port_g, corner_u, corner_g, "max")
        if isinstance(setup, str):
            return setup
    return setup, hold


def branch_margin(port, unfilled, grounded, side):
    """An output's mixed margin on one side: for each of its worst paths the margin at the launch end (grounded for
    setup, unfilled for hold) less how much later the capture clock arrives below the pin where it leaves the slice's
    clock path at the other end; paths past the listed ones take the largest shift of any clock pin."""
    name = (port["slice"], port["port"], side)
    base = grounded if side == "max" else unfilled
    if None in (unfilled["nodes"], grounded["nodes"], base["portpaths"]):
        return "no clock tree arrivals or output paths beside the results for %s/%s %s" % name
    entry = base["portpaths"].get(name)
    if entry is None or entry["count"] is None or not entry["paths"]:
        return "no paths listed for %s/%s %s" % name
    column = 0 if side == "max" else 1
    shifts = {pin: grounded["nodes"][pin][column] - times[column]
              for pin, times in unfilled["nodes"].items() if pin in grounded["nodes"]}
    widest = max(shifts.values()) - min(0.0, min(shifts.values()))
    latency = base["latency"][port["slice"]]

    def margin(required):
        if side == "max":
            return port["budget_max"] - ((base["period"] - base["setup_uncertainty"]) - (required - latency))
        return (latency - port["budget_min"] + base["hold_uncertainty"]) - required

    found = []
    for path in entry["paths"]:
        if path is None:
            return "%s/%s %s: a worst path without its capture pin or branch pin" % name
        required, capture, branch = path
        if capture is None:
            found.append(margin(required))
            continue
        if capture not in shifts or branch not in shifts:
            return "%s/%s %s: no arrival at both ends for %s or %s" % (name + (capture, branch))
        found.append(margin(required) - (shifts[capture] - shifts[branch]))
    if entry["count"] >= 50:
        found.append(margin(entry["paths"][-1][0]) - widest)
    return min(found)


def judge(ends, entries):
    """Every budgeted port with its margins at each end and, with both ends, mixed; and what could not be judged."""
    names = list(ends)
    first = ends[names[0]]

    def key(port):
        return (port["slice"], port["port"])
    lookup = {(end, corner): {key(port): port for port in ends[end][corner]["ports"]}
              for end in names for corner in ("slow", "fast")}
    rows = []
    unjudged = []
    exempt = {}
    for port in first["slow"]["ports"]:
        twins = {(end, corner): lookup[(end, corner)].pop(key(port), None) for end in names for corner in ("slow", "fast")}
        if port["exempt"]:
            exempt.setdefault(port["exempt"], set()).add(port["port"])
            if budgeted(entries, port["port"], port["direction"]) and port["exempt"] != "case_analysis":
                unjudged.append("%s/%s has a budget in the configuration but none in the constraints" % key(port))
            continue
        for end in names:
            for corner in ("slow", "fast"):
                twin = twins.pop((end, corner))
                if twin is None or twin["exempt"]:
                    unjudged.append("%s/%s is missing at %s" % (key(port) + (" ".join(
                        part for part in (end if end != "one" else "", corner) if part),)))
                else:
                    twins[(end, corner)] = twin
        if len(twins) < 2 * len(names):
            continue
        row = {"slice": port["slice"], "port": port["port"], "direction": port["direction"], "ends": {},
               "budget": (port["budget_max"], port["budget_min"])}
        for end in names:
            setup, hold_slow = margins(twins[(end, "slow")], ends[end]["slow"])
            hold_fast = margins(twins[(end, "fast")], ends[end]["fast"])[1]
            if None in (setup, hold_slow, hold_fast):
                unjudged.append("%s/%s has no path or no budget" % key(port))
                break
            row["ends"][end] = (setup, min(hold_slow, hold_fast))
        else:
            if len(names) == 2:
                found = [mixed_margins(twins[("unfilled", corner)], ends["unfilled"][corner],
                                       twins[("grounded", corner)], ends["grounded"][corner], corner == "slow")
                         for corner in ("slow", "fast")]
                missing = [item for item in found if isinstance(item, str)]
                if missing:
                    unjudged.append(missing[0])
                    continue
                row["mixed"] = (found[0][0], min(found[0][1], found[1][1]))
            rows.append(row)
    for end in names:
        for corner in ("slow", "fast"):
            unjudged += ["%s/%s is missing from the first end's slow results" % name for name in lookup[(end, corner)]]
    unjudged += ["%s has no timed port" % name for name in sorted(first["slow"]["latency"])
                 if name not in {row["slice"] for row in rows}]
    return rows, unjudged, exempt


def worse_end(row, side):
    """(margin, end) of the worse end for setup (side 0) or hold (side 1)."""
    return worst([(margins[side], end) for end, margins in row["ends"].items()])


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    add_end_arguments(parser)
    parser.add_argument("--config", required=True, help="the slice's sign-off configuration")
    parser.add_argument("--top", default="the top", help="the top that the results describe")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--name", default="boundary-timing", help="the check's name, which open items are keyed by")
    parser.add_argument("--show", type=int, default=10, help="worst ports to list")
    parser.add_argument("--margins", help="also write every judged port's setup and hold margin to this file")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    parser.add_argument("--expect-miss", action="append", default=[], help="with --expect-failure, a check that must miss")
    args = parser.parse_args()

    try:
        ends = read_ends(args)
        entries = port_entries(args.config)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, Unreadable) as error:
        print("boundary timing can't be judged: %s" % error)
        return 0 if args.expect_failure else 1
    verdict = Verdict(args.name, read_pending(args.pending))
    rows, unjudged, exempt = judge(ends, entries)
    names = list(ends)
    both = len(names) == 2

    first = ends[names[0]]
    trees = all(ends[end][corner]["clock_tree"] for end in names for corner in ("slow", "fast"))
    print("%-22s %s, slow and fast, %s%s; a margin is the budget left, in ns" % (
        "timing", args.top, "propagated clocks" if trees else "ideal clocks, no tree yet",
        ", the worse of the unfilled (u) and grounded (g) end, and the ends mixed" if both else ""))
    for reason in sorted(exempt):
        print("%-22s %s: %s" % ("not budgeted", reason.replace("_", " "), " ".join(sorted(exempt[reason]))))
    slices = sorted(first["slow"]["latency"])
    width = 33 if both else 16
    print("%-22s %s" % ("slice", " ".join("%*s" % (width, name) for name in slices)))
    print("%-22s %s" % ("", " ".join("%*s" % (width, "setup    hold" + ("  mixed setup  hold" if both else "")) for name in slices)))
    for group in sorted({base(row["port"]) for row in rows}):
        cells = []
        for name in slices:
            mine = [row for row in rows if row["slice"] == name and base(row["port"]) == group]
            if not mine:
                cells.append("%*s" % (width, "-"))
                continue
            setup = worst([worse_end(row, 0) for row in mine])
            hold = worst([worse_end(row, 1) for row in mine])
            text = "%8s%s%8s%s" % (show(setup[0]), setup[1][0] if both else "", show(hold[0]), hold[1][0] if both else "")
            if both:
                text += " %+7.3f%+7.3f" % (min(row["mixed"][0] for row in mine), min(row["mixed"][1] for row in mine))
            cells.append("%*s" % (width, text))
        print("%-22s %s" % (group, " ".join(cells)))

    if args.margins:
        with open(args.margins, "w") as table:
            table.write("# slice port direction setup_margin_ns hold_margin_ns\n")
            for row in sorted(rows, key=lambda row: (row["slice"], row["port"], row["direction"])):
                table.write("%s %s %s %.4f %.4f\n" % (row["slice"], row["port"], row["direction"],
                                                      worse_end(row, 0)[0], worse_end(row, 1)[0]))

    def place(row):
        return "%s/%s (%s)" % (row["slice"], row["port"], row["direction"])

    def tag(end):
        return "" if end == "one" else ", %s" % end
    late = sorted((row for row in rows if worse_end(row, 0)[0] < 0.0), key=lambda row: worse_end(row, 0)[0])
    early = sorted((row for row in rows if worse_end(row, 1)[0] < 0.0), key=lambda row: worse_end(row, 1)[0])
    for row in late[:args.show]:
        print("%-22s %s setup margin %s ns%s" % ("over budget", place(row), show(worse_end(row, 0)[0]), tag(worse_end(row, 0)[1])))
    for row in early[:args.show]:
        print("%-22s %s hold margin %s ns%s" % ("under budget", place(row), show(worse_end(row, 1)[0]), tag(worse_end(row, 1)[1])))
    mixed_late = sorted((row for row in rows if both and row["mixed"][0] < 0.0), key=lambda row: row["mixed"][0])
    mixed_early = sorted((row for row in rows if both and row["mixed"][1] < 0.0), key=lambda row: row["mixed"][1])
    for row in mixed_late[:args.show]:
        print("%-22s %s setup margin %s ns" % ("over budget, mixed", place(row), show(row["mixed"][0])))
    for row in mixed_early[:args.show]:
        print("%-22s %s hold margin %s ns" % ("under budget, mixed", place(row), show(row["mixed"][1])))

    verdict.result("ports", not unjudged, "%d ports in %d contexts judged%s%s" % (
        len(rows), len(slices), " at both ends" if both else "", (", " + "; ".join(unjudged[:3])) if unjudged else ""))
    if rows:
        for side, name, count, word in ((0, "setup", late, "over"), (1, "hold", early, "under")):
            row = min(rows, key=lambda row: worse_end(row, side)[0])
            value, end = worse_end(row, side)
            verdict.result(name, value >= 0.0, "%d ports %s budget, worst %s ns at %s/%s%s" % (
                len(count), word, show(value), row["slice"], row["port"], tag(end)))
        if both:
            for side, name, count, word in ((0, "mixed-setup", mixed_late, "over"), (1, "mixed-hold", mixed_early, "under")):
                row = min(rows, key=lambda row: row["mixed"][side])
                verdict.result(name, row["mixed"][side] >= 0.0, "%d ports %s budget with the ends mixed, worst %s ns at %s/%s" % (
                    len(count), word, show(row["mixed"][side]), row["slice"], row["port"]))
    return verdict.finish(args.expect_failure, args.expect_miss)


if __name__ == "__main__":
    sys.exit(main())
