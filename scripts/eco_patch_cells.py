#!/usr/bin/env python3
"""Write a synthesized patch netlist as Tcl lists that the ECO stage reads.

The output sets patch_ports (name, direction, width) and patch_cells (instance, cell, pin and net pairs), with
each bus bit of a port written as NAME[BIT]. Flop instances take the name of the register with the same base
name in the reference netlist (the synthesized patched RTL), so that the ECO netlist pairs with it by name.
Every line of the patch netlist must be understood, or the script stops.
"""
import argparse
import re
import sys

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def tcl_word(text):
    if re.fullmatch(r"[A-Za-z0-9_.$\[\]:/-]+", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not body:
        sys.exit(f"eco_patch_cells.py: no module in {path}")
    ports = []
    cells = []
    for statement in re.split(r";\s*\n", body.group(3)):
        statement = statement.strip()
        if not statement:
            continue
        match = re.fullmatch(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENT + r")", statement)
        if match:
            direction, high, low, name = match.groups()
            width = int(high) - int(low) + 1 if high is not None else 1
            if high is not None and int(low) != 0:
                sys.exit(f"eco_patch_cells.py: port {name} does not start at bit 0")
            ports.append((clean(name), direction, width))
            continue
        if re.fullmatch(r"wire\s+(?:\[\d+:\d+\]\s+)?" + IDENT, statement):
            continue
        match = re.fullmatch(r"(\w+)\s+(" + IDENT + r")\s*\((.*)\)", statement, re.S)
        if match:
            cell, name, pins = match.groups()
            pairs = []
            for pin in re.split(r",\s*(?=\.)", pins.strip()):
                pin_match = re.fullmatch(r"\.(\w+)\((.*)\)", pin.strip(), re.S)
                if not pin_match:
                    sys.exit(f"eco_patch_cells.py: unread pin '{pin}' of {clean(name)}")
                net = clean(pin_match.group(2))
                if not net or "'" in net or "{" in net:
                    sys.exit(f"eco_patch_cells.py: unsupported connection '{net}' of {clean(name)}")
                pairs.append((pin_match.group(1), net))
            cells.append((clean(name), cell, pairs))
            continue
        sys.exit(f"eco_patch_cells.py: unread statement '{statement[:80]}'")
    return ports, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = parse(args.patch)
    reference = {}
    for name in re.findall(r"^\s+sg13g2_\w*df\w*\s+(" + IDENT + r")\s*\(", open(args.reference).read(), re.M):
        name = clean(name)
        reference.setdefault(name.split("$")[0], []).append(name)

    lines = ["set patch_ports {"]
    for name, direction, width in ports:
        lines.append(f"  {name} {direction} {width}")
    lines.append("}")
    lines.append("set patch_cells {")
    renamed = 0
    for name, cell, pairs in cells:
        if "df" in cell:
            base = name.split("$")[0]
            matches = reference.get(base, [])
            if len(matches) != 1:
                sys.exit(f"eco_patch_cells.py: register {base} has {len(matches)} matches in {args.reference}")
            if matches[0] != name:
                renamed += 1
            name = matches[0]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in pairs)
        lines.append(f"  {{{tcl_word(name)} {cell} {{{connections}}}}}")
    lines.append("}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{len(cells)} cells, {len(ports)} ports, {renamed} registers renamed to the reference")


if __name__ == "__main__":
    main()
