#!/usr/bin/env python3
"""Hold the power grids of both levels to their common drop budget and to the technology LEF's DC current limits."""
import argparse
import collections
import csv
import json
import math
import pathlib
import re
import sys

DROP_BUDGET_PCT = 3.0
DROP_SHARES_PCT = {"wcb_slice": 2.0, "wcb_top": 1.0}
RAILS = ["VDD", "VSS"]
BIN = 20.0
TOLERANCE = 0.002
VIA_REACH = 3.0


class Unreadable(Exception):
    pass


def read_pending(path):
    keys = set()
    if path:
        for line in pathlib.Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


class Technology:
    """Layer order, DC current limits and fixed vias of the technology LEF."""

    def __init__(self, path):
        self.routing = []
        self.cut_between = {}
        self.limit = {}
        self.vias = {}
        layer = None
        kind = None
        via = None
        last_routing = None
        pending_cut = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
                kind = None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
                if kind == "ROUTING":
                    if pending_cut and last_routing:
                        self.cut_between[(last_routing, layer)] = pending_cut
                    self.routing.append(layer)
                    last_routing = layer
                    pending_cut = None
                elif kind == "CUT":
                    pending_cut = layer
            elif words[0] == "DCCURRENTDENSITY" and layer:
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise Unreadable("%s: only 'DCCURRENTDENSITY AVERAGE value ;' is read: %s" % (path, line.strip()))
                self.limit[layer] = float(words[2])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.vias[via] = {"layers": [], "cuts": 0}
                current = None
            elif via and words[0] == "LAYER":
                current = words[1]
                self.vias[via]["layers"].append(current)
            elif via and words[0] == "RECT" and current and current not in self.routing:
                self.vias[via]["cuts"] += 1
            elif via and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
        if not self.routing or not self.limit:
            raise Unreadable("%s: no routing layers or no DC current limits" % path)

    def cut(self, lower, upper):
        pair = tuple(sorted((lower, upper), key=self.routing.index))
        if pair not in self.cut_between:
            raise Unreadable("no cut layer between %s and %s" % pair)
        return self.cut_between[pair]


class Macros:
    """Supply pin shapes of the macros, from their LEF, in the macro's own frame."""

    def __init__(self, paths):
        self.size = {}
        self.pins = collections.defaultdict(list)
        for path in paths:
            macro = None
            pin = None
            supply = False
            layer = None
            for line in pathlib.Path(path).read_text(errors="replace").splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                    supply = False
                elif pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    supply = True
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and supply and words[0] == "RECT":
                    self.pins[macro].append((pin, layer, tuple(float(value) for value in words[1:5])))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None


def turn(box, orient, width, height, x, y):
    """A box of a macro's frame placed at (x, y) in the given orientation."""
    corners = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        elif orient == "FE":
            point = (height - py, width - px)
        else:
            raise Unreadable("unknown orientation %s" % orient)
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


class Grid:
    """The supply shapes and vias of one layout, from its DEF."""

    def __init__(self, path, macros, technology):
        text = pathlib.Path(path).read_text()
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.boxes = collections.defaultdict(lambda: collections.defaultdict(list))
        self.vias = collections.defaultdict(lambda: collections.defaultdict(list))
        via_cuts = {name: (via["layers"], via["cuts"]) for name, via in technology.vias.items()}
        block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
        for statement in re.split(r";\s*\n", block.group(1) if block else ""):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            if layers and rowcol:
                via_cuts[words[1]] = ([layers.group(1), layers.group(2), layers.group(3)],
                                      int(rowcol.group(1)) * int(rowcol.group(2)))
            elif layers:
                via_cuts[words[1]] = ([layers.group(1), layers.group(2), layers.group(3)], 1)
            else:
                cuts = re.findall(r"\+ RECT (\S+)", statement)
                if not cuts:
                    raise Unreadable("%s: via %s is neither an array nor a list of shapes" % (path, words[1]))
                routing = [layer for layer in cuts if layer in technology.routing]
                cut = [layer for layer in cuts if layer not in technology.routing]
                via_cuts[words[1]] = (sorted(set(routing), key=technology.routing.index) + cut[:1], len(cut))

        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        for statement in re.split(r";\s*\n", special.group(1) if special else ""):
            head = re.match(r"\s*- (\S+)", statement)
            if not head:
                continue
            net = head.group(1)
            for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
                words = part.replace("(", " ").replace(")", " ").split()
                layer, width = words[0], float(words[1]) / units
                points = []
                for word in words[2:]:
                    if word in ("+", "SHAPE", "STRIPE", "FOLLOWPIN", "DRCFILL", "RING", "COREWIRE", "BLOCKWIRE",
                                "PADRING", "BLOCKRING", "IOWIRE", "FILLWIRE", "FILLWIREOPC", "BLOCKAGEWIRE", "MASK"):
                        continue
                    if word == "RECT":
                        raise Unreadable("%s: RECT in a special wire is not read" % path)
                    if re.fullmatch(r"-?\d+|\*", word):
                        points.append(word)
                    elif word in via_cuts:
                        x, y = self.point(points, units)
                        layers, cuts = via_cuts[word]
                        lower, upper = sorted((layer for layer in layers if layer in technology.routing),
                                              key=technology.routing.index)
                        self.add_via(net, lower, upper, x, y, cuts)
                    else:
                        raise Unreadable("%s: unknown word %r in the wiring of %s" % (path, word, net))
                coordinates = self.path(points, units)
                half = width / 2
                for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                    self.add_box(net, layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

        pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        for statement in re.split(r";\s*\n", pins.group(1) if pins else ""):
            if "+ SPECIAL" not in statement or not re.search(r"\+ USE (POWER|GROUND)", statement):
                continue
            net = re.search(r"\+ NET (\S+)", statement).group(1)
            # A supply pin may have several ports, each with its shapes and its place.
            ports = statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]
            for port in ports:
                shapes = re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (\S+) (\S+) \) \( (\S+) (\S+) \)", port)
                places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", port)
                if len(places) != 1 or places[0][2] != "N" or not shapes:
                    raise Unreadable("%s: a port of the supply pin of %s is not placed N with its shapes" % (path, net))
                x, y = float(places[0][0]) / units, float(places[0][1]) / units
                for layer, *box in shapes:
                    x0, y0, x1, y1 = (float(value) / units for value in box)
                    self.add_box(net, layer, (x + x0, y + y0, x + x1, y + y1))

        supply_of = {}
        for statement in re.split(r";\s*\n", special.group(1) if special else ""):
            head = re.match(r"\s*- (\S+)", statement)
            if head:
                for owner, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
                    if owner == "*":
                        supply_of[pin] = head.group(1)
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)",
                                 components.group(1) if components else ""):
            master = match.group(2)
            if master not in macros.pins:
                continue
            width, height = macros.size[master]
            x, y = float(match.group(3)) / units, float(match.group(4)) / units
            for pin, layer, box in macros.pins[master]:
                if pin in supply_of:
                    self.add_box(supply_of[pin], layer, turn(box, match.group(5), width, height, x, y), "pin")

    @staticmethod
    def point(points, units):
        coordinates = Grid.path(points, units)
        if not coordinates:
            raise Unreadable("a via without a point")
        return coordinates[-1]

    @staticmethod
    def path(points, units):
        coordinates = []
        for x, y in zip(points[0::2], points[1::2]):
            previous = coordinates[-1] if coordinates else (None, None)
            coordinates.append((previous[0] if x == "*" else float(x) / units, previous[1] if y == "*" else float(y) / units))
        return coordinates

    def add_box(self, net, layer, box, kind="grid"):
        for column in range(math.floor(box[0] / BIN), math.floor(box[2] / BIN) + 1):
            for row in range(math.floor(box[1] / BIN), math.floor(box[3] / BIN) + 1):
                self.boxes[(net, layer)][(column, row)].append((box, kind))

    def add_via(self, net, lower, upper, x, y, cuts):
        self.vias[(net, lower, upper)][(math.floor(x / BIN), math.floor(y / BIN))].append((x, y, cuts))

    def under(self, net, layer, point):
        column, row = math.floor(point[0] / BIN), math.floor(point[1] / BIN)
        return [(box, kind) for box, kind in self.boxes.get((net, layer), {}).get((column, row), [])
                if box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE]

    def width(self, net, layer, start, end):
        """(width across the segment, whether it lies on the grid) from the shapes under both ends, or None."""
        first = self.under(net, layer, start)
        last = self.under(net, layer, end)
        both = [(box, kind) for box, kind in first if (box, kind) in last]
        if both:
            grid = [box for box, kind in both if kind == "grid"]
            if start[1] == end[1] and start[0] != end[0]:
                across = [box[3] - box[1] for box in grid or [box for box, _ in both]]
            elif start[0] == end[0] and start[1] != end[1]:
                across = [box[2] - box[0] for box in grid or [box for box, _ in both]]
            else:
                across = [min(box[2] - box[0], box[3] - box[1]) for box in grid or [box for box, _ in both]]
            return max(across), bool(grid)
        if first and last:
            # The ends lie on two shapes that meet, so the narrower of the two carries the current.
            narrow = min(max(min(box[2] - box[0], box[3] - box[1]) for box, _ in shapes) for shapes in (first, last))
            return narrow, all(kind == "grid" for _, kind in first + last)
        return None

    def via(self, net, lower, upper, start, end):
        """The via of the right layers between the ends of a via segment, or else near one of them, as (x, y, cuts)."""
        # The solver joins the layers at the nodes that it has on each, which can stand a strap's pitch apart.
        left, right = min(start[0], end[0]) - VIA_REACH, max(start[0], end[0]) + VIA_REACH
        bottom, top = min(start[1], end[1]) - VIA_REACH, max(start[1], end[1]) + VIA_REACH
        found = None
        for column in range(math.floor(left / BIN), math.floor(right / BIN) + 1):
            for row in range(math.floor(bottom / BIN), math.floor(top / BIN) + 1):
                for via in self.vias.get((net, lower, upper), {}).get((column, row), []):
                    between = left + VIA_REACH - 1.0 <= via[0] <= right - VIA_REACH + 1.0 and \
                        bottom + VIA_REACH - 1.0 <= via[1] <= top - VIA_REACH + 1.0
                    distance = min(math.hypot(via[0] - x, via[1] - y) for x, y in (start, end))
                    if (between or distance <= VIA_REACH) and (found is None or distance < found[0]):
                        found = (distance, via)
        return None if found is None else found[1]


def power_corner(report_path):
    """The corner at which a sign-off run computed the power that its drop and currents rest on."""
    report = json.loads(pathlib.Path(report_path).read_text())
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Unreadable("%s: the power check was not run" % report_path)
    for item in check["items"]:
        match = re.search(r", corner (\S+)$", item["text"])
        if item["name"] == "total" and match:
            return match.group(1)
    raise Unreadable("%s: the power check names no corner" % report_path)


def drops(report_path):
    """The static drop of each rail, in percent of the supply, from a sign-off report."""
    report = json.loads(pathlib.Path(report_path).read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable("%s: the ir check was not run" % report_path)
    found = {}
    for item in check["items"]:
        match = re.fullmatch(r"drop/(\S+)", item["name"])
        value = re.match(r"([-+0-9.eE]+) %", item["text"])
        if match and value and item["status"] in ("pass", "fail"):
            found[match.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in found]
    if missing:
        raise Unreadable("%s: no drop for %s" % (report_path, " ".join(missing)))
    return found


def densities(current_path, net, grid, technology):
    """Segments and vias of the grid as (share of the limit, text), the same for the links into cell and macro
    pins, and the rows that match no shape."""
    judged = []
    pins = []
    unmatched = []
    through = collections.defaultdict(float)
    with open(current_path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or header[0].strip() != "Node0 Layer" or len(header) != 7:
            raise Unreadable("%s: not a current file of the solver" % current_path)
        for row in rows:
            if len(row) != 7:
                raise Unreadable("%s: short row %s" % (current_path, row))
            lower, upper = row[0], row[3]
            start = (float(row[1]), float(row[2]))
            end = (float(row[4]), float(row[5]))
            milliamps = abs(float(row[6])) * 1e3
            where = "(%.2f, %.2f) to (%.2f, %.2f)" % (*start, *end)
            if lower == upper:
                found = grid.width(net, lower, start, end)
                if found is None:
                    unmatched.append("%s %s" % (lower, where))
                    continue
                width, on_grid = found
                limit = technology.limit.get(lower)
                if limit is None:
                    raise Unreadable("no DC current limit for %s" % lower)
                if width <= 0.0:
                    raise Unreadable("%s: a shape of no width at %s" % (current_path, where))
                entry = (milliamps / width / limit, "%s %.3g mA over %.2f um, %.3g mA/um against %.3g, %s" % (
                    lower, milliamps, width, milliamps / width, limit, where))
                (judged if on_grid else pins).append(entry)
            else:
                pair = tuple(sorted((lower, upper), key=technology.routing.index))
                via = grid.via(net, *pair, start, end)
                if via is None:
                    unmatched.append("%s-%s %s" % (*pair, where))
                    continue
                through[pair + via] += milliamps
    # The solver can join one via array to its wires at several nodes, so the rows of one via add up.
    for (lower, upper, x, y, cuts), milliamps in through.items():
        cut = technology.cut(lower, upper)
        limit = technology.limit.get(cut)
        if limit is None:
            raise Unreadable("no DC current limit for %s" % cut)
        judged.append((milliamps / cuts / limit, "%s %.3g mA over %d cuts, %.3g mA a cut against %.3g, at (%.2f, %.2f)" % (
            cut, milliamps, cuts, milliamps / cuts, limit, x, y)))
    if not judged:
        raise Unreadable("%s: no segment" % current_path)
    return judged, pins, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT_FOLDER=DEF",
                        help="a level's sign-off output folder and the DEF that it judged")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and hardened blocks")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--show", type=int, default=5, help="worst segments to list")
    parser.add_argument("--label", default="", help="corner of the runs, which the open items' keys carry")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    misses = 0
    still_open = 0

    def result(name, passed, detail):
        nonlocal misses, still_open
        key = "grid-current-%s%s" % (args.label + "-" if args.label else "", name)
        listed = key in pending
        if passed and listed:
            print("%-22s MISS  %s; listed as open under %s, which must be removed" % (name, detail, key))
            misses += 1
        elif passed:
            print("%-22s pass  %s" % (name, detail))
        elif listed:
            print("%-22s open  %s (%s)" % (name, detail, key))
            still_open += 1
        else:
            print("%-22s MISS  %s" % (name, detail))
            misses += 1

    try:
        technology = Technology(args.tech_lef)
        macros = Macros(args.lef)
        levels = {}
        for entry in args.level:
            name, folder, layout = entry.split("=")
            levels[name] = (pathlib.Path(folder), layout)
        if sorted(levels) != sorted(DROP_SHARES_PCT):
            raise Unreadable("both levels are needed, got %s" % " ".join(sorted(levels)))

        # both levels at one corner, since a top counts each slice with the slice's own run
        corners = {name: power_corner(folder / "report.json") for name, (folder, _) in levels.items()}
        result("corner", len(set(corners.values())) == 1,
               ", ".join("%s at %s" % (name, corners[name]) for name in sorted(corners)))

        # drop shares of the levels
        shares = {name: drops(folder / "report.json") for name, (folder, _) in levels.items()}
        for rail in RAILS:
            parts = ", ".join("%s %.3f%% (plan %.0f%%)" % (name, shares[name][rail], DROP_SHARES_PCT[name]) for name in sorted(shares))
            total = sum(shares[name][rail] for name in shares)
            result("drop-%s" % rail, total <= DROP_BUDGET_PCT, "%.3f%% against %.0f%%: %s" % (total, DROP_BUDGET_PCT, parts))

        # current density
        for name, (folder, layout) in sorted(levels.items()):
            grid = Grid(layout, macros, technology)
            for rail in RAILS:
                judged, pins, unmatched = densities(folder / "ir" / ("%s.current.csv" % rail), rail, grid, technology)
                judged.sort(key=lambda entry: -entry[0])
                if pins:
                    worst = max(pins)
                    print("%-22s %d links within cell and macro pins, not judged, worst %.1f%% of the limit: %s" % (
                        "  %s %s" % (name, rail), len(pins), 100 * worst[0], worst[1]))
                over = [entry for entry in judged if entry[0] > 1.0]
                for ratio, text in judged[:args.show]:
                    print("%-22s %5.1f%% of the limit: %s" % ("  %s %s" % (name, rail), 100 * ratio, text))
                result("density-%s-%s" % (name, rail), not over and not unmatched,
                       "%d segments and vias, %d over the limit, worst %.1f%% of it%s" % (
                           len(judged), len(over), 100 * judged[0][0],
                           ("; %d match no shape of the grid, such as %s" % (len(unmatched), unmatched[0])) if unmatched else ""))
    except (OSError, ValueError, KeyError, ZeroDivisionError, json.JSONDecodeError, Unreadable) as error:
        print("the grid can't be judged: %s" % error)
        return 0 if args.expect_failure else 1

    if args.expect_failure:
        if misses == 0:
            print("the bad case passed every check")
            return 1
        print("the bad case missed %d checks, as it must" % misses)
        return 0
    print("%d checks missed, %d open" % (misses, still_open))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
