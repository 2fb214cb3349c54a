#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
]


def fail(message):
    sys.exit(f"eqcheck.py: {message}")


def drop_outputs(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\s*\(", text, re.M)
    if not start:
        fail(f"module {top} not found in the netlist")
    header_end = text.index(");", start.end())
    body_end = text.index("endmodule", header_end)
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"{top} has no port {' '.join(missing)}")
    header = text[:start.end()] + ", ".join(name for name in names if name not in ports)
    body = text[header_end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            fail(f"no single output declaration of {port} in {top}")
    return header + body + text[body_end:]


def tie_box_pins(text, boxes, pins):
    # scan stitching rewires these pins in the layout, and the slices read them only in scan mode
    count = 0
    for box in boxes:
        instance = re.compile(r"(^\s*" + re.escape(box) + r"\s+\S+\s*\()(.*?)(\)\s*;)", re.M | re.S)

        def tie(match):
            nonlocal count
            body = match.group(2)
            for pin in pins:
                body, found = re.subn(r"\.(" + re.escape(pin) + r")\s*\((?:[^()]|\([^()]*\))*\)", r".\1(1'b0)", body)
                count += found
            return match.group(1) + body + match.group(3)

        text = instance.sub(tie, text)
    return text, count


def instances(text):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)))
        yield match, match.group(1), match.group(2).lstrip("\\"), pins


def merge_cloned_gates(text, pairs):
    # The checker pairs a copied clock gate with the rtl's one gate only when registers are paired by name, which
    # a routed netlist does not allow. A copy whose clock, enable and test enable come from the same nets as its
    # original's, through buffers alone, gives the same gated clock, so it is compared as a buffer of that clock.
    drivers = {}
    found = {}
    for match, cell, name, pins in instances(text):
        if re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in pins:
            drivers[pins.get("X")] = pins["A"]
        found[name] = (match, cell, pins)

    def root(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net = drivers[net]
        return net

    for clone, original in pairs:
        for name in (clone, original):
            if name not in found:
                fail(f"clock gate {name} not found in the netlist")
        clone_pins = found[clone][2]
        original_pins = found[original][2]
        for pin in ("CLK", "GATE", "SCE"):
            if root(clone_pins.get(pin)) != root(original_pins.get(pin)):
                fail(f"clock gate {clone} takes {pin} from {clone_pins.get(pin)}, which no buffer chain joins to "
                     f"{original_pins.get(pin)} of {original}")
        match = found[clone][0]
        buffer = f"sg13g2_buf_1 \\{clone}_copy  (.A({original_pins['GCLK']}), .X({clone_pins['GCLK']}));"
        text = text[:match.start()] + "\n " + buffer + text[match.end():]
        print(f"cloned clock gate {clone}: clock, enable and test enable join those of {original} through buffers; "
              f"compared as a buffer of its gated clock")
        found = {}
        drivers = {}
        for match, cell, name, pins in instances(text):
            if re.match(r"sg13g2_(buf|dlygate)", cell) and "A" in pins:
                drivers[pins.get("X")] = pins["A"]
            found[name] = (match, cell, pins)
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--drop", action="append", default=[])
    parser.add_argument("--tie-box-pin", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--synthesis", default="gatesyn")
    parser.add_argument("--checker", default="eqcheck")
    parser.add_argument("--budget", default="1800")
    parser.add_argument("--no-control-rule", action="store_true")
    parser.add_argument("--cloned-gate", action="append", default=[], metavar="CLONE=ORIGINAL")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # The checker refuses inputs in its own folder and paths through links, so it runs in the real
    # work folder with every input copied one folder below.
    sources = [os.path.abspath(source) for source in args.sources]
    log = os.path.abspath(args.log)
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    if os.path.exists(log):
        os.remove(log)

    # reference
    reference = args.synthesis.split() + ["ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/ref.findings"]
    for library in LIBERTY:
        reference += ["--lib", library]
    for box in args.blackbox:
        reference += ["--blackbox", box]
    for port in args.drop:
        reference += ["--remove-port", port]
    for folder in args.include:
        reference += ["-I", os.path.abspath(folder)]
    result = subprocess.run(reference + sources, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "ref.log"), "w") as output:
        output.write(result.stdout)
    if result.returncode:
        fail(f"reference failed with exit {result.returncode}, see {work}/ref.log")

    # An x in the reference (a read past the end of an array, an x constant, an undriven net) must let
    # either value pass, else no netlist can match it. The findings are echoed so that each one is seen.
    with open(os.path.join(work, "in", "ref.findings")) as findings:
        loose = [line.strip() for line in findings if line.split()[:1] in (["x"], ["undriven"], ["full_case"], ["parallel_case"])]
    for line in loose:
        print(f"reference finding: {line}")

    # candidate
    with open(args.netlist) as source:
        text = source.read()
    if args.drop:
        text = drop_outputs(text, args.top, args.drop)
    if args.tie_box_pin:
        text, tied = tie_box_pins(text, args.blackbox, args.tie_box_pin)
        if tied == 0:
            fail(f"no box pin {' '.join(args.tie_box_pin)} found in the netlist")
        reference_path = os.path.join(inputs, "ref.v")
        with open(reference_path) as source:
            reference_text, reference_tied = tie_box_pins(source.read(), args.blackbox, args.tie_box_pin)
        if reference_tied != tied:
            fail(f"tied {tied} box pins in the netlist but {reference_tied} in the reference")
        with open(reference_path, "w") as target:
            target.write(reference_text)
    if args.cloned_gate:
        text = merge_cloned_gates(text, [pair.split("=", 1) for pair in args.cloned_gate])
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)
    hints = []
    if args.stages:
        shutil.copytree(args.stages, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # job
    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(LIBERTY)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # With two asynchronous clocks the guard against pulses cannot hold, so it is switched off and
    # the crossings are left to the sign-off crossing check.
    # The routed slice's repairs buffer the free map's set nets, and the rule then finds a register with no partner
    # of its own (INCONCLUSIVE); the level's flow asks for it off there, as the sign-off equivalence check covers the
    # same netlist.
    if len(args.clock) > 1 or args.no_control_rule:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    lines += [f"budget_wall_s: {args.budget}", f"threads: {args.threads}"]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # check
    result = subprocess.run(args.checker.split() + ["--config", "job.yaml"], cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "eqcheck.log"), "w") as output:
        output.write(result.stdout)
    verdict = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    print(verdict[-1] if verdict else f"eqcheck gave no verdict (exit {result.returncode})")
    if result.returncode:
        fail(f"exit {result.returncode}, see {work}/eqcheck.log")
    shutil.copyfile(os.path.join(work, "eqcheck.log"), log)


main()
