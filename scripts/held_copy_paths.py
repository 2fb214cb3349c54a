#!/usr/bin/env python3
"""Where each stat_held port of the ECO top spends the setup margin that it had in release 1.1."""
import argparse
import re
import sys

PAIRS = 44
ENDS = ("unfilled", "grounded")


class Unreadable(Exception):
    pass


def read_paths(path):
    """{(index, kind): (capture clock latency, data arrival, slack, startpoint)}; absent registers are left out."""
    text = open(path).read()
    if "pairs done" not in text:
        raise Unreadable("%s: the session did not finish" % path)
    paths = {}
    # the first block holds the clock stages of one pair, for reading only
    blocks = re.split(r"^pair ", text, flags=re.M)[1:]
    for block in blocks:
        head, _, body = block.partition("\n")
        fields = head.split()
        if len(fields) != 3 or fields[2] not in ("path", "absent"):
            raise Unreadable("%s: unreadable line 'pair %s'" % (path, head))
        index, kind = int(fields[0]), fields[1]
        if fields[2] == "absent":
            continue
        latencies = re.findall(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay \(propagated\)", body, re.M)
        arrival = re.findall(r"^\s+(\d+\.\d+)\s+data arrival time", body, re.M)
        slack = re.findall(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", body, re.M)
        start = re.findall(r"^Startpoint: (\S+)", body, re.M)
        if len(latencies) != 2 or len(arrival) != 1 or len(slack) != 1 or len(start) != 1:
            raise Unreadable("%s: pair %d %s: not one whole path" % (path, index, kind))
        if not start[0].startswith("u_slice%d/" % (index // 11)):
            raise Unreadable("%s: pair %d %s starts at %s, not in its slice" % (path, index, kind, start[0]))
        paths[(index, kind)] = (float(latencies[1]), float(arrival[0]), float(slack[0]), start[0])
    for index in range(PAIRS):
        if (index, "hold") not in paths:
            raise Unreadable("%s: no path into hold bit %d" % (path, index))
    return paths


def worst_of(values, pick=min):
    """(value, end) of the end that pick chooses among {end: value}."""
    end = pick(values, key=lambda name: values[name])
    return values[end], end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for name in ("release-slow", "eco-slow", "eco-fast"):
        parser.add_argument("--" + name, nargs=2, required=True, metavar=("UNFILLED", "GROUNDED"),
                            help="reports of the unfilled and the grounded copy")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        runs = {}
        for name in ("release_slow", "eco_slow", "eco_fast"):
            for end, path in zip(ENDS, getattr(args, name)):
                runs[(name, end)] = read_paths(path)
                if name != "release_slow":
                    for index in range(PAIRS):
                        if (index, "copy") not in runs[(name, end)]:
                            raise Unreadable("%s: no path into held copy bit %d" % (path, index))
    except (OSError, Unreadable, ValueError) as error:
        print("held-copy-paths: cannot read: %s" % error, file=sys.stderr)
        return 1

    lines = ["# setup slack at the slow corner (ns) into each stat_held port's registers, flat over both levels with",
             "# sign-off's extraction; each figure is the worse of the unfilled (u) and grounded (g) copy",
             "# loss: the port's worst slack on the ECO top less its slack on release 1.1, with the same copy",
             "# data later: the ECO top's data arrival at the hold bit less release 1.1's, with the same copy",
             "# copy lead: the hold bit's capture clock latency less the held copy's, at the slow and fast corner",
             "%-24s %9s %9s %9s %8s %11s %10s %10s" % ("port", "release", "hold bit", "copy", "loss", "data later",
                                                      "lead slow", "lead fast")]
    summary = {"loss": [], "later": [], "lead_slow": [], "lead_fast": []}
    limited = 0
    for index in range(PAIRS):
        port = "u_slice%d/stat_held[%d]" % (index // 11, index % 11)
        release = {end: runs[("release_slow", end)][(index, "hold")] for end in ENDS}
        hold = {end: runs[("eco_slow", end)][(index, "hold")] for end in ENDS}
        copy = {end: runs[("eco_slow", end)][(index, "copy")] for end in ENDS}
        fast = {end: (runs[("eco_fast", end)][(index, "hold")], runs[("eco_fast", end)][(index, "copy")]) for end in ENDS}
        figures = {
            "release": worst_of({end: release[end][2] for end in ENDS}),
            "hold": worst_of({end: hold[end][2] for end in ENDS}),
            "copy": worst_of({end: copy[end][2] for end in ENDS}),
            "loss": worst_of({end: min(hold[end][2], copy[end][2]) - release[end][2] for end in ENDS}),
            "later": worst_of({end: hold[end][1] - release[end][1] for end in ENDS}, max),
            "lead_slow": worst_of({end: hold[end][0] - copy[end][0] for end in ENDS}, max),
            "lead_fast": worst_of({end: fast[end][0][0] - fast[end][1][0] for end in ENDS}, max)}
        for name in summary:
            summary[name].append(figures[name] + (port,))
        if figures["copy"][0] < figures["hold"][0]:
            limited += 1
        lines.append("%-24s %s" % (port, " ".join("%+8.3f%s" % (figures[name][0], figures[name][1][0]) for name in (
            "release", "hold", "copy", "loss", "later", "lead_slow", "lead_fast"))))

    def spread(name, text):
        low = min(summary[name])
        high = max(summary[name])
        return "%-15s %s %+.3f (%s, %s) to %+.3f (%s, %s) ns" % (name.replace("_", " "), text, low[0], low[2], low[1],
                                                                 high[0], high[2], high[1])
    lines += ["",
              spread("loss", ""),
              spread("later", "data later") + ", over 0.1 ns at %d ports" % sum(1 for item in summary["later"] if item[0] > 0.1),
              spread("lead_slow", "copy lead at slow"),
              spread("lead_fast", "copy lead at fast"),
              "held copy is the worse endpoint at %d of %d ports" % (limited, PAIRS)]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[-5:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
