#!/usr/bin/env python3
"""Hold a placed layout to the floorplan and scan targets of its level."""
import argparse
import fnmatch
import os
import pathlib
import re
import sys

UTILIZATION = {"wcb_slice": 0.62, "wcb_top": 0.64}
UTILIZATION_TOLERANCE = 0.02
DIE_AREA_CAP_MM2 = 7.0
ASPECT_RANGE = (1.75, 2.25)
PLAIN_CHANNEL_MAX = 30.0
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = {"wcb_slice": "TopMetal1", "wcb_top": "TopMetal2"}
POWER_PIN_LAYER = {"wcb_slice": "TopMetal1", "wcb_top": "TopMetal2"}
MEMORIES = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]
SCAN_FLOPS = ["sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"]
PLAIN_FLOPS = ["sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"]
CLOCK_GATE = "sg13g2_slgcp_1"
EDGE_TOLERANCE = 2.0

SIDES = {
    "wcb_slice": [("op_*", "north"), ("res_*", "south")],
    "wcb_top": [
        ("span_*", "north"),
        ("ahb_*", "north"),
        ("clk", "north"),
        ("rst_n", "north"),
        ("hclk", "north"),
        ("hresetn", "north"),
        ("scan_*", "north"),
        ("cov_*", "south"),
        ("tex_in_*", "west"),
        ("tex_out_*", "east"),
    ],
}


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.pins = {}


def read_lef(path, masters):
    master = None
    pin = None
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = Master(words[1])
            masters[master.name] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master.block = words[1] == "BLOCK"
        elif words[0] == "SIZE":
            master.width = float(words[1])
            master.height = float(words[3])
        elif words[0] == "PIN":
            pin = words[1]
            master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif pin and words[0] == "DIRECTION":
            master.pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            master.pins[pin]["use"] = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
            master = None


def statements(text):
    """Split a DEF section into statements, each starting with '-' and ending with ';'."""
    current = []
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("- ") and not current:
            current = [stripped]
        elif current:
            current.append(stripped)
        if current and stripped.endswith(";"):
            yield " ".join(current)
            current = []


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Layout:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            self.rows.append((float(match.group(2)) / self.units, float(match.group(3)) / self.units, int(match.group(4)) * int(match.group(5))))
        self.components = {}
        for statement in statements(section(text, "COMPONENTS")):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            location = None
            if place:
                location = (float(place.group(2)) / self.units, float(place.group(3)) / self.units, place.group(4))
            self.components[words[1]] = {"master": words[2], "location": location}
        self.pins = {}
        for statement in statements(section(text, "PINS")):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[words[1]] = {
                "net": re.search(r"\+ NET (\S+)", statement).group(1),
                "location": (float(place.group(2)) / self.units, float(place.group(3)) / self.units) if place else None,
                "layer": layer.group(1) if layer else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for statement in statements(section(text, "NETS")):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        self.supply = {}
        for statement in statements(section(text, "SPECIALNETS")):
            name = statement.split()[1]
            self.supply[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])


class Checker:
    def __init__(self, level, layout, masters, settings, pending):
        self.level = level
        self.pending = pending
        self.open = 0
        self.layout = layout
        self.masters = masters
        self.settings = settings
        self.misses = 0
        self.missed = []
        self.pin_of = {}
        for net, terms in layout.nets.items():
            for owner, pin in terms:
                self.pin_of[(owner, pin)] = net

    def result(self, name, passed, detail):
        key = "floorplan-%s-%s" % (self.level, name.replace(" ", "-"))
        listed = key in self.pending
        if not passed:
            self.missed.append(name)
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

    def outline(self):
        x0, y0, x1, y1 = self.layout.die
        width = x1 - x0
        height = y1 - y0
        area = width * height / 1e6
        self.result("die area", area <= DIE_AREA_CAP_MM2, "%.3f mm2 (cap %.1f mm2)" % (area, DIE_AREA_CAP_MM2))
        ratio = width / height
        self.result("aspect", ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1],
                    "%.2f to 1 (about 2 to 1: %.2f to %.2f)" % (ratio, *ASPECT_RANGE))

    def master(self, component):
        name = self.layout.components[component]["master"]
        if name not in self.masters:
            raise SystemExit("check_floorplan.py: no LEF for %s" % name)
        return self.masters[name]

    def box(self, component):
        x, y, orient = self.layout.components[component]["location"]
        master = self.master(component)
        turned = orient in ("W", "E", "FW", "FE")
        width, height = (master.height, master.width) if turned else (master.width, master.height)
        return (x, y, x + width, y + height)

    def blocks(self):
        return sorted(
            (name for name in self.layout.components if self.master(name).block),
            key=lambda name: self.box(name)[0],
        )

    def standard_cells(self, layout):
        return [name for name in layout.components if not self.masters[layout.components[name]["master"]].block]

    def utilization(self, start):
        cell_area = 0.0
        for name in self.standard_cells(start):
            master = self.masters[start.components[name]["master"]]
            cell_area += master.width * master.height
        free_area = sum(count for _, _, count in self.layout.rows) * 0.48 * 3.78
        value = cell_area / free_area if free_area else 0.0
        target = UTILIZATION[self.level]
        self.result(
            "utilization",
            abs(value - target) <= UTILIZATION_TOLERANCE,
            "%.1f%% of %.0f um2 free rows (target %.0f%%, cells %.0f um2)" % (100 * value, free_area, 100 * target, cell_area),
        )

    def keepouts(self):
        # A level gives one halo for its macros, or a gap beside its blocks and a halo above and below them.
        halo = float(self.settings.get("macro_halo", self.settings.get("slice_halo", "0")))
        gap = float(self.settings.get("block_gap", halo))
        boxes = [self.box(name) for name in self.blocks()]
        inside = []
        for name in self.standard_cells(self.layout):
            location = self.layout.components[name]["location"]
            if location is None:
                continue
            master = self.master(name)
            x0, y0 = location[0], location[1]
            x1, y1 = x0 + master.width, y0 + master.height
            for bx0, by0, bx1, by1 in boxes:
                if x0 < bx1 + gap - 1e-3 and x1 > bx0 - gap + 1e-3 and y0 < by1 + halo - 1e-3 and y1 > by0 - halo + 1e-3:
                    inside.append(name)
                    break
        self.result("keep-outs", not inside, "%d cells within %.2f um beside or %.2f um above or below a macro%s" % (
            len(inside), gap, halo, (", such as " + inside[0]) if inside else ""))

    def channels(self):
        slices = [name for name in self.blocks() if self.layout.components[name]["master"] == "wcb_slice"]
        others = [self.box(name) for name in self.blocks() if name not in slices]
        widths = []
        wide = []
        columns = []
        for west, east in zip(slices, slices[1:]):
            gap = (self.box(west)[2], self.box(east)[0])
            if any(box[0] >= gap[0] - 1e-3 and box[2] <= gap[1] + 1e-3 for box in others):
                columns.append("%s-%s %.2f um" % (west, east, gap[1] - gap[0]))
                continue
            widths.append("%s-%s %.2f" % (west, east, gap[1] - gap[0]))
            if gap[1] - gap[0] > PLAIN_CHANNEL_MAX + 1e-3 or gap[1] < gap[0] - 1e-3:
                wide.append("%s-%s" % (west, east))
        self.result("channels", not wide and len(widths) == 2, "plain channels %s um (at most %.0f)%s" % (
            ", ".join(widths) or "none", PLAIN_CHANNEL_MAX, (", over: " + " ".join(wide)) if wide else ""))
        print("%-22s %s" % ("macro column", ", ".join(columns) or "none"))

    def side(self, location):
        x, y = location
        x0, y0, x1, y1 = self.layout.die
        if abs(y - y1) <= EDGE_TOLERANCE:
            return "north"
        if abs(y - y0) <= EDGE_TOLERANCE:
            return "south"
        if abs(x - x0) <= EDGE_TOLERANCE:
            return "west"
        if abs(x - x1) <= EDGE_TOLERANCE:
            return "east"
        return "inside"

    def pin_sides(self):
        wrong = []
        counted = 0
        for pattern, side in SIDES[self.level]:
            for name, pin in self.layout.pins.items():
                if pin["use"] != "SIGNAL" or not fnmatch.fnmatchcase(name.replace("\\", ""), pattern):
                    continue
                counted += 1
                if pin["location"] is None or self.side(pin["location"]) != side:
                    wrong.append(name)
        self.result("pin sides", not wrong and counted > 0, "%d pins checked%s" % (counted, (", wrong side: " + " ".join(wrong[:5])) if wrong else ""))
        if self.level == "wcb_top":
            self.texture_order()

    def texture_order(self):
        def ordered(prefix):
            pins = [(pin["location"][1], name.replace("\\", "")[len(prefix):]) for name, pin in self.layout.pins.items()
                    if name.startswith(prefix) and pin["location"]]
            return sorted(pins)
        west = ordered("tex_in_")
        east = ordered("tex_out_")
        same = len(west) == len(east) == 145 and all(a[1] == b[1] and abs(a[0] - b[0]) < 0.01 for a, b in zip(west, east))
        self.result("texture pin order", same, "%d west and %d east pins in the same order" % (len(west), len(east)) if same
                    else "west and east order or height differ")

    def orientation(self):
        if self.level == "wcb_slice":
            memories = [name for name in self.blocks() if self.layout.components[name]["master"] in MEMORIES]
            index = sorted((name for name in memories if "256x32" in self.layout.components[name]["master"]),
                           key=lambda name: (self.box(name)[0], -self.box(name)[1]))
            fragment = sorted((name for name in memories if "512x32" in self.layout.components[name]["master"]),
                              key=lambda name: -self.box(name)[1])
            faults = []
            columns = [("west index", index[:2], "W"), ("fragment", fragment, "E"), ("east index", index[2:], "E")]
            for label, pair, orient in columns:
                if len(pair) != 2:
                    faults.append("%s column holds %d memories" % (label, len(pair)))
                    continue
                upper, lower = pair
                for name in pair:
                    if self.layout.components[name]["location"][2] != orient:
                        faults.append("%s not %s" % (name, {"W": "R90", "E": "R270"}[orient]))
                if self.box(upper)[0] != self.box(lower)[0]:
                    faults.append("%s and %s not in one column" % (upper, lower))
                if self.box(upper)[1] < self.box(lower)[3]:
                    faults.append("%s overlaps %s" % (upper, lower))
            if len(index) == 4 and len(fragment) == 2:
                if not self.box(index[1])[2] < self.box(fragment[0])[0] < self.box(fragment[0])[2] < self.box(index[2])[0]:
                    faults.append("fragment column not between the index columns")
                if self.box(index[0])[0] > self.layout.die[0] + 10:
                    faults.append("west index column not on the west edge")
                if self.box(index[2])[2] < self.layout.die[2] - 10:
                    faults.append("east index column not on the east edge")
            self.result("macro orientation", not faults and len(memories) == 6,
                        "%d memories in three turned columns%s" % (len(memories), (": " + "; ".join(faults)) if faults else ""))
        else:
            slices = sorted((name for name in self.blocks() if self.layout.components[name]["master"] == "wcb_slice"))
            faults = [name for name in slices if self.layout.components[name]["location"][2] != "N"]
            west_to_east = [self.box(name)[0] for name in slices]
            if west_to_east != sorted(west_to_east) or len({round(self.box(name)[1], 3) for name in slices}) != 1:
                faults.append("slices not in one row west to east")
            queue = [name for name in self.blocks() if self.layout.components[name]["master"] in MEMORIES]
            faults += [name for name in queue if self.layout.components[name]["location"][2] not in ("W", "E", "FW", "FE")]
            self.result("macro orientation", not faults and len(slices) == 4 and len(queue) == 2,
                        "%d slices in R0, %d queue memories turned%s" % (len(slices), len(queue), (": " + " ".join(faults)) if faults else ""))

    def layers(self):
        match = re.match(r"(\S+)-(\S+)", self.settings.get("signal_layers", ""))
        top = match.group(2) if match else None
        wanted = TOP_SIGNAL_LAYER[self.level]
        high = [name for name, pin in self.layout.pins.items()
                if pin["use"] == "SIGNAL" and pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(wanted)]
        supply = {pin["layer"] for pin in self.layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
        passed = top == wanted and not high and supply == {POWER_PIN_LAYER[self.level]}
        self.result("routing layers", passed, "signals up to %s (target %s), %d signal pins above it, supply pins on %s" % (
            top, wanted, len(high), " ".join(sorted(supply)) or "nothing"))

    def driver(self, net):
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if pin in self.layout.pins and self.layout.nets.get(net) is not None:
                    return ("PIN", pin)
                continue
            master = self.master(owner)
            if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                return (owner, pin)
        return None

    def clock_root(self, net):
        for _ in range(64):
            source = self.driver(net)
            if source is None:
                return None
            owner, pin = source
            if owner == "PIN":
                return pin
            master = self.master(owner)
            follow = "CLK" if "CLK" in master.pins else "A" if "A" in master.pins else None
            if follow is None or (owner, follow) not in self.pin_of:
                return None
            net = self.pin_of[(owner, follow)]
        return None

    def successors(self, net, seen, inverted=False):
        # Repair may drive a scan input through a pair of inverters, one of them shared with mission logic, and
        # hold repair of a routed layout through delay cells.
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                if pin.startswith("scan_out") and not inverted:
                    found.append(("PIN", pin))
                continue
            master = self.layout.components[owner]["master"]
            if master in SCAN_FLOPS and pin == "SCD" and not inverted:
                found.append((owner, "Q"))
            elif self.masters[master].block and pin == "scan_in" and not inverted:
                found.append((owner, "scan_out"))
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")) and pin == "A":
                output = "Y" if master.startswith("sg13g2_inv_") else "X"
                following = self.pin_of.get((owner, output))
                if following is not None and following not in seen:
                    seen.add(following)
                    found += self.successors(following, seen, inverted != (output == "Y"))
        return found

    def scan(self):
        flops = [name for name, component in self.layout.components.items() if component["master"] in SCAN_FLOPS]
        plain = [name for name, component in self.layout.components.items() if component["master"] in PLAIN_FLOPS]
        gates = [name for name, component in self.layout.components.items() if component["master"] == CLOCK_GATE]
        pattern = self.settings.get("synchroniser_first_stage", "*stage1*")
        on_chain = set()
        faults = []
        lengths = []
        for port in sorted(name for name in self.layout.pins if name.startswith("scan_in")):
            net = self.layout.pins[port]["net"]
            chain = []
            ended = False
            while len(chain) <= len(self.layout.components):
                following = self.successors(net, {net})
                if len(following) != 1:
                    faults.append("%s forks or stops after %d elements" % (port, len(chain)))
                    break
                owner, pin = following[0]
                if owner == "PIN":
                    ended = True
                    break
                chain.append(owner)
                if (owner, pin) not in self.pin_of:
                    faults.append("%s stops at %s" % (port, owner))
                    break
                net = self.pin_of[(owner, pin)]
            if not ended:
                continue
            roots = set()
            for element in chain:
                on_chain.add(element)
                clock_pin = "CLK" if element in flops or self.layout.components[element]["master"] in SCAN_FLOPS else "clk"
                roots.add(self.clock_root(self.pin_of.get((element, clock_pin), "")))
            if len(roots) != 1 or None in roots:
                faults.append("%s mixes clocks %s" % (port, sorted(str(root) for root in roots)))
            if chain and chain[-1] in flops and fnmatch.fnmatchcase(chain[-1].replace("\\", ""), pattern):
                faults.append("%s ends on synchroniser stage %s" % (port, chain[-1]))
            lengths.append("%s %d" % (port, len(chain)))
        missing = [name for name in flops if name not in on_chain]
        if plain:
            faults.append("%d flops without a scan twin" % len(plain))
        if missing:
            faults.append("%d flops on no chain, such as %s" % (len(missing), missing[0]))
        self.result("scan chains", not faults and bool(lengths), "%s%s" % (", ".join(lengths) or "no chain",
                    ("; " + "; ".join(faults[:4])) if faults else ""))
        print("%-22s %d flops, %d clock gates" % ("counts", len(flops) + len(plain), len(gates)))

    def supplies(self):
        connected = set()
        wildcard = set()
        for terms in self.layout.supply.values():
            for owner, pin in terms:
                if owner == "*":
                    wildcard.add(pin)
                else:
                    connected.add((owner, pin))
        open_pins = []
        for name, component in self.layout.components.items():
            for pin, data in self.masters[component["master"]].pins.items():
                if data["use"] in ("POWER", "GROUND") and pin not in wildcard and (name, pin) not in connected:
                    open_pins.append("%s/%s" % (name, pin))
        self.result("supply pins", not open_pins, "%d unconnected%s" % (len(open_pins), (", such as " + open_pins[0]) if open_pins else ""))


def read_settings(path):
    settings = {}
    for match in re.finditer(r"^set (\w+) (.+)$", pathlib.Path(path).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip().strip("{}")
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF of the netlist that placement starts with, for utilization")
    parser.add_argument("--setup", required=True, help="the level's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if some check misses")
    parser.add_argument("--expect-miss", action="append", default=[], help="with --expect-failure, a check that must miss")
    args = parser.parse_args()

    kit = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    masters = {}
    read_lef(kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", masters)
    for memory in MEMORIES:
        read_lef(kit / "sg13g2_sram" / "lef" / (memory + ".lef"), masters)
    for lef in args.lef:
        read_lef(lef, masters)

    layout = Layout(args.def_file)
    start = Layout(args.start_def) if args.start_def else layout
    pending = set()
    if args.pending:
        for line in pathlib.Path(args.pending).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
    checker = Checker(args.level, layout, masters, read_settings(args.setup), pending)
    x0, y0, x1, y1 = layout.die
    print("%-22s %.2f x %.2f um, %.3f mm2" % ("die", x1 - x0, y1 - y0, (x1 - x0) * (y1 - y0) / 1e6))
    checker.utilization(start)
    checker.keepouts()
    if args.level == "wcb_top":
        checker.outline()
        checker.channels()
    checker.pin_sides()
    checker.orientation()
    checker.layers()
    checker.scan()
    checker.supplies()

    if args.expect_failure:
        passed = [name for name in args.expect_miss if name not in checker.missed]
        if checker.misses == 0 or passed:
            print("the bad case passed %s" % (" and ".join(passed) if passed else "every check"))
            return 1
        print("the bad case missed %d checks, as it must" % checker.misses)
        return 0
    print("%d checks missed, %d open" % (checker.misses, checker.open))
    return 1 if checker.misses else 0


sys.exit(main())
