#!/usr/bin/env python3
"""Hold TopMetal2 to the kit's rule TM2.bR: a line wider than 5 um keeps 5 um from a line beside it over 50 um."""
import argparse
import pathlib
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
TOP_METAL2 = 134
DATATYPES = [0, 2, 22]


def read_layout(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    if path.suffix.lower() == ".def":
        # LEF paths would count from the DEF's folder, so they are made absolute.
        options.lefdef_config.lef_files = [str(pathlib.Path(lef).resolve()) for lef in lefs]
        options.lefdef_config.map_file = str(pathlib.Path(layer_map).resolve())
        options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


def read_pending(path):
    keys = set()
    if path:
        for line in pathlib.Path(path).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="the top's GDS, or its DEF with --lef and --map")
    parser.add_argument("--top", default="wcb_top", help="top cell of a GDS")
    parser.add_argument("--lef", action="append", default=[], help="LEF files for a DEF, the technology LEF first")
    parser.add_argument("--map", help="layer map for a DEF")
    parser.add_argument("--pending", help="open items; a listed miss is reported as open")
    parser.add_argument("--show", type=int, default=10, help="violations to list")
    parser.add_argument("--expect-failure", action="store_true", help="exit 0 only if the check misses")
    args = parser.parse_args()

    path = pathlib.Path(args.layout)
    if not path.is_file():
        print("TopMetal2 spacing can't be judged: no layout %s" % path)
        return 0 if args.expect_failure else 1
    if path.suffix.lower() == ".def" and not (args.lef and args.map):
        print("TopMetal2 spacing can't be judged: a DEF needs --lef and --map")
        return 0 if args.expect_failure else 1
    layout = read_layout(path, args.lef, args.map)
    cells = [cell for cell in layout.top_cells() if path.suffix.lower() == ".def" or cell.name == args.top]
    if len(cells) != 1:
        print("TopMetal2 spacing can't be judged: top cell %s not found in %s" % (args.top, path))
        return 0 if args.expect_failure else 1
    top = cells[0]

    metal = db.Region()
    for datatype in DATATYPES:
        index = layout.find_layer(TOP_METAL2, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        print("TopMetal2 spacing can't be judged: no TopMetal2 shape in %s" % path)
        return 0 if args.expect_failure else 1

    # parts of lines wider than the rule's width
    # Shrinking by half the width and growing back keeps only what is strictly wider.
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half) & metal

    # every gap under the rule's space with a parallel run over its length, then those beside a wide part
    space = int(round(SPACE_UM / layout.dbu))
    run = int(round(RUN_UM / layout.dbu)) + 1
    pairs = metal.space_check(space, False, db.Region.Projection, None, run)
    touching = wide.sized(1)
    faults = []
    for pair in pairs.each():
        beside = [edge for edge in (pair.first, pair.second) if not touching.interacting(db.Region(edge.bbox().enlarged(1, 1))).is_empty()]
        if beside:
            faults.append(pair)

    print("%-22s %d merged TopMetal2 shapes, %d parts wider than %.0f um" % ("TopMetal2", metal.count(), wide.count(), WIDE_UM))
    for pair in faults[:args.show]:
        first, second = pair.first, pair.second
        print("%-22s %.2f um apart over %.1f um, (%.2f, %.2f) to (%.2f, %.2f)" % (
            "too close", pair.distance() * layout.dbu, min(first.length(), second.length()) * layout.dbu,
            first.p1.x * layout.dbu, first.p1.y * layout.dbu, first.p2.x * layout.dbu, first.p2.y * layout.dbu))

    key = "tm2-spacing"
    listed = key in read_pending(args.pending)
    detail = "%d places where a line wider than %.0f um runs over %.0f um within %.0f um of another" % (
        len(faults), WIDE_UM, RUN_UM, SPACE_UM)
    passed = not faults
    if args.expect_failure:
        print("%-22s %s  %s" % ("TM2.bR", "pass" if passed else "MISS", detail))
        if passed:
            print("the bad case passed the check")
            return 1
        print("the bad case missed the check, as it must")
        return 0
    if passed and listed:
        print("%-22s MISS  %s; listed as open under %s, which must be removed" % ("TM2.bR", detail, key))
        return 1
    if passed:
        print("%-22s pass  %s" % ("TM2.bR", detail))
        return 0
    if listed:
        print("%-22s open  %s (%s)" % ("TM2.bR", detail, key))
        return 0
    print("%-22s MISS  %s" % ("TM2.bR", detail))
    return 1


if __name__ == "__main__":
    sys.exit(main())
