#!/usr/bin/env python3
"""Prove a mutant equal to the design at a level's ports and macro pins."""

import argparse
import csv
import json
import os
import re
import shutil
import signal
import subprocess
import sys

STUBS = """(* blackbox *)
module sg13g2_slgcp_1(output GCLK, input CLK, input GATE, input SCE);
endmodule
"""


def macro_stub(name, address_bits):
    ports = []
    for side in "AB":
        for pin, width, direction in (("CLK", 1, "input"), ("MEN", 1, "input"), ("WEN", 1, "input"),
                                      ("REN", 1, "input"), ("ADDR", address_bits, "input"), ("DIN", 32, "input"),
                                      ("DLY", 1, "input"), ("DOUT", 32, "output"), ("BM", 32, "input"),
                                      ("BIST_CLK", 1, "input"), ("BIST_EN", 1, "input"), ("BIST_MEN", 1, "input"),
                                      ("BIST_WEN", 1, "input"), ("BIST_REN", 1, "input"),
                                      ("BIST_ADDR", address_bits, "input"), ("BIST_DIN", 32, "input"),
                                      ("BIST_BM", 32, "input")):
            vector = "" if width == 1 else "[%d:0] " % (width - 1)
            ports.append("  %s %s%s_%s" % (direction, vector, side, pin))
    return "(* blackbox *)\nmodule %s(\n%s\n);\nendmodule\n" % (name, ",\n".join(ports))


def expand(text):
    # 'for X in A..B: expression' gives one expression for each X, with <X> replaced
    match = re.match(r"for (\w+) in (\d+)\.\.(\d+):\s*(.*)$", text)
    if not match:
        return [text]
    name, first, last, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    result = []
    for value in range(first, last + 1):
        result.extend(expand(rest.replace("<%s>" % name, str(value))))
    return result


def read_description(path):
    description = {"replace": [], "separate": [], "invariant": [], "hold": [], "expect": "proved", "match": None}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            key, _, value = line.partition(":")
            key = key.strip()
            value = value.strip()
            if key in ("file", "top", "design", "expect", "match", "line"):
                description[key] = value
            elif key == "replace":
                old, arrow, new = value.partition(" =>")
                if not arrow:
                    sys.exit("%s:%d: replace needs 'OLD => NEW'" % (path, number))
                description["replace"].append((old.strip(), new.strip()))
            elif key == "separate":
                description["separate"].extend(value.split())
            elif key == "invariant":
                description["invariant"].extend(expand(value))
            elif key == "invariants":
                # the invariants of another description, so a bad input can be checked against a proof's set
                description["invariant"].extend(read_description(value)["invariant"])
            elif key == "hold":
                port, _, level = value.partition("=")
                description["hold"].append((port.strip(), level.strip()))
            else:
                sys.exit("%s:%d: unknown key %s" % (path, number, key))
    for key in ("file", "design"):
        if key not in description:
            sys.exit("%s: no %s" % (path, key))
    return description


def find_description(list_path, number, folder):
    # pick the description whose match pattern fits the sign-off run's line for that mutant
    with open(list_path) as handle:
        rows = {row["number"]: row for row in csv.DictReader(handle)}
    if str(number) not in rows:
        sys.exit("mutant %s is not in %s" % (number, list_path))
    change = rows[str(number)]["change"]
    found = []
    for name in sorted(os.listdir(folder)):
        if name.endswith(".mutant"):
            path = os.path.join(folder, name)
            pattern = read_description(path)["match"]
            if pattern and re.search(pattern, change):
                found.append(path)
    print("mutant %s: %s" % (number, change))
    if len(found) != 1:
        sys.exit("mutant %s matches %d descriptions in %s: %s" % (number, len(found), folder, found))
    return found[0]


def mutate(source, description, target):
    with open(source) as handle:
        lines = handle.readlines()
    for old, new in description["replace"]:
        places = [index for index, text in enumerate(lines) if text.strip() == old]
        if len(places) != 1:
            sys.exit("'%s' is on %d lines of %s, not on exactly one" % (old, len(places), source))
        index = places[0]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        print("%s:%d: %s => %s" % (description["file"], index + 1, old, new))
        lines[index] = "".join(indent + part + "\n" for part in new.split("\\n")) if new else ""
    with open(target, "w") as handle:
        handle.writelines(lines)


def limited(command, log, seconds):
    # A run past its time limit ends the proof as failed, never as passed. The run has its own process group, so
    # the solver that yosys-smtbmc starts is stopped with it.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            sys.exit("timed out after %d s: %s, see %s" % (seconds, " ".join(command), log))
    return process


def run(command, log, seconds):
    result = limited(command, log, seconds)
    if result.returncode != 0:
        sys.exit("failed (%d): %s, see %s" % (result.returncode, " ".join(command), log))


def netlist(name, files, top, work, seconds):
    # flattened netlist with every flop as a plain $dff, gates folded into enables
    first = os.path.join(work, name + "_read.json")
    script = os.path.join(work, name + "_read.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -sv -lib %s\n" % os.path.join(work, "stubs.v"))
        handle.write("read_slang --top %s --single-unit --ignore-assertions -Irtl %s\n" % (top, " ".join(files)))
        handle.write("hierarchy -top %s\nproc\nflatten\nopt_dff -nodffe -nosdff\nopt_clean\n" % top)
        handle.write("write_json %s\n" % first)
    run(["yosys", "-q", "-s", script], os.path.join(work, name + "_read.log"), seconds)

    data = json.load(open(first))
    module = data["modules"][top]
    fold_gates(module)
    second = os.path.join(work, name + "_gated.json")
    json.dump({"creator": data["creator"], "modules": {top: module}}, open(second, "w"))

    third = os.path.join(work, name + "_flops.json")
    script = os.path.join(work, name + "_flops.ys")
    with open(script, "w") as handle:
        handle.write("read_verilog -sv -lib %s\n" % os.path.join(work, "stubs.v"))
        handle.write("read_json %s\nhierarchy -top %s\nasync2sync\ndffunmap\nopt_clean\n" % (second, top))
        handle.write("write_json %s\n" % third)
    run(["yosys", "-q", "-s", script], os.path.join(work, name + "_flops.log"), seconds)
    return json.load(open(third))["modules"][top]


def next_bit(module):
    top = 0
    for net in module["netnames"].values():
        for bit in net["bits"]:
            if isinstance(bit, int):
                top = max(top, bit)
    for cell in module["cells"].values():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    top = max(top, bit)
    return top + 1


def gate_cell(kind, inputs, output):
    ports = {"A": "input", "Y": "output"}
    parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
    connections = {"A": [inputs[0]], "Y": [output]}
    if len(inputs) == 2:
        ports["B"] = "input"
        parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
        connections["B"] = [inputs[1]]
    return {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {}, "port_directions": ports,
            "connections": connections}


def fold_gates(module):
    # a flop behind a clock gate takes the ungated clock and the gate's enable or test enable
    cells = module["cells"]
    bit = next_bit(module)
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "sg13g2_slgcp_1":
            ports = cell["connections"]
            gates[ports["GCLK"][0]] = (ports["CLK"][0], ports["GATE"][0], ports["SCE"][0])
            del cells[name]
    with_enable = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$sdff": "$sdffe", "$dffsr": "$dffsre"}
    for name, cell in list(cells.items()):
        ports = cell["connections"]
        if "CLK" not in ports or ports["CLK"][0] not in gates:
            continue
        clock, gate, test = gates[ports["CLK"][0]]
        enable = bit
        bit += 1
        cells[name + "$gate_or"] = gate_cell("$or", [gate, test], enable)
        ports["CLK"] = [clock]
        if cell["type"] in with_enable:
            cell["type"] = with_enable[cell["type"]]
            cell["parameters"]["EN_POLARITY"] = 1
            cell["port_directions"]["EN"] = "input"
            ports["EN"] = [enable]
        elif "EN" in ports:
            own = ports["EN"][0]
            if int(str(cell["parameters"].get("EN_POLARITY", 1)), 2) == 0:
                cells[name + "$gate_not"] = gate_cell("$not", [own], bit)
                own = bit
                bit += 1
                cell["parameters"]["EN_POLARITY"] = 1
            cells[name + "$gate_and"] = gate_cell("$and", [own, enable], bit)
            ports["EN"] = [bit]
            bit += 1
        else:
            sys.exit("cannot fold the clock gate of %s (%s)" % (name, cell["type"]))
    for bits in (cell["connections"].get("CLK", []) for cell in cells.values()):
        if bits and bits[0] in gates:
            sys.exit("a gated clock is left after folding")


def port_name(prefix, text):
    return prefix + re.sub(r"[^A-Za-z0-9]", "_", text)


def cut(module):
    # flops and macros become ports: q_ and d_ for a flop, m_ for a macro pin
    cells = module["cells"]
    ports = module["ports"]
    flops = {}
    for name, cell in list(cells.items()):
        kind = cell["type"]
        connections = cell["connections"]
        if kind == "$dff":
            register = name[len("$driver$"):] if name.startswith("$driver$") else name
            q = port_name("q_", register)
            d = port_name("d_", register)
            if q in ports:
                sys.exit("two flops map to port %s" % q)
            ports[q] = {"direction": "input", "bits": connections["Q"]}
            ports[d] = {"direction": "output", "bits": connections["D"]}
            flops[register] = (q, d, len(connections["Q"]))
            del cells[name]
        elif kind.startswith("RM_IHPSG13"):
            for pin, bits in connections.items():
                direction = cell["port_directions"][pin]
                pin_port = port_name("m_", name + "." + pin)
                ports[pin_port] = {"direction": "input" if direction == "output" else "output", "bits": bits}
            del cells[name]
        elif kind.startswith("$") and ("ff" in kind or "latch" in kind):
            sys.exit("flop or latch %s (%s) is left" % (name, kind))
    return flops


def widths(module):
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


def substitute(expression, names, where):
    def one(match):
        text = match.group(1)
        if text.startswith("gold.") or text.startswith("gate."):
            side, register = text.split(".", 1)
        else:
            side, register = "shared", text
        if (side, register, where) not in names:
            sys.exit("unknown register in invariant: %s" % text)
        return names[(side, register, where)]
    return re.sub(r"\[\[(.+?)\]\](?!\])", one, expression)


def wrapper(gold, gate, flops_gold, flops_gate, description, reset, path):
    ports_gold = widths(gold)
    ports_gate = widths(gate)
    separate = set(description["separate"])
    for register in separate:
        if register not in flops_gold and register not in flops_gate:
            sys.exit("separate register %s is in neither netlist" % register)
    shared = set(flops_gold) & set(flops_gate) - separate
    lines = ["module proof;"]
    declared = set()

    def wire(name, width):
        if name not in declared:
            declared.add(name)
            lines.append("  (* keep *) wire [%d:0] %s;" % (width - 1, name))

    names = {}
    gold_map = {}
    gate_map = {}
    for side, ports, flops, mapping in (("gold", ports_gold, flops_gold, gold_map),
                                        ("gate", ports_gate, flops_gate, gate_map)):
        inverse = {}
        for register, (q, d, width) in flops.items():
            inverse[q] = register
            inverse[d] = register
        for port, (direction, width) in ports.items():
            register = inverse.get(port)
            if direction == "input":
                if register is not None and register not in shared:
                    net = "%s_%s" % (side, port)
                    names[(side, register, "now")] = net
                else:
                    net = "in_" + port
                    if register is not None:
                        names[("shared", register, "now")] = net
                wire(net, width)
            else:
                net = "%s_%s" % (side, port)
                wire(net, width)
                if register is not None and register not in shared:
                    names[(side, register, "next")] = net
            mapping[port] = net
    for register in shared:
        names[("shared", register, "next")] = "gold_" + flops_gold[register][1]
    for side, module_name, mapping in (("gold", "gold", gold_map), ("gate", "gate", gate_map)):
        connections = ",\n".join("    .%s(%s)" % (port, net) for port, net in sorted(mapping.items()))
        lines.append("  %s u_%s (\n%s\n  );" % (module_name, side, connections))

    lines.append("  always @* begin")
    for port, level in description["hold"]:
        if ("in_" + port) not in declared:
            sys.exit("held port %s is not an input" % port)
        lines.append("    assume (in_%s == %s);" % (port, level))
    lines.append("`ifdef BASE")
    lines.append("    assume (in_%s == %d);" % (reset["port"], 0 if reset["active"] == "low" else 1))
    for register in sorted(separate):
        if register in flops_gold and register in flops_gate:
            lines.append("    assume (gold_%s == gate_%s);" % (flops_gold[register][0], flops_gate[register][0]))
    lines.append("`else")
    for expression in description["invariant"]:
        lines.append("    assume (%s);" % substitute(expression, names, "now"))
    lines.append("`endif")
    lines.append("`ifdef VACUITY")
    lines.append("    assert (1'b0);")
    lines.append("`else")
    next_owner = {d: register for register, (q, d, _) in flops_gold.items()}
    compared = 0
    for port, (direction, width) in sorted(ports_gold.items()):
        if direction != "output" or port not in ports_gate:
            continue
        owner = next_owner.get(port)
        if owner is not None and owner not in shared:
            continue
        lines.append("    assert (gold_%s == gate_%s);" % (port, port))
        compared += 1
    for expression in description["invariant"]:
        lines.append("    assert (%s);" % substitute(expression, names, "next"))
    lines.append("`endif")
    lines.append("  end")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    only = sorted((set(flops_gold) ^ set(flops_gate)))
    return compared, len(shared), only


def check(work, name, source, defines, seconds):
    script = os.path.join(work, name + ".ys")
    smt2 = os.path.join(work, name + ".smt2")
    options = "".join(" -D " + define for define in defines)
    with open(script, "w") as handle:
        handle.write("read_json %s\nread_json %s\n" % (os.path.join(work, "gold.json"), os.path.join(work, "gate.json")))
        handle.write("read_verilog -sv -formal%s %s\nhierarchy -top proof\nproc\nflatten\nasync2sync\nopt -fast\n"
                     % (options, source))
        handle.write("write_smt2 -wires %s\n" % smt2)
    run(["yosys", "-q", "-s", script], os.path.join(work, name + "_yosys.log"), seconds)
    log = os.path.join(work, name + "_smtbmc.log")
    command = ["yosys-smtbmc", "-s", "z3", "-t", "1", "--dump-vcd", os.path.join(work, name + ".vcd"), smt2]
    print("running: %s" % " ".join(command))
    result = limited(command, log, seconds)
    text = open(log).read()
    for line in text.splitlines():
        if "Status:" in line or "Assert failed" in line:
            print("  " + line[line.rfind("##"):].strip())
    if result.returncode == 0 and "Status: PASSED" in text:
        return True
    if "Status: FAILED" in text:
        return False
    sys.exit("smtbmc gave no answer (exit %d), see %s" % (result.returncode, log))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("description", nargs="?", help="a .mutant description")
    parser.add_argument("--list", help="mutants.csv of a sign-off run")
    parser.add_argument("--number", help="mutant number in that list")
    parser.add_argument("--folder", default="tests/cases/mutants", help="where the descriptions are")
    parser.add_argument("--work", default="build/mutant_proof")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of each tool run")
    args = parser.parse_args()

    if args.description:
        path = args.description
    elif args.list and args.number:
        path = find_description(args.list, args.number, args.folder)
    else:
        parser.error("give a description, or --list and --number")
    description = read_description(path)
    design = json.load(open(description["design"]))
    top = description.get("top", design["top"])
    files = design["files"]
    name = os.path.splitext(os.path.basename(path))[0]
    work = os.path.abspath(os.path.join(args.work, name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    print("description %s, top %s" % (path, top))
    if description.get("line"):
        print("listed at %s:%s" % (description["file"], description["line"]))

    with open(os.path.join(work, "stubs.v"), "w") as handle:
        handle.write(STUBS)
        handle.write(macro_stub("RM_IHPSG13_2P_256x32_c2_bm_bist", 8))
        handle.write(macro_stub("RM_IHPSG13_2P_512x32_c2_bm_bist", 9))
    if description["file"] not in files:
        sys.exit("%s is not a file of %s" % (description["file"], description["design"]))
    mutated = os.path.join(work, os.path.basename(description["file"]))
    mutate(description["file"], description, mutated)
    mutant_files = [mutated if item == description["file"] else item for item in files]

    gold = netlist("gold", files, top, work, args.seconds)
    gate = netlist("gate", mutant_files, top, work, args.seconds)
    flops_gold = cut(gold)
    flops_gate = cut(gate)
    for module in (gold, gate):
        module["attributes"] = {}
    json.dump({"modules": {"gold": gold}}, open(os.path.join(work, "gold.json"), "w"))
    json.dump({"modules": {"gate": gate}}, open(os.path.join(work, "gate.json"), "w"))

    proof_v = os.path.join(work, "proof.sv")
    compared, shared, only = wrapper(gold, gate, flops_gold, flops_gate, description, design["reset"], proof_v)
    print("%d flops shared, %d kept apart, %d only in one copy, %d outputs compared"
          % (shared, len(set(description["separate"])), len(only), compared))
    for register in only:
        print("  only in one copy: %s" % register)

    # from the same state, a reset cycle leads both copies into the invariants
    proved = check(work, "base", proof_v, ["BASE"], args.seconds)
    # from any state inside the invariants, one cycle keeps the ports, macro pins and shared flops equal
    if proved:
        proved = check(work, "proof", proof_v, [], args.seconds)
    # the assumptions must leave some state, or the proof says nothing
    if check(work, "vacuity", proof_v, ["VACUITY"], args.seconds):
        sys.exit("the invariants and holds exclude every state, so the proof is empty")
    verdict = "proved" if proved else "differs"
    print("MUTANT %s %s" % (name, "PROVED EQUAL" if proved else "NOT PROVED"))
    if verdict != description["expect"]:
        sys.exit("expected %s, got %s" % (description["expect"], verdict))
    print("as expected: %s" % description["expect"])


if __name__ == "__main__":
    main()
