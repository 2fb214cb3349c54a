#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and judge a scan shift simulation of it."""
import argparse
import json
import pathlib
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_SEQUENTIAL = re.compile(r"sg13g2_(df\w+|dl[hl]\w*|sdl\w+)$")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+|dlyb\w*)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
EXTRA_SHIFT = 256
MINIMUM_OVERLAP = 64


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.sinks = {}
        self.aliases = {}


def bits_of(tokens, position, widths):
    """Bit keys of one connection expression, most significant first, and the position after it."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = bits_of(tokens, position, widths)
            bits += part
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise NetlistError("unknown constant %s" % token)
        number = int(digits, base)
        return ["1'b%d" % ((number >> index) & 1) for index in reversed(range(int(size)))], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
            step = 1 if high >= low else -1
            return ["%s[%d]" % (name, index) for index in range(high, low - step, -step)], position
        return ["%s[%d]" % (name, high)], position + 3
    if name in widths:
        high, low = widths[name]
        step = 1 if high >= low else -1
        return ["%s[%d]" % (name, index) for index in range(high, low - step, -step)], position
    return [name], position


def parse_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            raise NetlistError("%s: text outside a module near '%s'" % (path, token))
        statement_end = position
        while tokens[statement_end] != ";":
            statement_end += 1
        statement = tokens[position:statement_end]
        position = statement_end + 1
        if statement[0] in ("input", "output", "inout", "wire", "supply0", "supply1"):
            index = 1
            width = None
            if statement[index] == "[":
                width = (int(statement[index + 1]), int(statement[index + 3]))
                index += 5
            for name in statement[index:]:
                if name == ",":
                    continue
                if width is not None:
                    module.widths[name] = width
                if statement[0] in ("input", "output", "inout"):
                    module.ports[name] = statement[0]
            continue
        if statement[0] == "assign":
            targets, end = bits_of(statement, 1, module.widths)
            if statement[end] != "=":
                raise NetlistError("%s: unparsed assign '%s'" % (path, " ".join(statement[:6])))
            sources, end = bits_of(statement, end + 1, module.widths)
            if end != len(statement) or len(targets) != len(sources):
                raise NetlistError("%s: unparsed assign '%s'" % (path, " ".join(statement[:6])))
            for target, source in zip(targets, sources):
                module.aliases.setdefault(source, []).append(target)
            continue
        if statement[0] in KEYWORDS:
            raise NetlistError("%s: unexpected statement '%s'" % (path, " ".join(statement[:6])))
        master, instance = statement[0], statement[1]
        if statement[2] != "(":
            raise NetlistError("%s: unparsed instance '%s'" % (path, " ".join(statement[:6])))
        pins = {}
        index = 3
        if statement[-1] != ")":
            raise NetlistError("%s: unparsed instance %s" % (path, instance))
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != ".":
                raise NetlistError("%s: unparsed connection in %s" % (path, instance))
            pin = statement[index + 1]
            if statement[index + 2] != "(":
                raise NetlistError("%s: unparsed connection in %s" % (path, instance))
            if statement[index + 3] == ")":
                bits, index = [], index + 4
            else:
                bits, index = bits_of(statement, index + 3, module.widths)
                if statement[index] != ")":
                    raise NetlistError("%s: unparsed connection %s.%s" % (path, instance, pin))
                index += 1
            pins[pin] = bits
        module.instances[instance] = (master, pins)
    return modules


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = 1 if high >= low else -1
        return ["%s[%d]" % (name, index) for index in range(high, low - step, -step)]
    return [name]


def index_sinks(module, blocks):
    """Input pins on every net bit, a wide pin's bit named as pin[index]."""
    for instance, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            if master in blocks:
                output = blocks[master].ports.get(pin) == "output"
            else:
                output = pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO") or pin.endswith("DOUT")
            if output:
                continue
            for offset, net in enumerate(bits):
                pin_bit = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                module.sinks.setdefault(net, []).append((instance, pin_bit))


def follow(module, net, blocks, chain_out):
    """Chain successors of a net through buffers and inverters: (kind, instance, inverted) entries."""
    found = []
    seen = {net}
    pending = [(net, False)]
    while pending:
        current, inverted = pending.pop()
        if current == chain_out:
            found.append(("port", chain_out, inverted))
        for alias in module.aliases.get(current, []):
            if alias not in seen:
                seen.add(alias)
                pending.append((alias, inverted))
        for instance, pin in module.sinks.get(current, []):
            master = module.instances[instance][0]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif master in blocks and pin == "scan_in":
                found.append(("block", instance, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = "X" if BUFFER.match(master) else "Y"
                nets = module.instances[instance][1].get(output, [])
                if len(nets) == 1 and nets[0] not in seen:
                    seen.add(nets[0])
                    pending.append((nets[0], inverted != (output == "Y")))
    return found


def trace(module, chain_in, chain_out, blocks, traced, prefix):
    """Element paths of one chain in shift order, the inversion from each element to the chain output, and the
    inversion of the whole chain."""
    elements = []
    inversions = []
    net = chain_in
    inverted_so_far = False
    while True:
        found = follow(module, net, blocks, chain_out)
        if len(found) != 1:
            names = ", ".join(entry[1] for entry in found) or "nothing"
            raise NetlistError("%s: the chain after %d elements reaches %s" % (chain_in, len(elements), names))
        kind, instance, inverted = found[0]
        inverted_so_far = inverted_so_far != inverted
        if kind == "port":
            break
        if kind == "flop":
            elements.append(prefix + [instance])
            inversions.append(inverted_so_far)
            outputs = module.instances[instance][1].get("Q", [])
        else:
            inner_elements, inner_inversions, inner_inverted = traced[module.instances[instance][0]]
            elements += [prefix + [instance] + parts for parts in inner_elements]
            inversions += [inverted_so_far != flag for flag in inner_inversions]
            inverted_so_far = inverted_so_far != inner_inverted
            outputs = module.instances[instance][1].get("scan_out", [])
        if len(outputs) != 1:
            raise NetlistError("%s: element %s drives no chain net" % (chain_in, instance))
        net = outputs[0]
        if len(elements) > 10 * len(module.instances) + 10:
            raise NetlistError("%s: the chain loops" % chain_in)
    # each element's inversion counted from its own output to the chain output
    return elements, [inverted_so_far != flag for flag in inversions], inverted_so_far


def chain_ports(module):
    inputs = [bit for name in sorted(module.ports) if name.startswith("scan_in") for bit in port_bits(module, name)]
    outputs = [bit for name in sorted(module.ports) if name.startswith("scan_out") for bit in port_bits(module, name)]
    if not inputs or len(inputs) != len(outputs):
        raise NetlistError("%s: scan inputs %s do not pair with scan outputs %s" % (module.name, inputs, outputs))
    pairs = []
    for chain_in in inputs:
        chain_out = chain_in.replace("scan_in", "scan_out", 1)
        if chain_out not in outputs:
            raise NetlistError("%s: no scan output for %s" % (module.name, chain_in))
        pairs.append((chain_in, chain_out))
    return sorted(pairs, key=lambda pair: int(re.sub(r"\D", "", pair[0]) or 0))


def count_flops(module):
    scan = [name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
    plain = [name for name, (master, _) in module.instances.items() if PLAIN_SEQUENTIAL.match(master)]
    return scan, plain


def probe_name(parts):
    """Hierarchical reference of an element below the testbench's dut instance."""
    return "dut" + "".join("." + (part + " " if part.startswith("\\") else part) for part in parts)


def prepare(arguments):
    blocks = {}
    block_chains = {}
    for block_path in arguments.block:
        for name, module in parse_netlist(block_path).items():
            blocks[name] = module
    for name, module in blocks.items():
        index_sinks(module, {})
        pairs = chain_ports(module)
        if len(pairs) != 1:
            raise NetlistError("%s: a hardened block must hold exactly one chain" % name)
        block_chains[name] = trace(module, pairs[0][0], pairs[0][1], {}, {}, [])

    modules = parse_netlist(arguments.netlist)
    if arguments.top not in modules:
        raise NetlistError("%s: no module %s" % (arguments.netlist, arguments.top))
    top = modules[arguments.top]
    index_sinks(top, blocks)

    chains = []
    faults = []
    on_chain = set()
    for chain_in, chain_out in chain_ports(top):
        try:
            elements, inversions, inverted = trace(top, chain_in, chain_out, blocks, block_chains, [])
        except NetlistError as error:
            faults.append(str(error))
            continue
        on_chain.update("/".join(parts) for parts in elements)
        chains.append({"scan_in": chain_in, "scan_out": chain_out, "length": len(elements), "inverted": inverted,
                       "elements": elements, "inversions": inversions})

    scan, plain = count_flops(top)
    expected = set(scan)
    for instance, (master, _) in top.instances.items():
        if master in blocks:
            inner_scan, inner_plain = count_flops(blocks[master])
            expected.update(instance + "/" + name for name in inner_scan)
            plain += [instance + "/" + name for name in inner_plain]
    if plain:
        faults.append("%d flops or latches without scan, such as %s" % (len(plain), plain[0]))
    missing = sorted(expected - on_chain)
    if missing:
        faults.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    doubled = sum(chain["length"] for chain in chains) - len(on_chain)
    if doubled:
        faults.append("%d elements on more than one chain" % doubled)

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    table = {"netlist": arguments.netlist, "top": arguments.top, "scan_flops": len(expected), "chains": chains,
             "faults": faults}
    (out / "chains.json").write_text(json.dumps(table, indent=1) + "\n")
    for chain in chains:
        print("chain %-10s %6d scan flops%s" % (chain["scan_in"], chain["length"],
                                                 ", inverted" if chain["inverted"] else ""))
    print("scan flops in the netlist: %d, on chains: %d" % (len(expected), len(on_chain)))
    for fault in faults:
        print("FAIL %s" % fault)
    if faults:
        return 1

    longest = max(chain["length"] for chain in chains)
    lines = [
        "localparam int CHAINS = %d;" % len(chains),
        "localparam int LONGEST = %d;" % longest,
        "localparam int SHIFT_CYCLES = %d;" % (longest + EXTRA_SHIFT),
        "logic [LONGEST-1:0] probe_d [CHAINS];",
        "logic [LONGEST-1:0] probe_q [CHAINS];",
        "logic [LONGEST-1:0] probe_clock [CHAINS];",
    ]
    for index, chain in enumerate(chains):
        for position, element in enumerate(chain["elements"]):
            reference = probe_name(element)
            lines.append("assign probe_d[%d][%d] = %s.D;" % (index, position, reference))
            lines.append("assign probe_q[%d][%d] = %s.Q;" % (index, position, reference))
            lines.append("assign probe_clock[%d][%d] = %s.CLK;" % (index, position, reference))
        if chain["length"] < longest:
            for probe in ("probe_d", "probe_q", "probe_clock"):
                lines.append("assign %s[%d][LONGEST-1:%d] = '0;" % (probe, index, chain["length"]))
    (out / "scan_chains.svh").write_text("\n".join(lines) + "\n")
    return 0


def flip(bit, inverted):
    if inverted and bit in "01":
        return "1" if bit == "0" else "0"
    return bit


def measured_length(sent, received, inverted):
    """Smallest delay at which every later output bit is the input bit sent that many cycles before."""
    for delay in range(0, len(received) - MINIMUM_OVERLAP + 1):
        if all(received[cycle] == flip(sent[cycle - delay], inverted) for cycle in range(delay, len(received))):
            return delay
    return None


def check(arguments):
    table = json.loads(pathlib.Path(arguments.chains).read_text())
    records = {}
    done = False
    record = re.compile(r"^SCAN (\d+) (load_in|load_out|expect|capture|clocked|unload_in|unload_out) ([01xz]+)$")
    for line in pathlib.Path(arguments.log).read_text().splitlines():
        if not line.startswith("SCAN"):
            continue
        if line == "SCAN DONE":
            done = True
            continue
        match = record.match(line)
        if not match:
            print("FAIL unparsed line: %s" % line[:120])
            return 1
        records[(int(match.group(1)), match.group(2))] = match.group(3)
    failed = table["faults"] != []
    if not done:
        print("FAIL the simulation did not finish")
        failed = True
    for index, chain in enumerate(table["chains"]):
        name = chain["scan_in"]
        missing = [kind for kind in ("load_in", "load_out", "expect", "capture", "clocked", "unload_in", "unload_out")
                   if (index, kind) not in records]
        if missing:
            print("FAIL chain %s: no %s in the log" % (name, ", ".join(missing)))
            failed = True
            continue
        length = chain["length"]
        inverted = chain["inverted"]

        # shift: length and pattern
        sent, received = records[(index, "load_in")], records[(index, "load_out")]
        delay = measured_length(sent, received, inverted)
        if delay != length:
            wrong = [cycle for cycle in range(length, len(received))
                     if received[cycle] != flip(sent[cycle - length], inverted)]
            print("FAIL chain %s: %d scan flops in the netlist, measured length %s, %d of %d bits differ, first "
                  "at shift cycle %s" % (name, length, "none" if delay is None else delay, len(wrong),
                                         len(received) - length, wrong[0] if wrong else "-"))
            failed = True
        else:
            print("chain %-10s length %d measured, %d in the netlist, %d pattern bits unchanged" %
                  (name, delay, length, len(received) - length))

        # capture: a clocked flop takes its data input, a gated one keeps its state
        captured = records[(index, "capture")]
        unloaded = records[(index, "unload_out")]
        wrong = [position for position in range(length) if captured[position] != records[(index, "expect")][position]]
        if wrong:
            print("FAIL chain %s: %d flops captured other than their data input, first %s" %
                  (name, len(wrong), "/".join(chain["elements"][wrong[0]])))
            failed = True

        # unload in chain order from the output end
        expected = "".join(flip(captured[length - 1 - cycle], chain["inversions"][length - 1 - cycle])
                           for cycle in range(length))
        differ = [cycle for cycle in range(length) if unloaded[cycle] != expected[cycle]]
        if differ:
            element = "/".join(chain["elements"][length - 1 - differ[0]])
            print("FAIL chain %s: %d of %d captured bits unloaded wrong, first from %s" %
                  (name, len(differ), length, element))
            failed = True
        else:
            clocked = records[(index, "clocked")][:length]
            print("chain %-10s capture unloaded unchanged: %d flops clocked, %d held by their gates, %d with an "
                  "unknown clock, %d unknown" % (name, clocked.count("1"), clocked.count("0"),
                                                 length - clocked.count("1") - clocked.count("0"),
                                                 captured[:length].count("x") + captured[:length].count("z")))

        # shift after the capture
        sent, received = records[(index, "unload_in")], unloaded
        wrong = [cycle for cycle in range(length, len(received))
                 if received[cycle] != flip(sent[cycle - length], inverted)]
        if wrong or len(received) <= length:
            print("FAIL chain %s: after the capture %d bits differ, first at shift cycle %s" %
                  (name, len(wrong), wrong[0] if wrong else "-"))
            failed = True
    print("SCAN SHIFT %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_parser = commands.add_parser("prepare", help="write the chain table and the testbench's probes")
    prepare_parser.add_argument("--netlist", required=True)
    prepare_parser.add_argument("--top", required=True)
    prepare_parser.add_argument("--block", action="append", default=[])
    prepare_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check", help="judge the testbench's log against the chain table")
    check_parser.add_argument("--chains", required=True)
    check_parser.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return prepare(arguments) if arguments.command == "prepare" else check(arguments)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s" % error)
        return 1


sys.exit(main())
