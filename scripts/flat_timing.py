#!/usr/bin/env python3
"""Judge the flat timing of both levels from the results of one session per corner."""
import argparse
import pathlib
import re
import sys

TOP_BUSES = ["span", "coverage", "take", "texture", "ahb", "snapshot", "reset", "hresetn", "scan_en"]
SLICE_BUSES = ["queue_to_feeder", "op", "result", "credit", "status"]


class Unreadable(Exception):
    pass


def number(word, where, largest=1000.0):
    """A time in ns; one beyond the largest is taken as a unit error of the session."""
    if word == "none":
        return None
    try:
        value = float(word)
    except ValueError:
        raise Unreadable("%s: %r is not a number" % (where, word))
    if not abs(value) < largest:
        raise Unreadable("%s: %r is no time in ns" % (where, word))
    return value


def read_results(path, corner):
    """One corner's results as a dictionary; any line that is not understood stops the check."""
    result = {"buses": {}, "latency": {}, "ports": [], "capture": {}}
    text = pathlib.Path(path).read_text()
    for count, line in enumerate(text.splitlines(), 1):
        where = "%s line %d" % (path, count)
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "corner" and len(words) == 2:
            result["corner"] = words[1]
        elif kind == "clock_tree" and len(words) == 2 and words[1] in ("0", "1"):
            result["clock_tree"] = words[1] == "1"
        elif kind == "unannotated" and len(words) >= 2:
            result["unannotated"] = int(words[1])
            result["unannotated_names"] = words[2:]
        elif kind == "summary" and len(words) == 7 and words[1::2] == ["setup_wns", "setup_tns", "hold_wns"]:
            result["setup_wns"] = number(words[2], where)
            result["setup_tns"] = number(words[4], where, 1e9)
            result["hold_wns"] = number(words[6], where)
        elif kind == "bus" and len(words) == 6 and words[2] == "setup" and words[4] == "hold":
            result["buses"][words[1]] = (number(words[3], where), number(words[5], where))
        elif kind == "latency" and len(words) == 4:
            result["latency"][words[1]] = number(words[2], where)
        elif kind == "slice_sdc" and len(words) == 7 and words[1] == "period" and words[3] == "setup" and words[5] == "hold":
            result["period"], result["setup_uncertainty"], result["hold_uncertainty"] = (
                number(word, where) for word in words[2::2])
        elif kind == "port" and len(words) == 6 and words[4] == "exempt":
            result["ports"].append({"slice": words[1], "port": words[2], "direction": words[3], "exempt": words[5]})
        elif kind == "capture" and len(words) == 7 and words[3] in ("max", "min"):
            if words[4] == "none" and words[5:] != ["none", "none"]:
                raise Unreadable("%s: a path without a capture pin has arrival times: %s" % (where, line))
            pin = None if words[4] == "none" else words[4]
            early, late = number(words[5], where), number(words[6], where)
            if pin is not None and None in (early, late):
                raise Unreadable("%s: capture pin %s without its arrival: %s" % (where, pin, line))
            result["capture"][(words[1], words[2], words[3])] = (pin, early, late)
        elif kind == "port" and len(words) == 8 and words[3] in ("input", "output"):
            values = [number(word, where) for word in words[4:]]
            result["ports"].append({"slice": words[1], "port": words[2], "direction": words[3], "exempt": None,
                                    "max": values[0], "min": values[1], "budget_max": values[2], "budget_min": values[3]})
        else:
            raise Unreadable("%s: not understood: %s" % (where, line))
    for key in ("corner", "clock_tree", "unannotated", "setup_wns", "hold_wns", "period"):
        if key not in result:
            raise Unreadable("%s: no %s line, so the session did not finish" % (path, key))
    if not result["latency"]:
        raise Unreadable("%s: no slice instance" % path)
    if result["corner"] != corner:
        raise Unreadable("%s: timed at the %s corner, not the %s one" % (path, result["corner"], corner))
    return result


def read_pending(path):
    keys = set()
    if path:
        for line in pathlib.Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def add_end_arguments(parser):
    """Either one set of results (--slow, --fast) or both ends of the fill (--unfilled, --grounded)."""
    parser.add_argument("--slow", help="results of the slow corner, for one set of parasitics")
    parser.add_argument("--fast", help="results of the fast corner, for one set of parasitics")
    parser.add_argument("--unfilled", nargs=2, metavar=("SLOW", "FAST"), help="results of the unfilled copy")
    parser.add_argument("--grounded", nargs=2, metavar=("SLOW", "FAST"), help="results of the copy with grounded fill")


def read_port_paths(path):
    """Each slice output's worst paths per side, as (required, capture pin, branch pin), from the session of its own."""
    found = {}
    done = False
    for count, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        where = "%s line %d" % (path, count)
        words = line.split()
        if words == ["done"]:
            done = True
        elif len(words) == 7 and words[0] == "portpath" and words[3] in ("max", "min"):
            entry = found.setdefault((words[1], words[2], words[3]), {"paths": [], "count": None})
            if words[4:] == ["none", "none", "none"]:
                entry["paths"].append(None)
            elif (words[5] == "none") != (words[6] == "none"):
                raise Unreadable("%s: a capture pin without its branch pin: %s" % (where, line))
            else:
                entry["paths"].append((number(words[4], where), None if words[5] == "none" else words[5],
                                       None if words[6] == "none" else words[6]))
        elif len(words) == 5 and words[0] == "portpaths" and words[3] in ("max", "min") and words[4].isdigit():
            entry = found.setdefault((words[1], words[2], words[3]), {"paths": [], "count": None})
            entry["count"] = int(words[4])
            if entry["count"] != len(entry["paths"]):
                raise Unreadable("%s: %d paths listed for %d: %s" % (where, len(entry["paths"]), entry["count"], line))
        else:
            raise Unreadable("%s: not understood: %s" % (where, line))
    if not done:
        raise Unreadable("%s ends before its last line" % path)
    return found


def read_nodes(path):
    """Early and late arrival of every clock tree pin, from a session's endpoint file."""
    nodes = {}
    done = False
    for count, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["node"] and len(words) == 4:
            where = "%s line %d" % (path, count)
            nodes[words[1]] = (number(words[2], where), number(words[3], where))
        elif words[:1] == ["done"]:
            done = True
    if not done or not nodes:
        raise Unreadable("%s: no clock tree arrivals or no last line" % path)
    return nodes


def read_ends(args):
    """{end: {"slow": results, "fast": results}}; a single set is the end named "one"."""
    if args.slow or args.fast:
        if not (args.slow and args.fast) or args.unfilled or args.grounded:
            raise Unreadable("give --slow and --fast together, or --unfilled and --grounded")
        files = {"one": (args.slow, args.fast)}
    elif args.unfilled and args.grounded:
        files = {"unfilled": args.unfilled, "grounded": args.grounded}
    else:
        raise Unreadable("give --slow and --fast, or both --unfilled and --grounded")
    ends = {}
    for end, (slow, fast) in files.items():
        ends[end] = {"slow": read_results(slow, "slow"), "fast": read_results(fast, "fast")}
        ends[end]["files"] = {"slow": slow, "fast": fast}
        # The clock tree's arrivals and the outputs' worst paths stand beside the results, for the mixed margins;
        # without them an output's mixed margin can't be judged.
        if len(files) == 2:
            for corner, path in (("slow", slow), ("fast", fast)):
                nodes, ports = (re.sub(r"\.txt$", suffix, path) for suffix in ("_endpoints.txt", "_ports.txt"))
                ends[end][corner]["nodes"] = read_nodes(nodes) if pathlib.Path(nodes).is_file() else None
                ends[end][corner]["portpaths"] = read_port_paths(ports) if pathlib.Path(ports).is_file() else None
    if len(ends) == 2:
        for corner in ("slow", "fast"):
            if set(ends["unfilled"][corner]["latency"]) != set(ends["grounded"][corner]["latency"]):
                raise Unreadable("the two ends time different slice instances at the %s corner" % corner)
    return ends


def worst(items):
    """The lowest (value, where) of a list, where a None value is skipped; (None, None) if none is left."""
    known = [item for item in items if item[0] is not None]
    return min(known, key=lambda item: item[0]) if known else (None, None)


class Verdict:
    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = pending
        self.misses = 0
        self.open = 0
        self.missed = set()

    def result(self, name, passed, detail):
        key = "%s-%s" % (self.prefix, name)
        listed = key in self.pending
        if not passed:
            self.missed.add(name)
        if passed and listed:
            print("%-22s MISS  %s; listed as open under %s, which must be removed" % (name, detail, key))
            self.misses += 1
        elif passed:
            print("%-22s pass  %s" % (name, detail))
        elif listed:
            print("%-22s open  %s (%s)" % (name, detail, key))
            self.open += 1
        else:
            print("%-22s MISS  %s" % (name, detail))
            self.misses += 1

    def finish(self, expect_failure, expect_misses=()):
        if expect_failure:
            if self.misses == 0:
                print("the bad case passed every check")
                return 1
            unmet = [name for name in expect_misses if name not in self.missed]
            if unmet:
                print("the bad case missed %d checks, but not %s" % (self.misses, " ".join(unmet)))
                return 1
            print("the bad case missed %d checks, as it must" % self.misses)
            return 0
        print("%d checks missed, %d open" % (self.misses, self.open))
        return 1 if self.misses else 0


def show(value):
    return "none" if value is None else "%+.3f" % value


def main():
    parser = argparse.ArgumentParser()
    add_end_arguments(parser)
    parser.add_argument("--top", default="the top", help="the top that the results describe")
    parser.add_argument("--name", default="flat-timing", help="the check's name, which open items are keyed by")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    parser.add_argument("--expect-miss", action="append", default=[], help="with --expect-failure, a check that must miss")
    args = parser.parse_args()

    try:
        ends = read_ends(args)
    except (OSError, ValueError, Unreadable) as error:
        print("flat timing can't be judged: %s" % error)
        return 0 if args.expect_failure else 1
    verdict = Verdict(args.name, read_pending(args.pending))
    names = list(ends)

    def label(end, corner=None):
        text = "" if end == "one" else end
        return ", ".join(part for part in (text, corner) if part)

    slices = sorted(ends[names[0]]["slow"]["latency"])
    buses = TOP_BUSES[:1] + ["%s%s" % (bus, name[-1]) for name in slices for bus in SLICE_BUSES] + TOP_BUSES[1:]
    trees = all(ends[end][corner]["clock_tree"] for end in names for corner in ("slow", "fast"))
    print("%-22s %s, slow and fast, %s" % ("timing", args.top, "propagated clocks" if trees else "ideal clocks, no tree yet"))
    print("%-22s %s" % ("bus", " ".join("%10s %10s %10s" % ("setup slow", "hold slow", "hold fast") for end in names)))
    if len(names) > 1:
        print("%-22s %s" % ("", " ".join("%32s" % end for end in names)))
    lost = []
    for bus in buses:
        cells = []
        for end in names:
            slow, fast = ends[end]["slow"]["buses"].get(bus), ends[end]["fast"]["buses"].get(bus)
            if slow is None or fast is None or None in (slow[0], slow[1], fast[1]):
                lost.append("%s (%s)" % (bus, label(end) or "no path"))
            cells.append("%10s %10s %10s" % (show(slow and slow[0]), show(slow and slow[1]), show(fast and fast[1])))
        print("%-22s %s" % (bus, " ".join(cells)))
    verdict.result("buses", not lost, "%d buses timed%s" % (len(buses), (", no path for " + " ".join(lost)) if lost else ""))

    counts = [(ends[end][corner]["unannotated"], label(end, corner), ends[end][corner]["unannotated_names"])
              for end in names for corner in ("slow", "fast")]
    named = [found for count, _, found in counts if found]
    verdict.result("parasitics", not any(count for count, _, _ in counts),
                   "loaded nets without parasitics: %s%s" % (", ".join("%d at %s" % item[:2] for item in counts),
                                                             (", such as " + named[0][0]) if named else ""))

    setups = [(ends[end]["slow"]["setup_wns"], label(end, "slow")) for end in names]
    setup, where = worst(setups)
    verdict.result("setup", None not in [item[0] for item in setups] and setup >= 0.0,
                   "WNS %s ns (%s)%s" % (show(setup), where, "".join(
                       "; %s at %s" % (show(value), place) for value, place in setups if place != where)))
    holds = [(ends[end][corner]["hold_wns"], label(end, corner)) for end in names for corner in ("slow", "fast")]
    hold, where = worst(holds)
    verdict.result("hold", None not in [item[0] for item in holds] and hold >= 0.0,
                   "worst %s ns (%s)%s" % (show(hold), where, "".join(
                       "; %s at %s" % (show(value), place) for value, place in holds if place != where)))
    return verdict.finish(args.expect_failure, args.expect_miss)


if __name__ == "__main__":
    sys.exit(main())
