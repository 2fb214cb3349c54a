"""Draw a placed DEF as cells and macros, with wires, marked cells or boxes, into a PNG in KLayout batch mode."""
import math
import re

import pya

sizes = {}
blocks = set()
for path in lefs.split():
    text = open(path, errors="replace").read()
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE (\S+) BY (\S+)", match.group(2))
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS (BLOCK|RING)", match.group(2)):
            blocks.add(match.group(1))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)

wire_names = globals().get("wire_layers", "").split()
power_names = globals().get("power_layers", "").split()
marked_file = globals().get("marked_file", "")
boxes_file = globals().get("boxes_file", "")
zoom_file = globals().get("zoom_file", "")
zoom_margin = float(globals().get("zoom_margin", "100"))
annotated = bool(wire_names or power_names or marked_file or boxes_file)
if zoom_file and not marked_file:
    raise RuntimeError("zoom_file needs marked_file, because the zoom window is taken around the marked cells")

# extra boxes, one "x1 y1 x2 y2" in um a line
boxes = []
if boxes_file:
    for number, line in enumerate(open(boxes_file), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = []
        if len(values) != 4 or not all(math.isfinite(value) for value in values):
            raise RuntimeError("%s:%d: 'x1 y1 x2 y2' in um expected, got '%s'" % (boxes_file, number, line.strip()))
        x1, y1, x2, y2 = values
        if max(x1, x2) < die[0] or min(x1, x2) > die[2] or max(y1, y2) < die[1] or min(y1, y2) > die[3]:
            raise RuntimeError("%s:%d: box %s lies outside the die" % (boxes_file, number, line.strip()))
        boxes.append(pya.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not boxes:
        raise RuntimeError("%s holds no box" % boxes_file)


class WiringError(RuntimeError):
    pass


def section(name):
    match = re.search(r"^%s (\d+) ;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        return 0, []
    return int(match.group(1)), match.group(2).split()


def technology():
    routing = {}
    vias = {}
    for path in lefs.split():
        lef = open(path, errors="replace").read()
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", lef, re.S | re.M):
            body = match.group(2)
            if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
                continue
            width = re.search(r"^\s*WIDTH\s+(\S+)\s*;", body, re.M)
            if not width:
                raise RuntimeError("routing layer %s in %s has no WIDTH" % (match.group(1), path))
            extension = re.search(r"^\s*WIREEXTENSION\s+(\S+)\s*;", body, re.M)
            routing[match.group(1)] = (float(width.group(1)) * units,
                                       float(extension.group(1)) * units if extension else None)
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", lef, re.S | re.M | re.I):
            vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    if not routing:
        raise RuntimeError("no routing layer in the LEFs: wires need the technology LEF")

    # vias and wide-wire rules of the DEF itself
    _, tokens = section("VIAS")
    name = None
    for index, token in enumerate(tokens):
        if token == "-" and name is None:
            name = tokens[index + 1]
            vias[name] = set()
        elif token == ";":
            name = None
        elif name is not None and tokens[index - 1] == "+" and token == "LAYERS":
            vias[name].update(tokens[index + 1:index + 4])
        elif name is not None and tokens[index - 1] == "+" and token in ("RECT", "POLYGON"):
            vias[name].add(tokens[index + 1])
    rules = {}
    _, tokens = section("NONDEFAULTRULES")
    for index, token in enumerate(tokens):
        if token == "-":
            rule = rules.setdefault(tokens[index + 1], {})
        elif token == "LAYER" and tokens[index - 1] == "+":
            if tokens[index + 2] != "WIDTH":
                raise RuntimeError("rule layer %s has no WIDTH" % tokens[index + 1])
            extension = None
            for step in range(index + 4, len(tokens) - 1):
                if tokens[step] in ("+", ";"):
                    break
                if tokens[step] == "WIREEXT":
                    extension = float(tokens[step + 1])
            rule[tokens[index + 1]] = (float(tokens[index + 3]), extension)
    for name in vias:
        vias[name] &= set(routing)
    return routing, vias, rules


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ONE_VALUE = {"SHIELDNET", "XTALK", "SOURCE", "FREQUENCY", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT",
             "VOLTAGE"}


class WireReader:
    """Read the wiring of a NETS or SPECIALNETS section into boxes, polygons and paths per layer, in DEF units."""

    def __init__(self, name, tokens, special, routing, vias, rules, draw):
        self.name = name
        self.tokens = tokens
        self.special = special
        self.routing = routing
        self.vias = vias
        self.rules = rules
        self.draw = draw
        self.index = 0
        self.net = None
        self.segments = []
        self.counts = {"nets": 0, "segments": 0, "vias": 0, "rects": 0}

    def fail(self, message):
        start = max(0, self.index - 6)
        context = " ".join(self.tokens[start:self.index + 10])
        raise WiringError("%s, net %s: %s, at token %d: ... %s ..." % (self.name, self.net, message, self.index,
                                                                         context))

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            self.fail("the section ends inside a statement")
        return self.tokens[self.index + offset]

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def expect(self, token):
        if self.take() != token:
            self.index -= 1
            self.fail("'%s' expected" % token)

    def number(self):
        token = self.take()
        try:
            return int(token)
        except ValueError:
            self.index -= 1
            self.fail("an integer expected")

    def layer(self):
        name = self.take()
        if name not in self.routing:
            self.index -= 1
            self.fail("routing layer expected, got '%s'" % name)
        return name

    def point(self, last):
        self.expect("(")
        coordinates = []
        for axis in range(2):
            if self.peek() == "*":
                if last is None:
                    self.fail("'*' with no point before it")
                self.index += 1
                coordinates.append(last[axis])
            else:
                coordinates.append(self.number())
        extension = None
        if self.peek() != ")":
            extension = self.number()
        self.expect(")")
        return coordinates[0], coordinates[1], extension

    def read(self):
        count = 0
        while self.index < len(self.tokens):
            self.statement()
            count += 1
        return count

    def statement(self):
        self.expect("-")
        self.net = self.take()
        self.segments = []
        rule = None
        while self.peek() in ("(", "MUSTJOIN"):
            if self.take() == "MUSTJOIN":
                self.expect("(")
            else:
                self.index -= 1
                self.expect("(")
            while self.peek() != ")":
                if self.peek() == ";":
                    self.fail("unclosed connection")
                self.index += 1
            self.index += 1
        while self.peek() == "+":
            self.index += 1
            keyword = self.take()
            if keyword in ("ROUTED", "FIXED", "COVER") or keyword == ("SHIELD" if self.special else "NOSHIELD"):
                if keyword == "SHIELD":
                    self.take()
                if self.peek() == "+":
                    self.index += 1
                    self.shape()
                else:
                    self.wiring()
            elif keyword in ("RECT", "POLYGON", "VIA", "SHAPE", "MASK"):
                self.index -= 1
                self.shape()
            elif keyword in ONE_VALUE:
                self.take()
            elif keyword == "NONDEFAULTRULE" and not self.special:
                rule = self.take()
                if rule not in self.rules:
                    self.index -= 1
                    self.fail("rule %s is not in the NONDEFAULTRULES section" % rule)
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                while self.peek() not in ("+", ";"):
                    self.index += 1
            else:
                self.index -= 1
                self.fail("'%s' is not read here" % keyword)
        self.expect(";")
        self.counts["nets"] += 1
        for layer, taper, points in self.segments:
            self.path(layer, taper, rule, points)

    # shapes of a special net: + SHAPE, + MASK, then one of + RECT, + POLYGON, + VIA
    def shape(self):
        while self.peek() in ("SHAPE", "MASK"):
            self.index += 1
            self.take()
            self.expect("+")
        keyword = self.take()
        if keyword == "RECT":
            layer = self.layer()
            self.mask()
            first = self.point(None)
            second = self.point(first)
            if first[2] is not None or second[2] is not None:
                self.fail("RECT corners take no extension")
            self.box(layer, first[0], first[1], second[0], second[1])
        elif keyword == "POLYGON":
            layer = self.layer()
            self.mask()
            points = [self.point(None)]
            while self.peek() == "(":
                points.append(self.point(points[-1]))
            if len(points) < 3:
                self.fail("a polygon needs three points")
            if layer in self.draw:
                self.draw[layer].insert(pya.DPolygon([pya.DPoint(x / units, y / units) for x, y, _ in points]))
        elif keyword == "VIA":
            self.via_name()
            self.mask()
            if self.peek() in ORIENTATIONS:
                self.index += 1
            self.point(None)
            while self.peek() == "(":
                self.point(None)
                self.counts["vias"] += 1
            self.counts["vias"] += 1
        else:
            self.index -= 1
            self.fail("RECT, POLYGON or VIA expected")

    def mask(self):
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.index += 2
            self.number()

    def via_name(self):
        name = self.take()
        if name not in self.vias:
            self.index -= 1
            self.fail("unknown via '%s'" % name)
        return name

    def wiring(self):
        while True:
            layer = self.layer()
            taper = None
            if self.special:
                width = self.number()
                while self.peek() == "+" and self.peek(1) in ("SHAPE", "STYLE"):
                    if self.peek(1) == "STYLE":
                        self.fail("STYLE wires are not drawn")
                    self.index += 3
                taper = width
            else:
                while self.peek() in ("TAPER", "TAPERRULE", "STYLE"):
                    keyword = self.take()
                    if keyword == "STYLE":
                        self.index -= 1
                        self.fail("STYLE wires are not drawn")
                    taper = "" if keyword == "TAPER" else self.take()
                    if taper and taper not in self.rules:
                        self.index -= 1
                        self.fail("taper rule %s is not in the NONDEFAULTRULES section" % taper)
            if self.peek() != "(":
                self.fail("a wire starts with a point")
            self.points(layer, taper)
            if self.peek() != "NEW":
                return
            self.index += 1

    def points(self, layer, taper):
        run = []
        while True:
            token = self.peek()
            if token == "MASK":
                self.index += 1
                self.number()
                if self.peek() in ("NEW", ";", "+", "MASK", "VIRTUAL"):
                    self.fail("MASK without a point, via or RECT after it")
            elif token == "(":
                run.append(self.point(run[-1] if run else None))
            elif token == "RECT":
                if not run:
                    self.fail("RECT with no point before it")
                self.index += 1
                self.expect("(")
                corners = [self.number() for _ in range(4)]
                self.expect(")")
                x, y = run[-1][0], run[-1][1]
                self.box(layer, x + corners[0], y + corners[1], x + corners[2], y + corners[3])
            elif token == "VIRTUAL":
                if not run:
                    self.fail("VIRTUAL with no point before it")
                self.index += 1
                self.segments.append((layer, taper, run))
                run = [self.point(run[-1])]
            elif token in ("NEW", ";", "+"):
                break
            else:
                if not run:
                    self.fail("via with no point before it")
                name = self.via_name()
                if self.peek() in ORIENTATIONS:
                    self.index += 1
                if self.special and self.peek() == "DO":
                    self.index += 1
                    self.number()
                    self.expect("BY")
                    self.number()
                    self.expect("STEP")
                    self.number()
                    self.number()
                self.counts["vias"] += 1
                layers = self.vias[name]
                if layer not in layers:
                    self.fail("via %s does not reach %s" % (name, layer))
                others = layers - {layer}
                if len(others) != 1:
                    self.fail("via %s joins %s to no single other routing layer" % (name, layer))
                self.segments.append((layer, taper, run))
                layer = others.pop()
                run = [(run[-1][0], run[-1][1], None)]
        self.segments.append((layer, taper, run))

    def box(self, layer, x1, y1, x2, y2):
        self.counts["rects"] += 1
        if layer in self.draw:
            self.draw[layer].insert(pya.DBox(x1 / units, y1 / units, x2 / units, y2 / units))

    # a run of points: the given extension or the default at both ends, half the width at each joint
    def path(self, layer, taper, rule, points):
        if len(points) < 2:
            return
        if self.special:
            width, default = taper, 0
        else:
            width, default = self.routing[layer]
            name = rule if taper is None else taper
            if name:
                width, default = self.rules[name].get(layer, (width, default))
            if default is None:
                default = width / 2
        self.counts["segments"] += len(points) - 1
        if layer not in self.draw:
            return
        shapes = self.draw[layer]
        last = len(points) - 1
        for step in range(last):
            x1, y1, given1 = points[step]
            x2, y2, given2 = points[step + 1]
            if (x1, y1) == (x2, y2):
                continue
            begin = (default if given1 is None else given1) if step == 0 else width / 2
            end = (default if given2 is None else given2) if step + 1 == last else width / 2
            if x1 == x2 or y1 == y2:
                if (x2, y2) < (x1, y1):
                    x1, y1, x2, y2, begin, end = x2, y2, x1, y1, end, begin
                if x1 == x2:
                    box = (x1 - width / 2, y1 - begin, x1 + width / 2, y2 + end)
                else:
                    box = (x1 - begin, y1 - width / 2, x2 + end, y1 + width / 2)
                shapes.insert(pya.DBox(*[value / units for value in box]))
            else:
                shapes.insert(pya.DPath([pya.DPoint(x1 / units, y1 / units), pya.DPoint(x2 / units, y2 / units)],
                                        width / units, begin / units, end / units))


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
cells_layer = layout.layer(1, 0)
macros_layer = layout.layer(2, 0)
die_layer = layout.layer(3, 0)
top.shapes(die_layer).insert(pya.DBox(*die))

# a turned instance swaps its width and height
outline_layer = layout.layer(6, 0)
block_layers = {}
placed = {}
for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", components):
    name, master, x, y, orientation = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    box = pya.DBox(x, y, x + width, y + height)
    if master in blocks and annotated:
        if master not in block_layers:
            block_layers[master] = layout.layer(10 + len(block_layers), 0)
        layer = block_layers[master]
        top.shapes(outline_layer).insert(box)
    else:
        layer = macros_layer if master in blocks else cells_layer
    top.shapes(layer).insert(box)
    if marked_file:
        placed[name.replace("\\", "")] = box

# overfull gcells from a global route's congestion report, by direction
overfull = {"Horizontal": layout.layer(4, 0), "Vertical": layout.layer(5, 0)}
report = globals().get("congestion_file", "")
if report:
    entries = re.findall(r"violation type: (\w+) congestion.*?bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)",
                         open(report).read(), re.S)
    for direction, *box in entries:
        top.shapes(overfull[direction]).insert(pya.DBox(*[float(value) for value in box]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

if not annotated:
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # dither pattern 1 leaves the die hollow
    for layer, fill, frame, pattern in ((macros_layer, 0x6f8fbf, 0x203050, 0), (cells_layer, 0xd08040, 0xd08040, 0),
                                        (overfull["Horizontal"], 0x00a000, 0x00a000, 0),
                                        (overfull["Vertical"], 0xd00000, 0xd00000, 0),
                                        (die_layer, 0xffffff, 0x000000, 1)):
        properties = pya.LayerPropertiesNode()
        properties.source_layer = layout.get_info(layer).layer
        properties.source_datatype = 0
        properties.source_cellview = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    width = int(image_width)
    view.save_image(image_file, width, max(1, int(width * (die[3] - die[1]) / (die[2] - die[0]))))
    raise SystemExit(0)

# the drawing order runs from the first entry up; each entry is layer, fill, frame, pattern, legend label
styles = []
block_fills = [(0xb4c8e4, 0x4a6a96), (0x3c5a8c, 0x1c2c48), (0x7fa8a0, 0x2f5850), (0x9c8cc0, 0x3c3060)]
block_area = {master: sizes[master][0] * sizes[master][1] for master in block_layers}
for rank, master in enumerate(sorted(block_layers, key=lambda name: -block_area[name])):
    fill, frame = block_fills[rank % len(block_fills)]
    styles.append((block_layers[master], fill, frame, 0, master))
cell_fill = 0xe9c9a6 if marked_file else 0xe3b890
styles.append((cells_layer, cell_fill, cell_fill, 0, "cells"))

if wire_names or power_names:
    routing, vias, rules = technology()
    for name in wire_names + power_names:
        if name not in routing:
            raise RuntimeError("%s is not a routing layer of the LEFs" % name)

    wire_colours = {"Metal1": 0x8c8c8c, "Metal2": 0x5a9bd5, "Metal3": 0x2ca02c, "Metal4": 0x9467bd,
                    "Metal5": 0x17a2b8, "TopMetal1": 0xff8c00, "TopMetal2": 0xc00000}
    spare = [0x7f7f7f, 0xbcbd22, 0x8c564b, 0xe377c2]
    for name in wire_names + power_names:
        if name not in wire_colours:
            wire_colours[name] = spare[len(wire_colours) % len(spare)]

    # power straps take a fifth of their layer's colour on white
    power_draw = {}
    for name in power_names:
        layer = layout.layer(30 + len(power_draw), 0)
        power_draw[name] = top.shapes(layer)
        colour = sum(((wire_colours[name] >> shift & 0xff) + 4 * 0xff) // 5 << shift for shift in (0, 8, 16))
        styles.append((layer, colour, colour, 0, name + " power"))
    wire_draw = {}
    for name in wire_names:
        layer = layout.layer(40 + len(wire_draw), 0)
        wire_draw[name] = top.shapes(layer)
        styles.append((layer, wire_colours[name], wire_colours[name], 0, name))

    for section_name, special, draw in (("SPECIALNETS", True, power_draw), ("NETS", False, wire_draw)):
        declared, tokens = section(section_name)
        reader = WireReader(section_name, tokens, special, routing, vias, rules, draw)
        count = reader.read()
        if count != declared:
            raise WiringError("%s declares %d nets and holds %d" % (section_name, declared, count))
        print("%s: %d nets, %d wire segments, %d vias, %d patches read" % (
            section_name, count, reader.counts["segments"], reader.counts["vias"], reader.counts["rects"]))

if report:
    styles.append((overfull["Horizontal"], 0x00a000, 0x00a000, 0, "overfull, horizontal"))
    styles.append((overfull["Vertical"], 0xd00000, 0xd00000, 0, "overfull, vertical"))

# The boxes' fill lies under the marked cells and their frames above them. The fill is drawn transparent, so
# macros under a large box stay visible.
box_fill_layer = layout.layer(52, 0)
box_frame_layer = layout.layer(53, 0)
if boxes:
    label = globals().get("boxes_label", "boxes")
    styles.append((box_fill_layer, 0xc4ecc4, 0x008c00, 0, "%s (%d)" % (label, len(boxes))))

# marked instances, by name with or without escapes
marked_layer = layout.layer(50, 0)
marker_layer = layout.layer(51, 0)
marked = []
if marked_file:
    names = [line.strip().replace("\\", "") for line in open(marked_file)]
    names = [name for name in names if name]
    missing = [name for name in names if name not in placed]
    if missing:
        raise RuntimeError("%d of the %d names in %s match no placed instance: %s" % (
            len(missing), len(names), marked_file, " ".join(missing[:10])))
    if not names:
        raise RuntimeError("%s names no instance" % marked_file)
    marked = [placed[name] for name in dict.fromkeys(names)]
    for box in marked:
        top.shapes(marked_layer).insert(box)
    label = globals().get("marked_label", "marked cells")
    styles.append((marked_layer, 0xe6007e, 0xe6007e, 0, "%s (%d)" % (label, len(marked))))
    styles.append((marker_layer, 0xe6007e, 0xe6007e, 1, None))
if boxes:
    styles.append((box_frame_layer, 0x008c00, 0x008c00, 1, None))

# block outlines stay visible above the wires
styles.append((outline_layer, 0xffffff, 0x1c2c48, 1, None))
styles.append((die_layer, 0xffffff, 0x000000, 1, None))

# the legend covers whatever lies below a zoom window, so it has a white band and swatches of its own
band_layer = layout.layer(60, 0)
styles.append((band_layer, 0xffffff, 0xffffff, 0, None))
legend = []
for layer, fill, frame, pattern, label in list(styles):
    if label:
        legend.append((layout.layer(70 + len(legend), 0), label))
        styles.append((legend[-1][0], fill, frame, pattern, None))
text_layer = layout.layer(61, 0)
styles.append((text_layer, 0x000000, 0x000000, 0, None))

# legend and markers go into a cell of their own, redrawn for each window because they are sized in pixels
overlay = layout.create_cell("overlay")
top.insert(pya.DCellInstArray(overlay.cell_index(), pya.DTrans()))

# Wires are drawn three times finer than the picture and blended, because a 2 um TopMetal2 wire at 6 um per pixel
# would otherwise fill the whole pixel row. Outlines and markers are widened to match, and texts get no frame,
# which would draw a dot at their origin.
oversampling = 3 if wire_names or power_names else 1
widths = {outline_layer: oversampling, die_layer: oversampling, marker_layer: 2 * oversampling,
          box_frame_layer: oversampling, text_layer: 0}

view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for layer, fill, frame, pattern, label in styles:
    properties = pya.LayerPropertiesNode()
    properties.source_layer = layout.get_info(layer).layer
    properties.source_datatype = 0
    properties.source_cellview = 0
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = widths.get(layer, 1)
    properties.transparent = layer == box_fill_layer
    view.insert_layer(view.end_layers(), properties)

CHARACTER = 8
ROW = 16


def picture(path, window, width):
    scale = window.width() / width
    overlay.clear()

    # a square marker of 11 pixels around each marked cell keeps the small ones visible
    for box in marked:
        half = max(5.5 * scale, box.width() / 2 + 2 * scale, box.height() / 2 + 2 * scale)
        overlay.shapes(marker_layer).insert(pya.DBox(box.center().x - half, box.center().y - half,
                                                     box.center().x + half, box.center().y + half))

    # boxes are at least 7 pixels wide, so one gcell stays visible
    for box in boxes:
        center = box.center()
        shown = box + pya.DBox(center.x - 3.5 * scale, center.y - 3.5 * scale, center.x + 3.5 * scale,
                               center.y + 3.5 * scale)
        overlay.shapes(box_fill_layer).insert(shown)
        overlay.shapes(box_frame_layer).insert(shown)

    # legend rows below the window
    x, row = 6, 0
    placements = []
    for layer, label in legend:
        span = 16 + CHARACTER * len(label) + 14
        if x + span > width and x > 6:
            x, row = 6, row + 1
        placements.append((layer, label, x, row))
        x += span
    rows = row + 1
    bottom = window.bottom - (rows * ROW + 6) * scale
    overlay.shapes(band_layer).insert(pya.DBox(window.left, bottom, window.right, window.bottom))
    for layer, label, x, row in placements:
        base = window.bottom - (row * ROW + 14) * scale
        overlay.shapes(layer).insert(pya.DBox(window.left + x * scale, base, window.left + (x + 10) * scale,
                                              base + 10 * scale))
        text = pya.DText(label, pya.DTrans(pya.DVector(window.left + (x + 14) * scale, base + 3 * scale)))
        text.valign = pya.VAlign.VAlignCenter
        overlay.shapes(text_layer).insert(text)
    height = int(round(window.height() / scale)) + rows * ROW + 6
    view.save_image_with_options(path, width, height, 1, oversampling, 0,
                                 pya.DBox(window.left, bottom, window.right, window.top), False)
    print("%s: %d x %d px, %.2f um per px" % (path, width, height, scale))


width = int(image_width)
die_box = pya.DBox(*die)
picture(image_file, die_box, width)

if zoom_file:
    window = pya.DBox()
    for box in marked:
        window += box
    window = window.enlarged(zoom_margin, zoom_margin)

    # a tall window is widened to a square, so the picture keeps its width
    if window.height() > window.width():
        grow = (window.height() - window.width()) / 2
        window = pya.DBox(window.left - grow, window.bottom, window.right + grow, window.top)
    picture(zoom_file, window, width)
