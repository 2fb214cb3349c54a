#!/usr/bin/env python3
"""Bad inputs of the abstract check, written at run time."""
import argparse
import decimal
import pathlib
import re
import sys

NAME = "view_case"
DIE = (40320, 30240)
CORE = (3780, 26460)
RAIL = 220
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWING, PIN, LABEL = 0, 2, 25
DIE_MARKER = (189, 4)

# name, direction, use, layer, rectangle in nm
PINS = [
    ("op_valid", "INPUT", "SIGNAL", "Metal4", (9880, 29040, 10280, 30240)),
    ("op_data", "INPUT", "SIGNAL", "Metal4", (14680, 29040, 15080, 30240)),
    ("res_valid", "OUTPUT", "SIGNAL", "Metal4", (19960, 0, 20360, 1200)),
    ("VDD", "INOUT", "POWER", "TopMetal1", (5000, CORE[0] - RAIL, 7200, CORE[1] + RAIL)),
    ("VSS", "INOUT", "GROUND", "TopMetal1", (30000, CORE[0] - RAIL, 32200, CORE[1] + RAIL)),
]

# wires of the block, inside its own obstructions; the Metal1 rails reach half their width past the core
WIRES = [
    ("Metal1", (4800, CORE[0] - RAIL, 35520, CORE[0] + RAIL)),
    ("Metal1", (4800, CORE[1] - RAIL, 35520, CORE[1] + RAIL)),
    ("Metal2", (10000, 5000, 10200, 25000)),
    ("Metal3", (5000, 28000, 35000, 28200)),
    ("Metal3", (5000, 10000, 35000, 10200)),
    ("Metal4", (9880, 20000, 10280, 30240)),
    ("Metal4", (14680, 22000, 15080, 30240)),
    ("Metal4", (19960, 0, 20360, 10000)),
    ("Metal5", (4000, 15000, 36000, 15400)),
    ("TopMetal1", PINS[3][4]),
    ("TopMetal1", PINS[4][4]),
]
OBSTRUCTIONS = [("Metal1", (0, CORE[0] - RAIL, DIE[0], CORE[1] + RAIL))] + [
    (layer, (0, 0) + DIE) for layer in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")]


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def rect(box):
    return " ".join(um(value) for value in box)


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {NAME}", f"  FOREIGN {NAME} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {um(DIE[0])} BY {um(DIE[1])} ;"]
    for name, direction, use, layer, box in PINS:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", f"        RECT  {rect(box)} ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer, box in OBSTRUCTIONS:
        lines += [f"    LAYER {layer} ;", f"     RECT  {rect(box)} ;"]
    lines += ["  END", f"END {NAME}", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_def(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {NAME} ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;", f"PINS {len(PINS)} ;"]
    for name, direction, use, layer, (x1, y1, x2, y2) in PINS:
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        special = " + SPECIAL" if use != "SIGNAL" else ""
        lines += [f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}", "      + PORT",
                  f"        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )", f"        + FIXED ( {x} {y} ) N ;"]
    lines += ["END PINS", "SPECIALNETS 2 ;", "    - VDD ( PIN VDD ) + USE POWER ;", "    - VSS ( PIN VSS ) + USE GROUND ;",
              "END SPECIALNETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(NAME)
    for layer, box in WIRES:
        top.shapes(layout.layer(GDS_LAYERS[layer], DRAWING)).insert(db.Box(*box))
    for name, _, _, layer, box in PINS:
        top.shapes(layout.layer(GDS_LAYERS[layer], PIN)).insert(db.Box(*box))
        centre = db.Box(*box).center()
        top.shapes(layout.layer(GDS_LAYERS[layer], LABEL)).insert(db.Text(name, db.Trans(centre.x, centre.y)))
    top.shapes(layout.layer(*DIE_MARKER)).insert(db.Box(0, 0, *DIE))
    layout.write(str(path))


def read_pitches(path):
    """Pitch and direction of each routing layer of the technology LEF."""
    layers = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2 and words[1] not in layers:
            name = words[1]
            layers[name] = {}
        elif name and words[:1] in (["PITCH"], ["DIRECTION"]):
            layers[name][words[0]] = words[1]
        elif words[:1] == ["END"] and words[1:] == [name]:
            name = None
    return layers


def moved_pin(text, pin, technology):
    """Every rectangle of one pin, moved by one track of its layer across the layer's direction."""
    match = re.search(rf"^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"abstract_cases: no pin {pin}")
    body = match.group(1)
    layer = re.search(r"PORT\s+LAYER (\S+) ;", body).group(1)
    pitch = decimal.Decimal(technology[layer]["PITCH"])
    across_x = technology[layer]["DIRECTION"] == "VERTICAL"

    def shift(found):
        x1, y1, x2, y2 = (decimal.Decimal(value) for value in found.group(2).split())
        if across_x:
            x1, x2 = x1 + pitch, x2 + pitch
        else:
            y1, y2 = y1 + pitch, y2 + pitch
        return f"{found.group(1)}{x1} {y1} {x2} {y2} ;"

    moved, count = re.subn(r"(RECT\s+)([-\d. ]+?) ;", shift, body)
    print(f"abstract_cases: pin {pin} moved by one {layer} track, {pitch} um in {'x' if across_x else 'y'}, "
          f"{count} rectangles")
    return text[:match.start(1)] + moved + text[match.end(1):]


def short_obstruction(text, layer, cut):
    """The first obstruction rectangle of a layer, its north edge pulled in."""
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    found = block and re.search(rf"(LAYER {re.escape(layer)} ;\s+RECT\s+)([-\d. ]+?) ;", block.group(1))
    if not found:
        sys.exit(f"abstract_cases: no obstruction on {layer}")
    x1, y1, x2, y2 = (decimal.Decimal(value) for value in found.group(2).split())
    start = block.start(1) + found.start(2)
    end = block.start(1) + found.end(2)
    print(f"abstract_cases: {layer} obstruction cut short, north edge {y2} to {y2 - cut} um")
    return text[:start] + f"{x1} {y1} {x2} {y2 - cut}" + text[end:]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    synthetic = commands.add_parser("synthetic", help="write the small block")
    synthetic.add_argument("--out", required=True, type=pathlib.Path)
    mutate = commands.add_parser("mutate", help="write the two bad copies of a LEF")
    mutate.add_argument("--lef", required=True, type=pathlib.Path)
    mutate.add_argument("--tech-lef", required=True, type=pathlib.Path)
    mutate.add_argument("--pin", required=True)
    mutate.add_argument("--moved", required=True, type=pathlib.Path)
    mutate.add_argument("--obs-layer", required=True)
    mutate.add_argument("--cut", required=True, type=decimal.Decimal, help="um")
    mutate.add_argument("--short", required=True, type=pathlib.Path)
    args = parser.parse_args()

    if args.command == "synthetic":
        args.out.mkdir(parents=True, exist_ok=True)
        write_lef(args.out / f"{NAME}.lef")
        write_def(args.out / f"{NAME}.def")
        write_gds(args.out / f"{NAME}.gds")
        return 0
    text = args.lef.read_text()
    technology = read_pitches(args.tech_lef)
    args.moved.write_text(moved_pin(text, args.pin, technology))
    args.short.write_text(short_obstruction(text, args.obs_layer, args.cut))
    return 0


if __name__ == "__main__":
    sys.exit(main())
