#!/usr/bin/env python3
"""Judge the flat timing of both levels from the results of one session per corner."""
import argparse
import pathlib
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
    result = {"buses": {}, "latency": {}, "ports": []}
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


class Verdict:
    def __init__(self, prefix, pending):
        self.prefix = prefix
        self.pending = pending
        self.misses = 0
        self.open = 0

    def result(self, name, passed, detail):
        key = "%s-%s" % (self.prefix, name)
        listed = key in self.pending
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

    def finish(self, expect_failure):
        if expect_failure:
            if self.misses == 0:
                print("the bad case passed every check")
                return 1
            print("the bad case missed %d checks, as it must" % self.misses)
            return 0
        print("%d checks missed, %d open" % (self.misses, self.open))
        return 1 if self.misses else 0


def show(value):
    return "none" if value is None else "%+.3f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="results of the slow corner")
    parser.add_argument("--fast", required=True, help="results of the fast corner")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    args = parser.parse_args()

    try:
        slow = read_results(args.slow, "slow")
        fast = read_results(args.fast, "fast")
    except (OSError, ValueError, Unreadable) as error:
        print("flat timing can't be judged: %s" % error)
        return 0 if args.expect_failure else 1
    verdict = Verdict("flat-timing", read_pending(args.pending))

    slices = sorted(slow["latency"])
    buses = TOP_BUSES[:1] + ["%s%s" % (bus, name[-1]) for name in slices for bus in SLICE_BUSES] + TOP_BUSES[1:]
    clocks = "propagated clocks" if slow["clock_tree"] and fast["clock_tree"] else "ideal clocks, no tree yet"
    print("%-22s slow and fast, %s" % ("corners", clocks))
    print("%-22s %10s %10s %10s" % ("bus", "setup slow", "hold slow", "hold fast"))
    lost = []
    for bus in buses:
        if bus not in slow["buses"] or bus not in fast["buses"]:
            lost.append(bus)
            continue
        setup, hold_slow = slow["buses"][bus]
        hold_fast = fast["buses"][bus][1]
        if None in (setup, hold_slow, hold_fast):
            lost.append(bus)
        print("%-22s %10s %10s %10s" % (bus, show(setup), show(hold_slow), show(hold_fast)))
    verdict.result("buses", not lost, "%d buses timed%s" % (len(buses) - len(lost),
                   (", no path for " + " ".join(lost)) if lost else ""))

    names = slow["unannotated_names"] or fast["unannotated_names"]
    verdict.result("parasitics", slow["unannotated"] == fast["unannotated"] == 0,
                   "loaded nets without parasitics: %d at slow, %d at fast%s" % (
                       slow["unannotated"], fast["unannotated"], (", such as " + names[0]) if names else ""))

    verdict.result("setup", slow["setup_wns"] is not None and slow["setup_wns"] >= 0.0,
                   "WNS %s ns, TNS %s ns at slow" % (show(slow["setup_wns"]), show(slow["setup_tns"])))
    holds = [corner["hold_wns"] for corner in (slow, fast)]
    verdict.result("hold", None not in holds and min(holds) >= 0.0,
                   "worst %s ns at slow, %s ns at fast" % (show(holds[0]), show(holds[1])))
    return verdict.finish(args.expect_failure)


if __name__ == "__main__":
    sys.exit(main())
