"""Bad input of make fill-timing: the fill's shape list of a level with every fill box of one layer left out, so that
the copy made from it lacks that layer's fill while the GDS holds it."""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--layer", required=True, help="the layer whose fill boxes are left out")
parser.add_argument("shapes", help="the level's shape list, as scripts/fill_shapes.py writes it")
parser.add_argument("out", help="the list without that layer's fill")
args = parser.parse_args()

kept, dropped = [], 0
with open(args.shapes) as handle:
    for line in handle:
        words = line.split()
        if words[:2] == ["fill", args.layer]:
            dropped += 1
            continue
        kept.append(line)
if not dropped:
    print(f"drop_layer: {args.shapes} holds no fill box on {args.layer}")
    sys.exit(1)
with open(args.out, "w") as handle:
    handle.writelines(kept)
print(f"drop_layer: left out {dropped} fill boxes on {args.layer}")
