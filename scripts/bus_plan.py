#!/usr/bin/env python3
"""Write the bus plan of the routed top: stations, layers, repeaters, slice pins and flat slack of each long bus."""
import argparse
import collections
import fnmatch
import pathlib
import re
import sys

sys.setrecursionlimit(100000)

from flat_timing import Unreadable, add_end_arguments, read_ends, worst

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
HOLD_DELAY = re.compile(r"sg13g2_dly")
REGISTER = re.compile(r"sg13g2_s?df|sg13g2_dl[hl]")
DIODE = re.compile(r"sg13g2_antenna")
ORIENTATION = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY", "W": "R90", "E": "R270"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk"}
TEST_PINS = {"SCE", "SCD", "scan_en", "scan_mode", "scan_in"}
RESET_PINS = {"RESET_B", "SET_B", "rst_n"}


class Library:
    """Cell sizes and pin directions and shapes from LEF."""

    def __init__(self, paths):
        self.size = {}
        self.direction = {}
        self.shape = {}
        for path in paths:
            macro = pin = None
            layer = None
            for line in pathlib.Path(path).read_text().splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "SIZE" and pin is None:
                    self.size[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.direction[(macro, pin)] = words[1]
                elif macro and pin and words[0] == "LAYER":
                    layer = words[1]
                elif macro and pin and words[0] == "RECT" and (macro, pin) not in self.shape:
                    x0, y0, x1, y1 = map(float, words[1:5])
                    self.shape[(macro, pin)] = ((x0 + x1) / 2, (y0 + y1) / 2, layer)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None


def section(text, name, path):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = text.find("\nEND %s" % name)
    if not start or end < 0:
        raise Unreadable("%s: no %s section" % (path, name))
    return text[start.end():end]


def unescape(name):
    return name.replace("\\", "")


class Layout:
    """Components, ports and nets of a routed DEF, with the routed length of each net by layer."""

    def __init__(self, path, library, wires=True):
        text = pathlib.Path(path).read_text()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not units:
            raise Unreadable("%s: no UNITS line" % path)
        scale = float(units.group(1))
        self.library = library
        self.components = {}
        for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            where = (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None
            self.components[unescape(name)] = (master, where)
        self.ports = {}
        for block in section(text, "PINS", path).split(";\n"):
            head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", block)
            if not head:
                continue
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", block)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", block)
            self.ports.setdefault(unescape(head.group(1)), (
                (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
                layer.group(1) if layer else None, direction.group(1) if direction else None))
        self.connections = {}
        self.lengths = {}
        for block in section(text, "NETS", path).split("\n    - ")[1:]:
            head, _, routing = block.partition("+ ROUTED")
            name = unescape(head.split()[0])
            self.connections[name] = [(unescape(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
            if wires:
                self.lengths[name] = self.routed_lengths(routing, scale)
        self.cones = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_of = {}
        self.pins_of = collections.defaultdict(list)
        for net, pins in self.connections.items():
            for comp, pin in pins:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    if self.port_direction(pin) == "INPUT":
                        self.driver[net] = (comp, pin)
                    else:
                        self.loads[net].append((comp, pin))
                    continue
                self.pins_of[comp].append(pin)
                if self.direction(comp, pin) == "OUTPUT":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    @staticmethod
    def routed_lengths(routing, scale):
        lengths = collections.Counter()
        for segment in re.split(r"\bNEW\b", routing):
            words = segment.split()
            if not words:
                continue
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                if previous is None:
                    current = (int(x), int(y))
                else:
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    lengths[words[0]] += (abs(current[0] - previous[0]) + abs(current[1] - previous[1])) / scale
                previous = current
        return lengths

    def master(self, comp):
        return self.components[comp][0]

    def direction(self, comp, pin):
        return self.library.direction.get((self.master(comp), pin), "INPUT")

    def port_direction(self, port):
        return self.ports.get(port, (None, None, None))[2]

    def location(self, comp, pin):
        if comp == "PIN":
            return self.ports[pin][0]
        master, where = self.components[comp]
        if where is None:
            return None
        shape = self.library.shape.get((master, pin))
        if master.startswith("wcb_") and shape and where[2] == "N":
            return (where[0] + shape[0], where[1] + shape[1])
        return where[:2]

    def kind(self, comp):
        if comp == "PIN":
            return "port"
        master = self.master(comp)
        if REPEATER.match(master):
            return "repeater"
        if HOLD_DELAY.match(master):
            return "hold"
        if REGISTER.match(master):
            return "register"
        if master.startswith("RM_") or master.startswith("wcb_"):
            return "macro"
        return "logic"

    def input_net(self, comp):
        for pin in self.pins_of[comp]:
            if self.direction(comp, pin) != "OUTPUT":
                return self.net_of[(comp, pin)]
        return None

    def trace(self, sink):
        """The driver of a sink behind its repeaters and hold delays, with those cells and the nets passed."""
        net = self.net_of.get(sink)
        cells = []
        nets = []
        while net is not None and net not in nets:
            nets.append(net)
            root = self.driver.get(net)
            if root is None or self.kind(root[0]) not in ("repeater", "hold"):
                return root, cells, nets
            cells.append(root[0])
            net = self.input_net(root[0])
        return None, cells, nets

    def sources(self, net, seen=None):
        """Registers, macros, slice pins and ports whose outputs reach a net through any logic."""
        if net in self.cones:
            return self.cones[net]
        seen = set() if seen is None else seen
        seen.add(net)
        found = set()
        root = self.driver.get(net)
        if root is not None:
            if root[0] == "PIN" or self.kind(root[0]) in ("register", "macro"):
                found.add(root)
            else:
                for pin in self.pins_of[root[0]]:
                    if pin in CLOCK_PINS or self.direction(root[0], pin) == "OUTPUT":
                        continue
                    upstream = self.net_of[(root[0], pin)]
                    if upstream not in seen:
                        found |= self.sources(upstream, seen)
        self.cones[net] = frozenset(found)
        return self.cones[net]

    def sinks(self):
        for comp, pins in self.pins_of.items():
            if DIODE.match(self.master(comp)) or self.kind(comp) in ("repeater", "hold"):
                continue
            for pin in pins:
                if self.direction(comp, pin) != "OUTPUT":
                    yield comp, pin
        for port, (_, _, direction) in self.ports.items():
            if direction == "OUTPUT":
                yield "PIN", port


def group(comp):
    """The register bank or macro a cell belongs to, without bit indices and synthesis suffixes."""
    name = re.sub(r"\$.*", "", comp)
    name = re.sub(r"\[\d+\]", "", name)
    return re.sub(r"_\d+$", "", name) if name.startswith("u_") else name


def match(comp, pin, pattern):
    """PIN:NAME for a port, INSTANCE/PIN for a slice pin, a cell name pattern otherwise."""
    if pattern.startswith("PIN:"):
        return comp == "PIN" and fnmatch.fnmatchcase(pin, pattern[4:])
    if "/" in pattern:
        instance, name = pattern.split("/")
        return comp != "PIN" and fnmatch.fnmatchcase(comp, instance) and fnmatch.fnmatchcase(pin, name)
    return comp != "PIN" and fnmatch.fnmatchcase(comp, pattern)


def bus_table():
    """Each bus of the plan as its segments: sinks, drivers, pins left out, drivers refused."""
    functional = CLOCK_PINS | TEST_PINS | RESET_PINS
    buses = [("span", "span input", [
        ("*", "PIN:span_*", functional, []),
        ("PIN:span_ready", "*", functional, []),
        ("u_span_queue.u_queue_*.u_macro", "u_span_queue.input_*", functional, [])])]
    for index, name in enumerate(SLICES):
        buses += [
            ("queue_to_feeder%d" % index, "distributor to feeder %d" % index, [
                ("u_feeder%d.*" % index, "*", functional, ["PIN:*", "u_feeder%d.*" % index, "u_slice*"])]),
            ("op%d" % index, "ops to slice %d" % index, [
                ("%s/op_*" % name, "*", functional, []),
                ("*", "%s/op_ready" % name, functional, [])]),
            ("result%d" % index, "results of slice %d" % index, [
                ("*", "%s/res_*" % name, functional, [])]),
            ("credit%d" % index, "credits to slice %d" % index, [
                ("%s/res_credit" % name, "*", functional, [])]),
            ("status%d" % index, "counters of slice %d" % index, [
                ("*", "%s/stat_*" % name, functional, []),
                ("%s/stat_clear" % name, "*", functional, [])])]
    buses += [
        ("coverage", "coverage output", [
            ("u_cov_merge.*", "u_collector*", functional, []),
            ("PIN:cov_*", "*", functional, []),
            ("*", "PIN:cov_ready", functional, [])]),
        ("take", "merge take to the collectors", [("u_collector*", "cone:u_cov_merge.*", functional, [])]),
        ("texture", "texture pass-through", [
            ("*", "PIN:tex_in_*", functional, []),
            ("u_tex_pipe.east_*", "u_tex_pipe.west_*", functional, []),
            ("PIN:tex_out_*", "*", functional, [])]),
        ("ahb", "AHB-Lite", [
            ("*", "PIN:ahb_*", functional, []),
            ("PIN:ahb_*", "*", functional, [])]),
        ("snapshot", "counter snapshot and clear", [
            ("u_snapshot_cdc.hold_data*", "*", functional, ["PIN:*", "u_snapshot_cdc.*"]),
            ("u_snapshot_cdc.captured_data*", "u_snapshot_cdc.hold_data*", functional, [])]),
        ("reset", "core reset", [
            ("*", "PIN:rst_n", CLOCK_PINS | TEST_PINS, []),
            ("u_slice*/rst_n", "cone:gen_region_reset*", CLOCK_PINS | TEST_PINS, [])]),
        ("hresetn", "bus reset", [("*", "PIN:hresetn", CLOCK_PINS | TEST_PINS, [])]),
        ("scan_en", "scan enable", [("*", "PIN:scan_en", CLOCK_PINS | RESET_PINS, [])])]
    return buses


def bounds(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    if max(xs) - min(xs) < 1 and max(ys) - min(ys) < 1:
        return "(%.0f, %.0f)" % (xs[0], ys[0])
    return "x %.0f to %.0f, y %.0f to %.0f" % (min(xs), max(xs), min(ys), max(ys))


def short(master):
    return master.replace("sg13g2_", "")


def measure(layout, segments, traced):
    """Everything the plan reports of one bus, from its matched sinks."""
    found = {"sinks": 0, "stations": collections.OrderedDict(), "repeaters": set(), "holds": set(), "nets": set(),
             "series": 0, "run": 0.0, "sink_pins": [], "slice_pins": collections.defaultdict(set), "ports": set()}
    for sink_pattern, root_pattern, left_out, refused in segments:
        cone = root_pattern.startswith("cone:")
        for sink, (root, cells, nets) in traced.items():
            if root is None or sink[1] in left_out or not match(*sink, sink_pattern):
                continue
            starts = []
            if cone:
                starts = [start for start in layout.sources(nets[-1]) if match(*start, root_pattern[5:])]
                if not starts:
                    continue
                root = max(starts, key=lambda start: distance(layout, start, sink))
            elif not match(*root, root_pattern) or any(match(*root, pattern) for pattern in refused):
                continue
            found["sinks"] += 1
            found["sink_pins"].append(sink)
            found["nets"].update(nets)
            found["repeaters"].update(cell for cell in cells if layout.kind(cell) == "repeater")
            found["holds"].update(cell for cell in cells if layout.kind(cell) == "hold")
            found["series"] = max(found["series"], sum(1 for cell in cells if layout.kind(cell) == "repeater"))
            start, end = layout.location(*root), layout.location(*sink)
            if start and end:
                found["run"] = max(found["run"], abs(start[0] - end[0]) + abs(start[1] - end[1]))
            for comp, pin in [root, sink] + starts:
                if comp == "PIN":
                    found["ports"].add(re.sub(r"\[\d+\]", "", pin))
                elif comp in SLICES:
                    found["slice_pins"][comp].add(pin)
                elif layout.kind(comp) in ("register", "macro"):
                    where = layout.location(comp, pin)
                    found["stations"].setdefault(group(comp), set()).add((comp, where))
    layers = collections.Counter()
    for net in found["nets"]:
        layers.update(layout.lengths.get(net, {}))
    found["layers"] = layers
    return found


def distance(layout, start, end):
    first, second = layout.location(*start), layout.location(*end)
    return abs(first[0] - second[0]) + abs(first[1] - second[1]) if first and second else 0.0


def slice_pin_text(library, pins):
    """Pins on the slice, by interface, with edge, layer and place in the slice's own coordinates."""
    if not pins:
        return "none"
    height = library.size["wcb_slice"][1]
    names = set().union(*pins.values())
    groups = collections.defaultdict(list)
    for name in names:
        prefix = name.split("_")[0]
        groups[prefix + "_*" if prefix in ("op", "res", "stat") else name].append(name)
    parts = []
    for name in sorted(groups):
        shapes = [library.shape[("wcb_slice", pin)] for pin in groups[name] if ("wcb_slice", pin) in library.shape]
        if len(shapes) < len(groups[name]):
            raise Unreadable("the slice's LEF lacks %d pins of %s" % (len(groups[name]) - len(shapes), name))
        edges = {"north" if y > height / 2 else "south" for _, y, _ in shapes}
        layers = {layer for _, _, layer in shapes}
        xs = [x for x, _, _ in shapes]
        place = "x = %.2f" % xs[0] if len(xs) == 1 else "x = %.2f to %.2f" % (min(xs), max(xs))
        parts.append("``%s`` (%d, %s, %s, %s)" % (name, len(shapes), "/".join(sorted(edges)), "/".join(sorted(layers)), place))
    return "; ".join(parts) + " on " + ", ".join("``%s``" % name for name in sorted(pins))


def station_text(stations):
    """Register banks and macros of a bus; banks of fewer than 4 flops are counted with their unit."""
    kept = collections.OrderedDict()
    for name, members in stations.items():
        if len(members) < 4 and "." in name and "u_macro" not in name:
            name = name.split(".")[0] + " control"
        kept.setdefault(name, set()).update(members)
    return "; ".join("``%s`` (%d, %s)" % (name, len(members), bounds([where for _, where in members if where]))
                     for name, members in kept.items()) or "none"


def feedthroughs(slice_layout):
    """Slice ports wired to other ports through nothing but repeaters."""
    found = []
    for port, (_, _, direction) in slice_layout.ports.items():
        if direction != "OUTPUT":
            continue
        root, _, _ = slice_layout.trace(("PIN", port))
        if root and root[0] == "PIN":
            found.append("%s to %s" % (root[1], port))
    return sorted(found)


def worst_text(found):
    """The worse of the two ends, named, or n/a where neither end has a path."""
    value, where = worst(found)
    return "n/a" if value is None else "%+.3f (%s)" % (value, where)


def rst_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: %s" % " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append("   %s %s" % ("* -" if index == 0 else "  -", cell))
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed top DEF")
    parser.add_argument("--slice-def", required=True, help="routed slice DEF, for feedthroughs")
    parser.add_argument("--lef", action="append", default=[], help="cell, macro and slice LEF")
    add_end_arguments(parser)
    parser.add_argument("--title", default="top", help="the top that the plan describes, for its text")
    parser.add_argument("--run", required=True, help="name of the run that built the layouts")
    parser.add_argument("--out", help="reStructuredText to write")
    parser.add_argument("--expect-missing", help="pass only if the plan can't be written for want of this section")
    args = parser.parse_args()

    buses = bus_table()
    try:
        ends = read_ends(args)
        if len(ends) != 2:
            raise Unreadable("the plan gives the worse of both ends of the fill, so it needs --unfilled and --grounded")
        for end, timing in ends.items():
            for corner in ("slow", "fast"):
                for bus, _, _ in buses:
                    if bus not in timing[corner]["buses"]:
                        raise Unreadable("%s: no bus %s line at the %s corner" % (timing["files"][corner], bus, corner))
        library = Library(args.lef)
        if "wcb_slice" not in library.size:
            raise Unreadable("no LEF of wcb_slice among %s" % " ".join(args.lef))
        layout = Layout(args.def_file, library)
        slice_layout = Layout(args.slice_def, library, wires=False)
    except (OSError, ValueError, Unreadable) as error:
        print("bus plan can't be written: %s" % error)
        if args.expect_missing:
            if args.expect_missing in str(error):
                print("the bad case failed on its missing %s section, as it must" % args.expect_missing)
                return 0
            print("the bad case failed, but not on its missing %s section" % args.expect_missing)
        return 1
    if args.expect_missing:
        print("the bad case gave a plan")
        return 1
    if not args.out:
        parser.error("--out is needed")

    traced = {sink: layout.trace(sink) for sink in layout.sinks()}
    orientations = {ORIENTATION.get(layout.components[name][1][2], layout.components[name][1][2])
                    for name in SLICES if name in layout.components}
    passing = feedthroughs(slice_layout)
    missing = []
    stations_rows = []
    wire_rows = []
    for bus, title, segments in buses:
        found = measure(layout, segments, traced)
        if not found["sinks"]:
            missing.append(bus)
        stations = station_text(found["stations"])
        if bus == "scan_en":
            kinds = collections.Counter("slices" if sink[0] in SLICES else {"register": "flops"}.get(layout.kind(sink[0]), "other cells")
                                        for sink in found["sink_pins"])
            stations = "no station; %d loads: %s" % (found["sinks"], ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())))
        ports = ", ".join("``%s``" % name for name in sorted(found["ports"])) or "none"
        total = sum(found["layers"].values())
        layers = ", ".join("%s %.0f%%" % (layer, 100 * length / total) for layer, length in found["layers"].most_common()
                           if length >= 0.02 * total) if total else "none"
        mix = collections.Counter(short(layout.master(cell)) for cell in found["repeaters"])
        repeaters = "%d (%s), %d in series" % (len(found["repeaters"]), ", ".join(
            "%s %d" % item for item in sorted(mix.items())), found["series"]) if found["repeaters"] else "none"
        if found["holds"]:
            repeaters += ", %d hold delay%s" % (len(found["holds"]), "" if len(found["holds"]) == 1 else "s")
        setup = worst_text([(ends[end]["slow"]["buses"][bus][0], end) for end in ends])
        hold = worst_text([(ends[end][corner]["buses"][bus][1], "%s, %s" % (end, corner))
                           for end in ends for corner in ("slow", "fast")])
        stations_rows.append([title, stations, ports, slice_pin_text(library, found["slice_pins"])])
        wire_rows.append([title, layers, "%.0f um of wire" % total, repeaters, "%.0f um" % found["run"], setup, hold])
        print("%-20s sinks %5d  repeaters %4d (%d in series)  run %6.0f um  setup %s  hold %s  %s" % (
            bus, found["sinks"], len(found["repeaters"]), found["series"], found["run"], setup, hold, layers))
    if missing:
        print("bus plan can't be written: no sink found for %s" % " ".join(missing))
        return 1

    lines = [".. Generated by scripts/bus_plan.py (make bus-plan) from the layouts and flat timing of run %s." % args.run,
             "   Edit the script, not this file.", ""]
    lines.append("Bus plan of the %s in run %s. Places are in um from the die's south-west corner, and slice "
                 "pins are given in the slice's own coordinates. The slices stand %s, so their pins are the same in all "
                 "four. Each slack is the worse of the two ends of the fill, flat over both levels with sign-off's "
                 "extraction, and the end that gave it is named: unfilled, or grounded with every fill box tied to "
                 "ground. Setup is timed at the slow corner and hold at both." % (
                     args.title, args.run, " and ".join(sorted(orientations))))
    lines.append("No slice port is wired to another inside the slice, so the slice has no feedthrough." if not passing else
                 "Feedthroughs in the slice: %s." % ", ".join(passing))
    lines.append("")
    lines += rst_table(["Bus", "Stations (registers and macros, count, place in um)", "Block pins", "Slice pins"],
                       [14, 44, 16, 26], stations_rows)
    lines += rst_table(["Bus", "Layers, share of routed wire", "Wire", "Repeaters", "Longest run",
                        "Setup slack, slow (ns)", "Hold slack (ns)"],
                       [14, 26, 10, 20, 10, 10, 10], wire_rows)
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.out).write_text("\n".join(lines))
    print("wrote %s for run %s" % (args.out, args.run))
    return 0


if __name__ == "__main__":
    sys.exit(main())
