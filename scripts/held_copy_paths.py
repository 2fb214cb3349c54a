"""Where each stat_held port of the ECO 1 top spends the setup margin that it had in release 1.1.

Reads the reports of scripts/held_copy_paths.tcl at the slow corner on the release 1.1 top and on the ECO top,
and at the fast corner on the ECO top, and writes for each of the 44 ports: the worst slack into its release hold
bit and into its held copy, the loss against release 1.1, how much later the data reaches the hold bit, and how far
the held copy's clock comes ahead of its hold bit's at each corner. A report is a figure, not a verdict: it judges
nothing, and stops on any report that it cannot read whole.
"""
import argparse
import re
import sys

PAIRS = 44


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release-slow", required=True)
    parser.add_argument("--eco-slow", required=True)
    parser.add_argument("--eco-fast", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        release = read_paths(args.release_slow)
        eco = read_paths(args.eco_slow)
        fast = read_paths(args.eco_fast)
        for index in range(PAIRS):
            for paths, name in ((eco, args.eco_slow), (fast, args.eco_fast)):
                if (index, "copy") not in paths:
                    raise Unreadable("%s: no path into held copy bit %d" % (name, index))
    except (OSError, Unreadable, ValueError) as error:
        print("held-copy-paths: cannot read: %s" % error, file=sys.stderr)
        return 1

    lines = ["# setup slack at the slow corner (ns) into each stat_held port's registers, flat over both levels",
             "# loss: the port's worst slack on the ECO top less its slack on release 1.1",
             "# data later: the ECO top's data arrival at the hold bit less release 1.1's",
             "# copy lead: the hold bit's capture clock latency less the held copy's, at the slow and fast corner",
             "%-24s %8s %8s %8s %7s %11s %10s %10s" % ("port", "release", "hold bit", "copy", "loss", "data later",
                                                      "lead slow", "lead fast")]
    losses, later, lead_slow, lead_fast = [], [], [], []
    for index in range(PAIRS):
        port = "u_slice%d/stat_held[%d]" % (index // 11, index % 11)
        before = release[(index, "hold")]
        hold, copy = eco[(index, "hold")], eco[(index, "copy")]
        worst = min(hold[2], copy[2])
        losses.append(worst - before[2])
        later.append(hold[1] - before[1])
        lead_slow.append(hold[0] - copy[0])
        lead_fast.append(fast[(index, "hold")][0] - fast[(index, "copy")][0])
        lines.append("%-24s %+8.2f %+8.2f %+8.2f %+7.2f %+11.2f %+10.2f %+10.2f" % (
            port, before[2], hold[2], copy[2], losses[-1], later[-1], lead_slow[-1], lead_fast[-1]))
    limited = sum(1 for index in range(PAIRS) if eco[(index, "copy")][2] < eco[(index, "hold")][2])
    lines += ["",
              "loss            %+.2f to %+.2f ns" % (max(losses), min(losses)),
              "data later      %+.2f to %+.2f ns, over 0.1 ns at %d ports" % (min(later), max(later),
                                                                            sum(1 for x in later if x > 0.1)),
              "copy lead       slow %+.2f to %+.2f ns, fast %+.2f to %+.2f ns" % (min(lead_slow), max(lead_slow),
                                                                               min(lead_fast), max(lead_fast)),
              "held copy is the worse endpoint at %d of %d ports" % (limited, PAIRS)]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[-4:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
