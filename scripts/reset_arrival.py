#!/usr/bin/env python3
"""Hold the assertion of the core reset to its bound at every asynchronous reset pin, from the timing sessions of
scripts/reset_arrival.tcl."""
import argparse
import pathlib
import re
import sys

from flat_timing import Verdict, read_pending

SLICE_INSTANCE = re.compile(r"^(u_slice\d+)/")
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")


class Unreadable(Exception):
    pass


def read_session(path, with_parasitics):
    """One session's results: pins reached from each reset port, the worst path of each, and pins left over."""
    text = pathlib.Path(path)
    if not text.is_file():
        raise Unreadable("no results %s" % path)
    session = {"arrivals": {}, "points": {}, "sources": {}, "unreached": [], "blocks": set(), "path": path}
    done = False
    for number, line in enumerate(text.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "design" and len(fields) == 2:
                session["design"] = fields[1]
            elif kind in ("parasitics", "unannotated", "async_pins", "block_pins") and len(fields) == 2:
                session[kind] = int(fields[1])
            elif kind == "arrival" and len(fields) == 4:
                session["arrivals"].setdefault(fields[1], {})[fields[3]] = float(fields[2])
            elif kind == "point" and len(fields) == 5:
                session["points"].setdefault(fields[1], []).append((float(fields[2]), fields[3], fields[4]))
            elif kind == "source" and len(fields) == 3:
                session["sources"][fields[1]] = None if fields[2] == "absent" else int(fields[2])
            elif kind == "block" and len(fields) == 2:
                session["blocks"].add(fields[1])
            elif kind == "unreached" and len(fields) == 3:
                session["unreached"].append((fields[1], fields[2]))
            elif kind == "done" and len(fields) == 1:
                done = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable("%s:%d: unparsed line '%s'" % (path, number, line))
    if not done:
        raise Unreadable("%s ends before its last line" % path)
    for key in ("design", "parasitics", "async_pins", "block_pins"):
        if key not in session:
            raise Unreadable("%s has no %s line" % (path, key))
    if with_parasitics and session["parasitics"] == 0:
        raise Unreadable("%s was timed without parasitics" % path)
    if session["parasitics"] and session.get("unannotated") is None:
        raise Unreadable("%s gives no count of unannotated nets" % path)
    if len(session["blocks"]) != session["block_pins"]:
        raise Unreadable("%s counts %d block pins but lists %d" % (path, session["block_pins"], len(session["blocks"])))
    if session["async_pins"] == 0:
        raise Unreadable("%s finds no asynchronous reset pin" % path)
    for source, count in session["sources"].items():
        if count is not None and count != len(session["arrivals"].get(source, {})):
            raise Unreadable("%s counts %d pins from %s but lists %d" % (path, count, source,
                                                                         len(session["arrivals"].get(source, {}))))
    return session


def clear_arcs(points):
    """Instances whose clear arc (RESET_B to Q) the path passes, in order."""
    stages = []
    for (_, first, _), (_, second, _) in zip(points, points[1:]):
        if first.endswith("/RESET_B") and second.endswith("/Q") and first[:-8] == second[:-2]:
            stages.append(first[:-8])
    return stages


def group_of(pin, block_pins):
    match = SLICE_INSTANCE.match(pin)
    if match:
        return "block input" if pin in block_pins else match.group(1)
    return "own"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--session", action="append", default=[], metavar="LEVEL:END=FILE",
                        help="results of one level (or flat top) at one end of the fill")
    parser.add_argument("--source", default="rst_n", help="the reset port whose assertion is bounded")
    parser.add_argument("--limit", type=float, default=8.0, help="bound on the arrival, ns")
    parser.add_argument("--without-parasitics", action="store_true", help="accept sessions without parasitics")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--run", help="run named in the table")
    parser.add_argument("--table", help="reStructuredText table of the worst arrivals")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    parser.add_argument("--expect-miss", action="append", default=[], help="with --expect-failure, a check that must miss")
    args = parser.parse_args()

    sessions = []
    try:
        if not args.session:
            raise Unreadable("no session given")
        for item in args.session:
            match = re.match(r"^([\w.]+):(\w+)=(.+)$", item)
            if not match:
                raise Unreadable("session '%s' is not LEVEL:END=FILE" % item)
            sessions.append((match.group(1), match.group(2),
                             read_session(match.group(3), not args.without_parasitics)))
    except Unreadable as error:
        print("reset arrival can't be judged: %s" % error)
        return 0 if args.expect_failure else 1

    verdict = Verdict("reset-arrival", read_pending(args.pending))
    levels = {}
    for level, end, session in sessions:
        name = "%s-%s" % (level, end)
        if session["parasitics"]:
            verdict.result("%s-parasitics" % name, session["unannotated"] == 0,
                           "%d loaded nets without parasitics" % session["unannotated"])
        arrivals = session["arrivals"].get(args.source, {})
        block_pins = session["blocks"]
        pins = {pin: value for pin, value in arrivals.items() if pin not in block_pins}
        verdict.result("%s-source" % name, bool(pins), "%d reset pins reached from %s" % (len(pins), args.source))
        if not pins:
            continue

        # pins that no reset port reaches: tied inactive, or a fault
        tied = [pin for pin, driver in session["unreached"] if driver in TIE_CELLS]
        loose = ["%s (%s)" % (pin, driver) for pin, driver in session["unreached"] if driver not in TIE_CELLS]
        others = ", ".join("%d from %s" % (len(found), source) for source, found in sorted(session["arrivals"].items())
                           if source != args.source)
        verdict.result("%s-unreached" % name, not loose,
                       "%d reset pins reached by no reset port%s; %d tied inactive%s" %
                       (len(loose), (": " + ", ".join(loose[:5])) if loose else "", len(tied),
                        (", " + others) if others else ""))

        # worst arrival over each part of the level
        groups = {}
        for pin, arrival in arrivals.items():
            groups.setdefault(group_of(pin, block_pins), []).append((arrival, pin))
        for group in sorted(groups):
            arrival, pin = max(groups[group])
            print("%-40s %-12s %.3f ns at %s, worst of %d" % (name, group, arrival, pin, len(groups[group])))
        stages = clear_arcs(session["points"].get(args.source, []))
        print("%-40s %-12s %s" % (name, "path", "through the clear arcs of %s" % ", ".join(stages) if stages
                                  else "through no clear arc"))
        arrival, pin = max((value, pin) for pin, value in pins.items())
        block = max(groups["block input"])[0] if "block input" in groups else None
        levels.setdefault(level, []).append((end, len(pins), arrival, pin, stages, block))

    # the bound at each level, over both ends
    for level, ends in levels.items():
        end, count, arrival, pin, _, _ = max(ends, key=lambda item: item[2])
        verdict.result(level, arrival <= args.limit, "%.3f ns at %s (%s), worst of %d reset pins, bound %.1f ns" %
                       (arrival, pin, end, count, args.limit))

    if args.table:
        write_table(args.table, levels, args.run, args.source, args.limit)
    return verdict.finish(args.expect_failure, args.expect_miss)


def write_table(path, levels, run, source, limit):
    ends = sorted({end for found in levels.values() for end, *_ in found}, reverse=True)
    lines = [
        ".. generated by scripts/reset_arrival.py from run %s; do not edit" % run,
        "",
        ".. list-table:: Arrival of the falling ``%s`` at the asynchronous reset pins, slow corner, ``func``, run %s"
        % (source, run),
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Reset pins",
    ]
    lines += ["     - %s" % end.capitalize() for end in ends]
    lines += ["     - Worst pin", "     - Clear arcs on its path"]
    for level, found in levels.items():
        by_end = {item[0]: item for item in found}
        _, count, _, pin, stages, block = max(found, key=lambda item: item[2])
        where = "``%s``" % pin
        if block is not None:
            where += ", with the slices' ``%s`` at %.3f ns" % (source, max(item[5] for item in found))
        label = "``%s`` flat with its slices" % level[:-5] if level.endswith("_flat") else "``%s``" % level
        lines += ["   * - %s" % label, "     - %s" % format(count, ",")]
        lines += ["     - %s" % ("%.3f ns" % by_end[end][2] if end in by_end else "") for end in ends]
        lines += ["     - %s" % where,
                  "     - %s" % (", ".join("``%s``" % stage for stage in stages) if stages else "none")]
    lines += ["", "The bound is %.1f ns from the pin." % limit, ""]
    pathlib.Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
