import argparse
import os
import re
import sys

VARIANTS = ("unfilled", "filled")
CORNERS = {"slow": "max", "fast": "min"}


class Unreadable(Exception):
    pass


def lines_of(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return handle.read().splitlines()


def read_counts(path):
    counts = {}
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("gds", "copy") and len(words) == 3 and words[2].isdigit():
            counts[(words[0], words[1])] = int(words[2])
        elif words[0] == "block" and len(words) == 4 and words[3].isdigit():
            key = ("block", words[2])
            counts[key] = counts.get(key, 0) + int(words[3])
        elif words[0] == "block" and len(words) == 3 and words[2].isdigit():
            counts[("block", words[1])] = counts.get(("block", words[1]), 0) + int(words[2])
        else:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    return counts


def new_bound():
    return {"ends": {}, "capture": {}, "branch": {}, "paths": {}, "node": {}}


def read_bound_line(bound, words):
    """One line of the endpoints' capture clock, their paths' branch pins and the clock tree's arrivals."""
    kind = words[0]
    if kind == "end" and len(words) == 5:
        bound["ends"][(words[1], words[4])] = (words[2], float(words[3]))
    elif kind == "capture" and len(words) == 6:
        if words[3] == "none" and words[4:] != ["none", "none"]:
            raise ValueError
        times = None if words[4] == "none" else (float(words[4]), float(words[5]))
        bound["capture"][(words[1], words[2])] = (None if words[3] == "none" else words[3], times)
    elif kind == "branch" and len(words) == 5:
        bound["branch"].setdefault((words[1], words[2]), []).append((float(words[3]), words[4]))
    elif kind == "paths" and len(words) == 5:
        bound["paths"][(words[1], words[2])] = (int(words[3]), float(words[4]))
    elif kind == "node" and len(words) == 4:
        bound["node"][words[1]] = (float(words[2]), float(words[3]))
    else:
        raise ValueError


def read_endpoints(path):
    """A flat session's endpoint file."""
    bound = new_bound()
    done = False
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "done" and len(words) == 2:
                done = True
            else:
                read_bound_line(bound, words)
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if not done:
        raise Unreadable(f"{path} ends before its last line")
    return bound


def mixed_bound(unfilled, grounded, side):
    """Each endpoint's worst slack with the launch clock and the data of one end and the capture clock of the other.

    Setup takes the launch side from the grounded copy and the capture branch from the unfilled one, hold the other
    way round. A listed path moves only the capture clock below its branch pin, the pin where the launch and capture
    clock paths part, so their shared part stays in one copy as the pessimism removal takes it. An endpoint without
    listed paths, and the paths past the listed ones, move the whole capture clock path, which is looser while the
    fill slows the shared part too. Returns {endpoint: (bound, clock, form)}, form "branch" or "whole", and the
    endpoints that can't be bounded."""
    base, other = (grounded, unfilled) if side == "max" else (unfilled, grounded)
    column = 0 if side == "max" else 1
    found, unbounded = {}, []
    for (end_side, pin), (clock, slack) in base["ends"].items():
        if end_side != side:
            continue
        capture = base["capture"].get((side, pin))
        twin = other["capture"].get((side, pin))
        if capture is None or twin is None:
            unbounded.append(f"{pin} has no capture line in both copies")
            continue
        if capture[0] is None:
            found[pin] = (slack, clock, "branch")
            continue
        if capture[0] != twin[0] or capture[1] is None or twin[1] is None:
            unbounded.append(f"{pin} is captured at {capture[0]} and {twin[0]}")
            continue
        grounded_time = (capture if base is grounded else twin)[1][column]
        unfilled_time = (twin if base is grounded else capture)[1][column]
        whole = grounded_time - unfilled_time
        listed = base["branch"].get((side, pin))
        if not listed:
            found[pin] = (slack - whole, clock, "whole")
            continue
        bounds = []
        for path_slack, branch in listed:
            if branch in grounded["node"] and branch in unfilled["node"]:
                shared = grounded["node"][branch][column] - unfilled["node"][branch][column]
                bounds.append(path_slack - (whole - shared))
            else:
                bounds.append(path_slack - whole)
        count, last = base["paths"].get((side, pin), (0, None))
        if count != len(listed):
            unbounded.append(f"{pin}: {len(listed)} paths listed for {count}")
            continue
        if count >= 20:
            bounds.append(last - whole)
        found[pin] = (min(bounds), clock, "branch")
    return found, unbounded


def read_sta(path):
    ends, paths, trees = {}, {}, {}
    bound = new_bound()
    unannotated = None
    done = False
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "end" and len(words) == 5:
                ends[(words[1], words[4])] = (words[2], float(words[3]))
            elif words[0] == "path" and len(words) >= 3:
                paths[(words[1], words[2])] = words[3:]
            elif words[0] in ("capture", "branch", "paths", "node"):
                read_bound_line(bound, words)
            elif words[0] == "tree" and len(words) == 6:
                trees[words[1]] = (int(words[2]), float(words[3]), float(words[4]), float(words[5]))
            elif words[0] == "tree" and len(words) == 3 and words[2] == "0":
                trees[words[1]] = (0, None, None, None)
            elif words[0] == "unannotated" and len(words) >= 2:
                unannotated = (int(words[1]), words[2:])
            elif words == ["done"]:
                done = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if not done:
        raise Unreadable(f"{path} ends before its last line")
    if unannotated is None:
        raise Unreadable(f"{path} has no count of nets without parasitics")
    bound["ends"] = ends
    return {"ends": ends, "paths": paths, "trees": trees, "unannotated": unannotated, "bound": bound}


FLAT_PREFIXES = ("corner", "clock_tree", "unannotated", "summary", "bus", "latency", "slice_sdc", "port", "capture")


def read_flat(path):
    summary, latency, unannotated = None, {}, None
    for number, line in enumerate(lines_of(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in FLAT_PREFIXES:
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
        try:
            if words[0] == "summary":
                values = dict(zip(words[1::2], words[2::2]))
                summary = {key: float(values[key]) for key in ("setup_wns", "setup_tns", "hold_wns")}
            elif words[0] == "latency":
                latency[words[1]] = float(words[2])
            elif words[0] == "unannotated":
                unannotated = int(words[1])
        except (ValueError, KeyError, IndexError):
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if summary is None or unannotated is None or not latency:
        raise Unreadable(f"{path} lacks its summary, latency or annotation line")
    return {"summary": summary, "latency": latency, "unannotated": unannotated}


def read_margins(path):
    rows = []
    for number, line in enumerate(lines_of(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        try:
            rows.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: unparsed line: {line}")
    if not rows:
        raise Unreadable(f"{path} holds no port")
    return rows


def plain(name):
    return name.replace("\\", "")


def read_spef_caps(path):
    """Total capacitance of each net, in the SPEF's own unit (pF at nominal scale)."""
    names, caps = {}, {}
    in_map = False
    for line in lines_of(path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and " " in line and line[1].isdigit():
                index, name = line.split(" ", 1)
                names[index] = plain(name.strip())
                continue
            if line.strip():
                in_map = False
        if line.startswith("*D_NET"):
            words = line.split()
            caps[names.get(words[1], plain(words[1]))] = float(words[2])
    if not caps:
        raise Unreadable(f"{path} holds no net")
    return caps


def net_layers(def_path, wanted):
    """Routed length per layer, in um, of the wanted nets of a DEF."""
    result = {}
    if not wanted:
        return result
    units = 1000.0
    with open(def_path) as handle:
        text = handle.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if found:
        units = float(found.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise Unreadable(f"{def_path} has no NETS section")
    for statement in text[start:end].split(";"):
        found = re.match(r"\s*-\s+(\S+)", statement)
        if not found:
            continue
        name = plain(found.group(1))
        if name not in wanted:
            continue
        lengths = {}
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
            last = None
            for x, y in points:
                if last is not None:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(float(x) - float(last[0])) +
                                                              abs(float(y) - float(last[1]))) / units
                last = (x, y)
        result[name] = lengths
    return result


def count_misses(level, gds, copy, fill_layers, block_layers):
    """A copy's fill boxes per layer against its GDS's; at a top also the slices' shapes."""
    misses, rows = [], []
    for layer in fill_layers:
        expected = gds.get(("gds", layer))
        found = copy.get(("copy", layer), 0)
        if expected is None:
            misses.append(f"{level}: the GDS count has no line for {layer}")
            continue
        if expected != found:
            misses.append(f"{level}: {layer} has {found} fill boxes in the copy and {expected} in the GDS")
        rows.append((level, layer, expected, found, "ok" if expected == found else "MISS"))
    for layer in block_layers:
        expected = gds.get(("block", layer), 0)
        found = copy.get(("block", layer), 0)
        if expected != found or not expected:
            misses.append(f"{level}: {found} slice shapes on {layer} in the copy, {expected} in the GDS")
        rows.append((level, f"{layer}, slice shapes", expected, found, "ok" if expected == found and expected else "MISS"))
    return misses, rows


def ns(value):
    return "-" if value is None else f"{value:+.3f}"


def ps(value):
    return "-" if value is None else f"{value * 1000:+.1f}"


def worst(ends, side, clock=None):
    slacks = [slack for (end_side, _), (end_clock, slack) in ends.items()
              if end_side == side and (clock is None or end_clock == clock)]
    if not slacks:
        return None, None, 0
    return min(slacks), sum(min(0.0, slack) for slack in slacks), len(slacks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root")
    parser.add_argument("--levels")
    parser.add_argument("--tops", default="")
    parser.add_argument("--modes")
    parser.add_argument("--parts", nargs="+", metavar="SPEF",
                        help="the bare copy's nominal SPEF, then NAME=SPEF for each copy with one more part of the fill: "
                             "what each part adds to the nets' capacitance")
    parser.add_argument("--bound-only", nargs=2, metavar=("UNFILLED", "GROUNDED"),
                        help="only the mixed bound of one mode and corner, from the two copies' timing results")
    parser.add_argument("--side", choices=("max", "min"), default="min", help="the side of --bound-only")
    parser.add_argument("--counts-only", nargs=2, metavar=("GDS_COUNTS", "COPY_COUNTS"),
                        help="only hold a filled copy's fill count to its GDS's, layer by layer")
    parser.add_argument("--fill-layers", default="")
    parser.add_argument("--block-layers", default="")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="LEVEL=routed DEF, for the nets' layers")
    parser.add_argument("--run", default="unnamed")
    parser.add_argument("--pending", help="open items; a timing miss whose key is listed is reported as open")
    parser.add_argument("--report")
    parser.add_argument("--table")
    parser.add_argument("--losers", type=int, default=3, help="endpoints that lose most, per level, mode and side")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some item fails")
    args = parser.parse_args()

    if args.parts:
        try:
            previous = read_spef_caps(args.parts[0])
            for item in args.parts[1:]:
                name, path = item.split("=", 1)
                caps = read_spef_caps(path)
                if set(caps) != set(previous):
                    raise Unreadable(f"{path} holds other nets than the copy before it")
                gains = sorted(((caps[net] - previous[net], net) for net in caps), reverse=True)
                total = sum(gain for gain, _ in gains)
                print(f"{name}: +{total:.3f} pF over {len(caps)} nets ({total / sum(previous.values()) * 100:.1f}%), "
                      f"most on {gains[0][1]} (+{gains[0][0] * 1000:.1f} fF), "
                      f"{sum(1 for gain, _ in gains if gain > 0.005)} nets gain over 5 fF")
                previous = caps
        except (Unreadable, ValueError) as error:
            print(f"fill parts can't be judged: {error}")
            return 1
        return 0
    if args.bound_only:
        try:
            bare, full = (read_sta(path)["bound"] for path in args.bound_only)
        except Unreadable as error:
            print(f"mixed bound can't be judged: {error}")
            return 0 if args.expect_failure else 1
        found, unbounded = mixed_bound(bare, full, args.side)
        below = sorted((value, pin) for pin, (value, _, _) in found.items() if value < 0.0)
        for value, pin in below[:5]:
            print(f"miss: mixed bound {value:+.4f} ns at {pin}")
        for text in unbounded:
            print(f"miss: no mixed bound: {text}")
        failed = bool(below or unbounded or not found)
        print(f"mixed bound: {'FAIL' if failed else 'PASS'}, {len(found)} endpoints, {len(below)} below zero")
        if args.expect_failure:
            return 0 if failed else 1
        return 1 if failed else 0
    if args.counts_only:
        if not args.fill_layers:
            parser.error("--counts-only needs --fill-layers")
        try:
            misses = count_misses("copy", read_counts(args.counts_only[0]), read_counts(args.counts_only[1]),
                                  args.fill_layers.split(), [])[0]
        except Unreadable as error:
            print(f"fill-timing can't be judged: {error}")
            return 0 if args.expect_failure else 1
        for miss in misses:
            print(f"miss: {miss}")
        print(f"fill counts: {'FAIL' if misses else 'PASS'}")
        if args.expect_failure:
            return 0 if misses else 1
        return 1 if misses else 0
    if not (args.root and args.levels and args.modes and args.report and args.fill_layers):
        parser.error("--root, --levels, --modes, --fill-layers and --report are needed")

    levels, tops, modes = args.levels.split(), args.tops.split(), args.modes.split()
    defs = dict(item.split("=", 1) for item in args.defs)
    misses = []
    keyed = []
    report = []
    table = []

    def say(line=""):
        report.append(line)

    try:
        data = {}
        for level in levels:
            data[level] = {"gds": read_counts(os.path.join(args.root, level, "gds_counts.txt"))}
            for variant in VARIANTS:
                entry = {"counts": read_counts(os.path.join(args.root, level, variant, "counts.txt")),
                         "caps": read_spef_caps(os.path.join(args.root, level, variant, "typ.spef"))}
                for mode in modes:
                    for corner in CORNERS:
                        entry[(mode, corner)] = read_sta(os.path.join(args.root, level, variant,
                                                                      f"sta_{mode}_{corner}.txt"))
                data[level][variant] = entry
        flat = {}
        for top in tops:
            for variant in VARIANTS:
                folder = os.path.join(args.root, top, variant, "flat")
                flat[(top, variant)] = {corner: read_flat(os.path.join(folder, f"flat_final_{corner}.txt"))
                                        for corner in CORNERS}
                flat[(top, variant)]["margins"] = read_margins(os.path.join(folder, "margins.txt"))
                flat[(top, variant)]["bound"] = {corner: read_endpoints(os.path.join(folder, f"flat_final_{corner}_endpoints.txt"))
                                                 for corner in CORNERS}
    except Unreadable as error:
        print(f"fill-timing can't be judged: {error}")
        return 0 if args.expect_failure else 1

    # fill counts: every layer of the GDS in the filled copy, none in the unfilled one
    say("Fill boxes per layer: the level's GDS (fill datatype) and its filled copy read back from its database")
    table += ["Fill boxes per layer in each level's GDS and in its filled copy, read back from the copy's database.",
              "At a top, *slice shapes* are the four slices' drawn metal and fill on that layer, over the whole slice on "
              "Metal5 and TopMetal1 and within 5 um of its edge on Metal2 to Metal4.", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Level", "     - Layer", "     - GDS", "     - Copy"]
    for level in levels:
        gds = data[level]["gds"]
        copy = data[level]["filled"]["counts"]
        bare = data[level]["unfilled"]["counts"]
        found_misses, rows = count_misses(level, gds, copy, args.fill_layers.split(),
                                          args.block_layers.split() if level in tops else [])
        misses += found_misses
        for row in rows:
            say("  " + " ".join(str(item) for item in row))
            if row[2] or row[3]:
                table += [f"   * - {level}", f"     - {row[1]}", f"     - {row[2]:,}", f"     - {row[3]:,}"]
        if bare:
            misses.append(f"{level}: the unfilled copy holds fill: {bare}")
    table.append("")

    # timing per level, mode and clock
    say()
    say("Worst slack and TNS per clock, ns: setup at the slow corner, hold at the fast one; unfilled -> filled")
    table += ["Worst slack and total negative slack per level, mode and clock in ns, setup at the slow corner and hold "
              "at the fast corner, of the unfilled and the grounded-fill copy.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Level, mode", "     - Clock", "     - Setup, unfilled", "     - Setup, filled", "     - TNS filled",
              "     - Hold, unfilled", "     - Hold, filled", "     - TNS filled"]
    loser_rows = []
    for level in levels:
        for mode in modes:
            for variant in VARIANTS:
                for corner in CORNERS:
                    count, names = data[level][variant][(mode, corner)]["unannotated"]
                    if count:
                        misses.append(f"{level} {variant} {mode} {corner}: {count} loaded nets without parasitics, "
                                      f"{' '.join(names)}")
            clocks = set()
            for variant in VARIANTS:
                for corner, side in CORNERS.items():
                    clocks |= {clock for (end_side, _), (clock, _) in data[level][variant][(mode, corner)]["ends"].items()
                               if end_side == side}
            if not clocks:
                misses.append(f"{level} {mode}: no timed endpoint")
            for clock in sorted(clocks):
                cells = {}
                for variant in VARIANTS:
                    for corner, side in CORNERS.items():
                        slack, tns, count = worst(data[level][variant][(mode, corner)]["ends"], side, clock)
                        cells[(variant, side)] = (slack, tns, count)
                        if slack is not None and slack < 0.0:
                            check = "setup" if side == "max" else "hold"
                            keyed.append((f"fill-timing-{level}-{mode}-{clock}-{check}",
                                          f"{level} {mode} {clock}: {variant} {check} slack {slack:+.4f} ns"))
                su, sf, hu, hf = (cells[("unfilled", "max")], cells[("filled", "max")], cells[("unfilled", "min")],
                                  cells[("filled", "min")])
                if su[2] != sf[2] or hu[2] != hf[2]:
                    misses.append(f"{level} {mode} {clock}: the copies time different endpoints "
                                  f"({su[2]}/{sf[2]} setup, {hu[2]}/{hf[2]} hold)")
                say(f"  {level:14s} {mode:6s} {clock:5s} setup {ns(su[0])} -> {ns(sf[0])} (TNS {ns(sf[1])}, "
                    f"{sf[2]} ends)  hold {ns(hu[0])} -> {ns(hf[0])} (TNS {ns(hf[1])}, {hf[2]} ends)")
                table += [f"   * - {level}, {mode}", f"     - {clock}", f"     - {ns(su[0])}", f"     - {ns(sf[0])}",
                          f"     - {ns(sf[1])}", f"     - {ns(hu[0])}", f"     - {ns(hf[0])}", f"     - {ns(hf[1])}"]
            # endpoints that lose most
            for corner, side in CORNERS.items():
                before = data[level]["unfilled"][(mode, corner)]["ends"]
                after = data[level]["filled"][(mode, corner)]
                losses = sorted(((before[key][1] - after["ends"][key][1], key) for key in before
                                 if key in after["ends"] and key[0] == side), reverse=True)
                for loss, key in losses[:args.losers]:
                    loser_rows.append((level, mode, corner, key[1], loss, after["ends"][key][1],
                                       after["paths"].get(key, [])))
    table.append("")

    # the nets on the losers' paths that gained most capacitance, with their layers
    say()
    say("Endpoints that lose most, per level, mode and side (loss and filled slack in ps; the path's nets that gained")
    say("most capacitance, in fF, with their routed length per layer in um)")
    table += ["Endpoints that lose most slack to the fill, per level, mode and side, with the filled slack, and the "
              "nets of the endpoint's worst path that gained most capacitance, with their routed layers.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Level, mode, side", "     - Endpoint", "     - Loss, ps", "     - Filled slack, ns",
              "     - Nets that gained most (fF, layers)"]
    for level in levels:
        wanted = set()
        rows = [row for row in loser_rows if row[0] == level]
        gains = {}
        before_caps = data[level]["unfilled"]["caps"]
        after_caps = data[level]["filled"]["caps"]
        for row in rows:
            ranked = sorted(((after_caps.get(net, 0.0) - before_caps.get(net, 0.0), net) for net in row[6]
                             if net in after_caps), reverse=True)[:3]
            gains[row[3], row[2], row[1]] = ranked
            wanted |= {net for _, net in ranked}
        layers = net_layers(defs[level], wanted) if level in defs else {}
        for row in rows:
            level_, mode, corner, endpoint, loss, slack, _ = row
            described = []
            for gain, net in gains[endpoint, corner, mode]:
                lengths = layers.get(net, {})
                spread = ", ".join(f"{layer} {length:.0f}" for layer, length in
                                   sorted(lengths.items(), key=lambda item: -item[1]) if length >= 1.0)
                described.append(f"{net} (+{gain * 1000:.1f}: {spread or 'no routed length found'})")
            side = "setup" if corner == "slow" else "hold"
            say(f"  {level:14s} {mode:6s} {side:5s} {endpoint} loses {loss * 1000:+.1f}, filled {slack:+.4f}; "
                f"{'; '.join(described)}")
            table += [f"   * - {level}, {mode}, {side}", f"     - ``{endpoint}``", f"     - {loss * 1000:+.1f}",
                      f"     - {slack:+.3f}", f"     - {'; '.join(described)}"]
    table.append("")

    # clock trees
    say()
    say("Clock trees, func mode: latest arrival at the register clock pins, ns (mean, spread max - min)")
    table += ["Clock trees in the func mode: mean latest arrival at the register clock pins and its spread (latest "
              "less earliest), in ns.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Level", "     - Clock, corner", "     - Sinks", "     - Insertion, unfilled", "     - Insertion, filled",
              "     - Spread, unfilled", "     - Spread, filled"]
    mode = modes[0]
    for level in levels:
        for corner in CORNERS:
            trees = {variant: data[level][variant][(mode, corner)]["trees"] for variant in VARIANTS}
            for clock in sorted(trees["unfilled"]):
                bare, full = trees["unfilled"][clock], trees["filled"].get(clock)
                if full is None or bare[0] == 0 or full[0] != bare[0]:
                    misses.append(f"{level} {clock} {corner}: the trees' sinks differ or are none")
                    continue
                say(f"  {level:14s} {clock:5s} {corner}  {bare[0]} sinks  insertion {bare[2]:.4f} -> {full[2]:.4f}  "
                    f"spread {bare[3] - bare[1]:.4f} -> {full[3] - full[1]:.4f}")
                table += [f"   * - {level}", f"     - {clock}, {corner}", f"     - {bare[0]:,}", f"     - {bare[2]:.3f}",
                          f"     - {full[2]:.3f}", f"     - {bare[3] - bare[1]:.3f}", f"     - {full[3] - full[1]:.3f}"]
    table.append("")

    # flat timing and slice budgets
    say()
    say("Flat timing of both levels and slice budgets in four contexts, ns; unfilled -> filled")
    table += ["Flat timing of both levels at each top (each slice instance with its own parasitics of the same copy) "
              "and the slice budgets in the four contexts, worst margin in ns.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Top", "     - Item", "     - Unfilled", "     - Filled"]
    for top in tops:
        rows = {}
        for variant in VARIANTS:
            slow, fast = flat[(top, variant)]["slow"], flat[(top, variant)]["fast"]
            for corner_data, corner in ((slow, "slow"), (fast, "fast")):
                if corner_data["unannotated"]:
                    misses.append(f"{top} {variant} flat {corner}: {corner_data['unannotated']} nets without parasitics")
            values = {
                "flat setup, slow": slow["summary"]["setup_wns"],
                "flat setup TNS, slow": slow["summary"]["setup_tns"],
                "flat hold, fast": fast["summary"]["hold_wns"],
                "flat hold, slow": slow["summary"]["hold_wns"],
            }
            for slice_name in sorted(slow["latency"]):
                values[f"slice clock insertion, slow, {slice_name}"] = slow["latency"][slice_name]
            margins = flat[(top, variant)]["margins"]
            for slice_name in sorted({row[0] for row in margins}):
                mine = [row for row in margins if row[0] == slice_name]
                values[f"budget setup, {slice_name}"] = min(row[3] for row in mine)
                values[f"budget hold, {slice_name}"] = min(row[4] for row in mine)
            rows[variant] = values
            for item, value in values.items():
                if ("setup" in item or "hold" in item) and "TNS" not in item and value < 0.0:
                    check = ("budget-" if item.startswith("budget") else "flat-") + \
                        ("setup" if "setup" in item else "hold")
                    keyed.append((f"fill-timing-{top}-{check}", f"{top} {variant}: {item} {value:+.4f} ns"))
        for item in rows["unfilled"]:
            bare, full = rows["unfilled"][item], rows["filled"].get(item)
            if full is None:
                misses.append(f"{top}: {item} is missing from the filled copy")
                continue
            say(f"  {top:14s} {item:40s} {bare:+.4f} -> {full:+.4f}")
            table += [f"   * - {top}", f"     - {item}", f"     - {bare:+.3f}", f"     - {full:+.3f}"]
    table.append("")

    # the bound between the ends: launch and data of one copy against the capture branch of the other
    say()
    say("Mixed bound per clock, ns: setup with launch and data grounded and capture unfilled, hold the other way round;")
    say("the worst endpoint, and whether its bound moves the capture branch alone or the whole capture clock path")
    table += ["Worst slack per level, mode and clock of each copy and of the mixed bound, in ns: for setup the launch "
              "clock and the data path of the grounded copy against the capture branch of the unfilled one, for hold "
              "the other way round. *Branch* moves only the capture clock below the pin where it parts from the "
              "launch clock; *whole* moves the whole capture clock path. Flat rows time both levels at each top.", "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - Level, mode", "     - Clock, side", "     - Unfilled", "     - Grounded", "     - Mixed",
              "     - Worst endpoint (form)"]
    bound_sets = []
    for level in levels:
        for mode in modes:
            for corner, side in CORNERS.items():
                bound_sets.append((level, mode, side, data[level]["unfilled"][(mode, corner)]["bound"],
                                   data[level]["filled"][(mode, corner)]["bound"]))
    for top in tops:
        for corner, side in CORNERS.items():
            bound_sets.append((top, "flat", side, flat[(top, "unfilled")]["bound"][corner],
                               flat[(top, "filled")]["bound"][corner]))
    for level, mode, side, bare, full in bound_sets:
        check = "setup" if side == "max" else "hold"
        found, unbounded = mixed_bound(bare, full, side)
        for text in unbounded[:3]:
            misses.append(f"{level} {mode} {check}: no mixed bound: {text}")
        if not found:
            misses.append(f"{level} {mode} {check}: no endpoint bounded")
        for clock in sorted({clock for _, clock, _ in found.values()}):
            mine = [(value, pin, form) for pin, (value, end_clock, form) in found.items() if end_clock == clock]
            value, pin, form = min(mine)
            ends_u = [slack for (end_side, _), (end_clock, slack) in bare["ends"].items()
                      if end_side == side and end_clock == clock]
            ends_g = [slack for (end_side, _), (end_clock, slack) in full["ends"].items()
                      if end_side == side and end_clock == clock]
            negative = sum(1 for item in mine if item[0] < 0.0)
            say(f"  {level:14s} {mode:6s} {clock:5s} {check:5s} unfilled {ns(min(ends_u))} grounded {ns(min(ends_g))} "
                f"mixed {ns(value)} at {pin} ({form}), {negative} endpoints below zero")
            table += [f"   * - {level}, {mode}", f"     - {clock}, {check}", f"     - {ns(min(ends_u))}",
                      f"     - {ns(min(ends_g))}", f"     - {ns(value)}", f"     - ``{pin}`` ({form})"]
            if value < 0.0:
                name = f"fill-timing-{level}-flat-mixed-{check}" if mode == "flat" else \
                    f"fill-timing-{level}-{mode}-{clock}-mixed-{check}"
                keyed.append((name, f"{level} {mode} {clock}: mixed {check} bound {value:+.4f} ns at {pin}, "
                                    f"{negative} endpoints below zero"))
    table.append("")

    say()
    pending = read_pending(args.pending)
    opened = [(key, message) for key, message in keyed if key in pending]
    misses += [message for key, message in keyed if key not in pending]
    for key, message in opened:
        say(f"open: {message} ({key}, in the pending list)")
    for miss in misses:
        say(f"miss: {miss}")
    if misses:
        say(f"fill-timing: FAIL, {len(misses)} misses, {len(opened)} open")
    elif opened:
        say(f"fill-timing: OPEN, {len(opened)} open items, every one in the pending list")
    else:
        say("fill-timing: PASS")
    text = "\n".join(report) + "\n"
    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if args.table:
        header = [f"..  Generated by scripts/fill_timing.py (make fill-timing) from run {args.run}; do not edit.", "",
                  f"Timing of the filled layouts, run {args.run}", "-" * len(f"Timing of the filled layouts, run {args.run}"),
                  ""]
        with open(args.table, "w") as handle:
            handle.write("\n".join(header + table) + "\n")
    if args.expect_failure:
        return 0 if misses else 1
    return 1 if misses else 0


def read_pending(path):
    keys = set()
    if path:
        for line in lines_of(path):
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())
