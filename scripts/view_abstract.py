#!/usr/bin/env python3
"""Hold a level's LEF abstract to its own DEF and GDS: outline, pins, pin labels, obstructions and top layer."""
import argparse
import collections
import decimal
import pathlib
import sys
import time

import klayout.db as db

SHOW = 5
ORIENTATIONS = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
                "FN": db.Trans.M90, "FS": db.Trans.M0, "FW": db.Trans.M45, "FE": db.Trans.M135}


class Unreadable(Exception):
    pass


def tokens_of(path):
    """Whitespace tokens with their line numbers, comments dropped, quoted strings kept whole."""
    try:
        text = path.read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        if "#" in line and '"' not in line:
            line = line.split("#", 1)[0]
        if '"' in line:
            parts = line.split('"')
            for index, part in enumerate(parts):
                if index % 2:
                    yield f'"{part}"', number
                else:
                    for word in part.split():
                        yield word, number
        else:
            for word in line.split():
                yield word, number


class Stream:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens_of(path))
        self.index = 0

    def line(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return self.items[-1][1] if self.items else 0

    def fail(self, message):
        raise Unreadable(f"{self.path}:{self.line()}: {message}")

    def peek(self):
        return self.items[self.index][0] if self.index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            self.fail("unexpected end of file")
        self.index += 1
        return self.items[self.index - 1][0]

    def expect(self, word):
        got = self.take()
        if got != word:
            self.fail(f"expected {word}, found {got}")

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.take()
            if word == ";":
                return words
            words.append(word)


class Scale:
    """Microns or DEF units to the GDS database unit, refusing anything off that grid."""

    def __init__(self, dbu):
        self.per_micron = decimal.Decimal(1) / decimal.Decimal(repr(dbu))

    def microns(self, text, where):
        try:
            value = decimal.Decimal(text) * self.per_micron
        except decimal.InvalidOperation:
            raise Unreadable(f"{where}: {text} is not a number")
        if value != value.to_integral_value():
            raise Unreadable(f"{where}: {text} is off the {1 / self.per_micron} um grid")
        return int(value)


def um(value, dbu):
    return f"{value * dbu:.3f}".rstrip("0").rstrip(".")


def box_text(box, dbu):
    return f"({um(box.left, dbu)} {um(box.bottom, dbu)} {um(box.right, dbu)} {um(box.top, dbu)})"


# layer map and technology

def read_map(path):
    """GDS layer and datatype of each purpose of each layer, and of the die marker."""
    layers = collections.defaultdict(dict)
    die = None
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
            raise Unreadable(f"{path}:{number}: unreadable map line: {line.strip()}")
        name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME":
            if purposes[0].endswith("/PIN"):
                layers[purposes[0][:-4]]["label"] = (layer, datatype)
        elif name == "DIEAREA":
            die = (layer, datatype)
        elif "NET" in purposes:
            layers[name]["drawing"] = (layer, datatype)
        elif "PIN" in purposes and "VIA" not in purposes:
            layers[name]["pin"] = (layer, datatype)
        elif "FILL" in purposes:
            layers[name]["fill"] = (layer, datatype)
        elif "LEFOBS" in purposes:
            layers[name]["obstruction"] = (layer, datatype)
        elif "VIA" in purposes:
            layers[name]["drawing"] = (layer, datatype)
    return layers, die


def read_technology(path):
    """Routing and cut layers of the technology LEF, bottom up, with the routing pitch and direction."""
    layers = []
    seen = set()
    current = None
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None and words[1] not in seen:
            seen.add(words[1])
            current = {"name": words[1], "type": None, "pitch": None, "direction": None}
        elif current and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            if current["type"] in ("ROUTING", "CUT"):
                layers.append(current)
            current = None
        elif current and words[0] == "TYPE":
            current["type"] = words[1]
        elif current and words[0] == "PITCH":
            current["pitch"] = words[1]
        elif current and words[0] == "DIRECTION":
            current["direction"] = words[1]
    if not any(layer["type"] == "ROUTING" for layer in layers):
        raise Unreadable(f"{path}: no routing layer")
    return layers


# view LEF

def read_geometry(stream, scale, shapes, owner):
    """LAYER and RECT statements of a PORT or OBS block, up to its END."""
    layer = None
    while True:
        word = stream.peek()
        if word == "END":
            stream.take()
            return
        words = stream.statement()
        where = f"{stream.path}:{stream.line()}"
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                stream.fail(f"RECT in {owner} without a layer or with {len(values)} values")
            x1, y1, x2, y2 = (scale.microns(value, where) for value in values)
            shapes.append((layer, db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif words[0] in ("WIDTH", "CLASS"):
            continue
        else:
            stream.fail(f"{words[0]} in {owner} is not handled; only LAYER and RECT are")


def read_view_lef(path, scale):
    stream = Stream(path)
    macros = []
    while stream.peek() is not None:
        word = stream.peek()
        if word == "MACRO":
            stream.take()
            macros.append(read_macro(stream, scale, stream.take()))
        elif word == "UNITS":
            stream.take()
            while stream.peek() != "END":
                words = stream.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and scale.per_micron % decimal.Decimal(words[2]) != 0:
                    stream.fail(f"LEF database unit 1/{words[2]} um is finer than the GDS's")
            stream.take()
            stream.expect("UNITS")
        elif word == "PROPERTYDEFINITIONS":
            stream.take()
            while stream.peek() != "END":
                stream.statement()
            stream.take()
            stream.expect("PROPERTYDEFINITIONS")
        elif word == "END":
            stream.take()
            stream.expect("LIBRARY")
            if stream.peek() is not None:
                stream.fail("text after END LIBRARY")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            stream.statement()
        else:
            stream.fail(f"LEF statement {word} is not handled")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, one expected")
    return macros[0]


def read_macro(stream, scale, name):
    macro = {"name": name, "class": None, "foreign": None, "origin": (0, 0), "size": None, "pins": {}, "obstructions": []}
    while True:
        word = stream.peek()
        where = f"{stream.path}:{stream.line()}"
        if word == "END":
            stream.take()
            if stream.take() != name:
                stream.fail(f"MACRO {name} not closed by END {name}")
            return macro
        if word == "PIN":
            stream.take()
            pin = read_pin(stream, scale, stream.take())
            if pin["name"] in macro["pins"]:
                stream.fail(f"pin {pin['name']} defined twice")
            macro["pins"][pin["name"]] = pin
        elif word == "OBS":
            stream.take()
            read_geometry(stream, scale, macro["obstructions"], "OBS")
        else:
            words = stream.statement()
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "FOREIGN":
                point = tuple(scale.microns(value, where) for value in words[2:4]) if len(words) >= 4 else (0, 0)
                macro["foreign"] = (words[1], point)
            elif words[0] == "ORIGIN":
                macro["origin"] = (scale.microns(words[1], where), scale.microns(words[2], where))
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (scale.microns(words[1], where), scale.microns(words[3], where))
            elif words[0] in ("SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "FIXEDMASK"):
                continue
            else:
                stream.fail(f"MACRO statement {words[0]} is not handled")


def read_pin(stream, scale, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = stream.peek()
        if word == "END":
            stream.take()
            if stream.take() != name:
                stream.fail(f"PIN {name} not closed by END {name}")
            return pin
        if word == "PORT":
            stream.take()
            read_geometry(stream, scale, pin["shapes"], f"pin {name}")
            continue
        words = stream.statement()
        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "PROPERTY",
                                                             "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            continue
        else:
            stream.fail(f"PIN statement {words[0]} is not handled")


# DEF: header, pins and the names of the special nets; every other section is skipped whole

DEF_SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS",
                "FILLS", "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
DEF_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "HISTORY", "TECHNOLOGY"}


def def_lines(path):
    try:
        with path.open() as channel:
            yield from enumerate(channel, 1)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def read_def(path, scale):
    design = {"name": None, "units": None, "die": None, "pins": {}, "special_nets": {}}
    lines = def_lines(path)
    words = []
    ended = False
    for number, line in lines:
        if ended and line.strip():
            raise Unreadable(f"{path}:{number}: text after END DESIGN")
        line_words = line.split()
        if not words and line_words[:1] and line_words[0] in DEF_SECTIONS:
            section = line_words[0]
            if section == "SPECIALNETS":
                read_special_nets(path, lines, design)
            else:
                skip_section(path, lines, section)
            continue
        if not words and line_words[:1] == ["PINS"]:
            if len(line_words) != 3 or line_words[2] != ";" or not line_words[1].isdigit():
                raise Unreadable(f"{path}:{number}: unreadable PINS statement")
            read_def_pins(path, lines, design, scale)
            if len(design["pins"]) != int(line_words[1]):
                raise Unreadable(f"{path}: PINS {line_words[1]} announced, {len(design['pins'])} read")
            continue
        if not words and line_words == ["END", "DESIGN"]:
            ended = True
            continue
        words += line_words
        if not words or words[-1] != ";":
            continue
        statement, words = words[:-1], []
        keyword = statement[0]
        if keyword not in DEF_STATEMENTS:
            raise Unreadable(f"{path}:{number}: DEF statement {keyword} is not handled")
        if keyword == "DESIGN":
            design["name"] = statement[1]
        elif keyword == "UNITS":
            if statement[1:3] != ["DISTANCE", "MICRONS"]:
                raise Unreadable(f"{path}:{number}: unreadable UNITS")
            design["units"] = decimal.Decimal(statement[3])
        elif keyword == "DIEAREA":
            if design["units"] is None:
                raise Unreadable(f"{path}:{number}: DIEAREA before UNITS")
            points = def_points(path, number, statement[1:], design, scale)
            if len(points) != 2:
                raise Unreadable(f"{path}:{number}: DIEAREA with {len(points)} points; only a rectangle is handled")
            design["die"] = db.Box(db.Point(*points[0]), db.Point(*points[1]))
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN")
    for key in ("name", "units", "die"):
        if design[key] is None:
            raise Unreadable(f"{path}: no {key.upper() if key != 'name' else 'DESIGN'} statement")
    return design


def skip_section(path, lines, section):
    for number, line in lines:
        if line.split() == ["END", section]:
            return
    raise Unreadable(f"{path}: section {section} has no END {section}")


def read_special_nets(path, lines, design):
    for number, line in lines:
        words = line.split()
        if words == ["END", "SPECIALNETS"]:
            return
        if words[:1] == ["-"]:
            pins = {words[index + 2] for index in range(1, len(words) - 3)
                    if words[index] == "(" and words[index + 1] == "PIN" and words[index + 3] == ")"}
            design["special_nets"][words[1]] = pins
    raise Unreadable(f"{path}: section SPECIALNETS has no END SPECIALNETS")


def def_value(path, number, text, design, scale):
    value = decimal.Decimal(text) / design["units"]
    return scale.microns(str(value), f"{path}:{number}")


def def_points(path, number, words, design, scale):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise Unreadable(f"{path}:{number}: unreadable point list: {' '.join(words)}")
        points.append((def_value(path, number, words[index + 1], design, scale),
                       def_value(path, number, words[index + 2], design, scale)))
        index += 4
    return points


def read_def_pins(path, lines, design, scale):
    statement = []
    for number, line in lines:
        words = line.split()
        if words == ["END", "PINS"]:
            if statement:
                raise Unreadable(f"{path}:{number}: pin statement without its semicolon")
            return
        statement += words
        if statement and statement[-1] == ";":
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}:{number}: unreadable pin statement {' '.join(statement)[:60]}")
            pin = read_def_pin(path, number, statement[:-1], design, scale)
            if pin["name"] in design["pins"]:
                raise Unreadable(f"{path}:{number}: pin {pin['name']} defined twice")
            design["pins"][pin["name"]] = pin
            statement = []
    raise Unreadable(f"{path}: section PINS has no END PINS")


def read_def_pin(path, number, words, design, scale):
    """One pin: its ports, each with rectangles relative to its own placement point and orientation."""
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "special": False, "shapes": []}
    ports = []
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: unreadable at {words[index]}")
        keyword = words[index + 1]
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "DIRECTION":
            pin["direction"] = words[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = words[index]
            index += 1
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            layer = words[index]
            index += 1
            if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            points = def_points(path, number, words[index:index + 8], design, scale)
            index += 8
            port["shapes"].append((layer, db.Box(db.Point(*points[0]), db.Point(*points[1]))))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise Unreadable(f"{path}:{number}: pin {pin['name']} placed before its shapes")
            point = def_points(path, number, words[index:index + 4], design, scale)[0]
            orientation = words[index + 4]
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}:{number}: pin {pin['name']}: orientation {orientation}")
            port["place"] = db.Trans(db.Vector(point[0], point[1])) * ORIENTATIONS[orientation]
            index += 5
        else:
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: + {keyword} is not handled")
    for port in ports:
        if port["place"] is None:
            raise Unreadable(f"{path}:{number}: pin {pin['name']} has a port that is not placed")
        for layer, box in port["shapes"]:
            pin["shapes"].append((layer, box.transformed(port["place"])))
    return pin


# GDS

def flat_instances(layout, top):
    """How often each cell occurs in the flattened top cell."""
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not counts[index]:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def flat_shape_count(layout, counts, layer_index):
    return sum(count * layout.cell(index).shapes(layer_index).size() for index, count in counts.items() if count)


def gds_layer(layout, pair):
    return layout.find_layer(*pair) if pair else None


def gathered(layout, top, indexes, area):
    """Flat shapes of the given layers that touch an area, through the whole hierarchy."""
    region = db.Region()
    region.merged_semantics = False
    for index in indexes:
        iterator = top.begin_shapes_rec(index)
        iterator.region = area
        region.insert(iterator)
    return region


# checks

class Report:
    def __init__(self, level):
        self.level = level
        self.rows = []
        self.misses = []
        self.notes = []

    def row(self, item, checked, missed, detail=""):
        self.rows.append((item, checked, missed, detail))

    def miss(self, item, text):
        self.misses.append(f"MISS {item}: {text}")

    def passed(self):
        return all(missed == 0 for _, _, missed, _ in self.rows)


def check_outline(report, macro, design, layout, top, die_marker, dbu):
    die = design["die"]
    checks = 0
    missed = 0

    def hold(condition, text):
        nonlocal checks, missed
        checks += 1
        if not condition:
            missed += 1
            report.miss("outline", text)

    foreign_name, foreign_point = macro["foreign"] or (None, (0, 0))
    hold(macro["name"] == design["name"], f"LEF macro {macro['name']}, DEF design {design['name']}")
    hold(foreign_name == top.name, f"LEF FOREIGN {foreign_name}, GDS top cell {top.name}")
    size = macro["size"] or (None, None)
    hold(size == (die.width(), die.height()),
         f"LEF SIZE {um(size[0] or 0, dbu)} BY {um(size[1] or 0, dbu)}, DIEAREA {box_text(die, dbu)}")
    hold(macro["origin"] == (-die.left, -die.bottom),
         f"LEF ORIGIN {um(macro['origin'][0], dbu)} {um(macro['origin'][1], dbu)} does not put the DIEAREA's corner "
         f"({um(die.left, dbu)} {um(die.bottom, dbu)}) at the macro's")
    hold(foreign_point == (-die.left, -die.bottom),
         f"LEF FOREIGN offset {um(foreign_point[0], dbu)} {um(foreign_point[1], dbu)} against DIEAREA corner "
         f"({um(die.left, dbu)} {um(die.bottom, dbu)})")
    marker_index = gds_layer(layout, die_marker)
    marker = db.Box()
    if marker_index is not None:
        for shape in top.shapes(marker_index).each():
            marker += shape.bbox()
    hold(marker == die, f"GDS die marker {die_marker[0]}/{die_marker[1]} {box_text(marker, dbu)}, DIEAREA {box_text(die, dbu)}")
    drawn = db.Box()
    for index in layout.layer_indexes():
        if index != marker_index:
            drawn += top.bbox(index)
    hold(die.contains(drawn.p1) and die.contains(drawn.p2),
         f"GDS shapes reach {box_text(drawn, dbu)}, outside the DIEAREA {box_text(die, dbu)}")
    report.row("1 size and origin", checks, missed,
               f"{um(die.width(), dbu)} x {um(die.height(), dbu)} um at ({um(die.left, dbu)} {um(die.bottom, dbu)}); "
               f"GDS shapes within {box_text(drawn, dbu)}")


def check_pins(report, macro, design, dbu):
    lef_pins, def_pins = macro["pins"], design["pins"]
    names = sorted(set(lef_pins) | set(def_pins))
    missed = 0
    for name in names:
        lef_pin, def_pin = lef_pins.get(name), def_pins.get(name)
        faults = []
        if lef_pin is None:
            faults.append("in the DEF, not in the LEF")
        elif def_pin is None:
            faults.append("in the LEF, not in the DEF")
        else:
            if (lef_pin["direction"] or "") != (def_pin["direction"] or ""):
                faults.append(f"direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
            if lef_pin["use"] != def_pin["use"]:
                faults.append(f"use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
            lef_shapes = collections.Counter((layer, box.left, box.bottom, box.right, box.top)
                                             for layer, box in lef_pin["shapes"])
            def_shapes = collections.Counter((layer, box.left, box.bottom, box.right, box.top)
                                             for layer, box in def_pin["shapes"])
            for side, shapes in (("LEF", lef_shapes - def_shapes), ("DEF", def_shapes - lef_shapes)):
                other = "DEF" if side == "LEF" else "LEF"
                for (layer, *corners), count in sorted(shapes.items()):
                    faults += [f"shape {layer} {box_text(db.Box(*corners), dbu)} in the {side}, not in the {other}"] * count
            if not lef_pin["shapes"]:
                faults.append("no shape in the LEF")
        if faults:
            missed += 1
            for fault in faults:
                report.miss("pins", f"{name}: {fault}")
    uses = collections.Counter(pin["use"] for pin in lef_pins.values())
    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    report.row("2 pins, LEF against DEF", len(names), missed + (0 if names else 1),
               f"LEF {len(lef_pins)}, DEF {len(def_pins)}; {shapes} LEF shapes; "
               + ", ".join(f"{count} {use.lower()}" for use, count in sorted(uses.items())))
    if not names:
        report.miss("pins", "neither the LEF nor the DEF has a pin")

    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    supply_missed = 0
    for name in supplies:
        def_pin = def_pins.get(name)
        if def_pin is None or not def_pin["special"]:
            supply_missed += 1
            report.miss("supply pins", f"{name}: no special pin of that name in the DEF")
        elif not any(name in pins for pins in design["special_nets"].values()):
            supply_missed += 1
            report.miss("supply pins", f"{name}: no special net in the DEF connects to the pin")
    if supplies:
        report.row("2 power and ground pins", len(supplies), supply_missed,
                   " ".join(f"{name} {len(lef_pins[name]['shapes'])} shapes" for name in supplies))
    else:
        report.row("2 power and ground pins", 0, 0, "the LEF has no power or ground pin")
        report.notes.append("the LEF has no power or ground pin")


def check_pin_layout(report, macro, layout, top, layer_map, dbu):
    """Label, drawn metal and pin shape at every LEF pin rectangle."""
    by_layer = collections.defaultdict(list)
    for pin in macro["pins"].values():
        for layer, box in pin["shapes"]:
            by_layer[layer].append((pin["name"], box))
    totals = {"label": [0, 0], "drawn": [0, 0], "pin": [0, 0]}
    for layer, rectangles in sorted(by_layer.items()):
        purposes = layer_map.get(layer, {})
        texts = collections.defaultdict(list)
        for purpose in ("label", "pin"):
            index = gds_layer(layout, purposes.get(purpose))
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                texts[shape.text_string].append(db.Point(shape.text_pos.x, shape.text_pos.y))
        area = db.Region([box for _, box in rectangles])
        for purpose in ("drawn", "pin"):
            index = gds_layer(layout, purposes.get("drawing" if purpose == "drawn" else "pin"))
            metal = gathered(layout, top, [index] if index is not None else [], area)
            metal.merge()
            for name, box in rectangles:
                totals[purpose][0] += 1
                if not (db.Region(box) - metal).is_empty():
                    totals[purpose][1] += 1
                    what = "drawn metal" if purpose == "drawn" else "a pin-purpose shape"
                    report.miss("pin shapes", f"{name} {layer} {box_text(box, dbu)}: not covered by {what}")
        for name, box in rectangles:
            totals["label"][0] += 1
            if not any(box.contains(point) for point in texts.get(name, [])):
                totals["label"][1] += 1
                report.miss("pin labels", f"{name} {layer} {box_text(box, dbu)}: no label {name} inside")
    report.row("3 pin labels", *totals["label"], "GDS text of the pin's name inside each LEF pin rectangle")
    report.row("3 pin shapes, drawn", *totals["drawn"], "drawn metal covers each LEF pin rectangle")
    report.row("3 pin shapes, pin purpose", *totals["pin"], "pin-purpose shape covers each LEF pin rectangle")


def check_obstructions(report, macro, layout, top, counts, layer_map, routing, top_layer, dbu):
    """Every shape on a routing layer inside the LEF's obstructions and pins of that layer."""
    allowed = collections.defaultdict(db.Region)
    for layer, box in macro["obstructions"]:
        allowed[layer].insert(box)
    for pin in macro["pins"].values():
        for layer, box in pin["shapes"]:
            allowed[layer].insert(box)
    for layer in routing[:routing.index(top_layer) + 1]:
        purposes = layer_map.get(layer, {})
        indexes = [index for index in (gds_layer(layout, purposes.get(purpose)) for purpose in ("drawing", "pin", "fill"))
                   if index is not None]
        shapes = sum(flat_shape_count(layout, counts, index) for index in indexes)
        item = f"4 {layer} inside OBS and pins"
        if not shapes:
            report.row(item, 0, 1, "no shape on the layer")
            report.miss(layer, "the GDS has no shape on this layer")
            continue
        extent = db.Box()
        for index in indexes:
            extent += top.bbox(index)
        region = allowed[layer].merged()
        frame = db.Region(extent.enlarged(1, 1)) - region
        outside = db.Region()
        sticking = 0
        if not frame.is_empty():
            near = gathered(layout, top, indexes, frame)
            sticking = near.overlapping(frame).count()
            outside = (near & frame).merged()
        report.row(item, shapes, sticking, f"{outside.count()} areas outside, {len(region)} pieces of LEF area")
        if sticking:
            places = "; ".join(box_text(polygon.bbox(), dbu) for polygon in list(outside.each())[:SHOW])
            report.miss(layer, f"{sticking} shapes reach outside the obstructions and pins, over {outside.count()} "
                               f"areas of {outside.area() * dbu * dbu:.3f} um2 in all, first at {places}")


def check_above(report, macro, layout, counts, layer_map, technology, top_layer, dbu):
    names = [layer["name"] for layer in technology]
    above = names[names.index(top_layer) + 1:]
    numbers = {purposes[key][0] for name in above for purposes in [layer_map.get(name, {})] for key in purposes}
    found = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in numbers:
            found += flat_shape_count(layout, counts, index)
    if found:
        report.miss(f"above {top_layer}", f"the GDS has {found} shapes on {', '.join(above)}")
    report.row(f"5 GDS above {top_layer}", len(above), 1 if found else 0,
               f"{found} shapes on {', '.join(above)}" if above else "no layer above it in the technology LEF")
    lef_layers = [layer for layer, _ in macro["obstructions"]] + [
        layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]]
    high = collections.Counter(layer for layer in lef_layers if layer in above)
    for layer, count in sorted(high.items()):
        report.miss(f"above {top_layer}", f"the LEF has {count} obstruction or pin rectangles on {layer}")
    report.row(f"5 LEF above {top_layer}", len(lef_layers), sum(high.values()),
               "LEF rectangles on a layer above it")


def check_level(args):
    report = Report(args.level)
    for path in (args.lef, args.def_file, args.gds, args.tech_lef, args.map):
        if not path.is_file():
            raise Unreadable(f"no file {path}")
    layer_map, die_marker = read_map(args.map)
    technology = read_technology(args.tech_lef)
    routing = [layer["name"] for layer in technology if layer["type"] == "ROUTING"]
    if args.top_layer not in routing:
        raise Unreadable(f"top layer {args.top_layer} is not a routing layer of {args.tech_lef}")
    for name in routing:
        if "drawing" not in layer_map.get(name, {}):
            raise Unreadable(f"{args.map}: no drawing purpose for {name}")
    if die_marker is None:
        raise Unreadable(f"{args.map}: no DIEAREA layer")

    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        raise Unreadable(f"cannot read {args.gds}: {error}")
    dbu = layout.dbu
    scale = Scale(dbu)
    macro = read_view_lef(args.lef, scale)
    design = read_def(args.def_file, scale)
    known = {layer["name"] for layer in technology}
    for layer in {layer for layer, _ in macro["obstructions"]} | {
            layer for pin in macro["pins"].values() for layer, _ in pin["shapes"]}:
        if layer not in known:
            raise Unreadable(f"{args.lef}: layer {layer} is not in the technology LEF")
    tops = [cell for cell in layout.top_cells() if macro["foreign"] and cell.name == macro["foreign"][0]]
    if not tops:
        tops = layout.top_cells()
    if len(tops) != 1:
        raise Unreadable(f"{args.gds}: top cell {macro['foreign'][0] if macro['foreign'] else macro['name']} not found")
    top = tops[0]
    counts = flat_instances(layout, top)
    report.sources = [f"LEF {args.lef} (macro {macro['name']})", f"DEF {args.def_file} (design {design['name']})",
                      f"GDS {args.gds} (top cell {top.name})"]

    check_outline(report, macro, design, layout, top, die_marker, dbu)
    check_pins(report, macro, design, dbu)
    check_pin_layout(report, macro, layout, top, layer_map, dbu)
    check_obstructions(report, macro, layout, top, counts, layer_map, routing, args.top_layer, dbu)
    check_above(report, macro, layout, counts, layer_map, technology, args.top_layer, dbu)
    return report


def write(report, args, elapsed, error=None):
    lines = [f"view abstract of {args.level}, routing layers up to {args.top_layer}"]
    lines += [f"  {source}" for source in getattr(report, "sources", [])]
    if report.rows:
        lines.append(f"{'item':34} {'checked':>9} {'missed':>7}  result  detail")
        for item, checked, missed, detail in report.rows:
            lines.append(f"{item:34} {checked:9d} {missed:7d}  {'PASS' if missed == 0 else 'FAIL':6}  {detail}")
    for note in report.notes:
        lines.append(f"note: {note}")
    kinds = collections.defaultdict(list)
    for miss in report.misses:
        kinds[miss.split(":", 1)[0]].append(miss)
    for kind, misses in kinds.items():
        lines += misses[:args.show]
        if len(misses) > args.show:
            lines.append(f"{kind}: {len(misses) - args.show} more")
    if error:
        lines.append(f"ERROR {error}")
    verdict = "PASS" if error is None and report.passed() else "FAIL"
    lines.append(f"view abstract {args.level}: {verdict} in {elapsed:.1f} s")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(text)
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--lef", required=True, type=pathlib.Path, help="the level's LEF abstract")
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="the level's routed DEF")
    parser.add_argument("--gds", required=True, type=pathlib.Path, help="the level's GDS")
    parser.add_argument("--tech-lef", required=True, type=pathlib.Path)
    parser.add_argument("--map", required=True, type=pathlib.Path, help="the kit's DEF to GDS layer map")
    parser.add_argument("--top-layer", required=True, help="highest routing layer of the level")
    parser.add_argument("--report", type=pathlib.Path, help="file for the report")
    parser.add_argument("--show", type=int, default=SHOW, help="misses listed for each kind")
    args = parser.parse_args()

    start = time.monotonic()
    report = Report(args.level)
    try:
        report = check_level(args)
        error = None
    except Unreadable as error_text:
        error = str(error_text)
    except Exception as crash:
        error = f"the check stopped: {type(crash).__name__}: {crash}"
    return 0 if write(report, args, time.monotonic() - start, error) else 1


if __name__ == "__main__":
    sys.exit(main())
