#!/usr/bin/env python3
"""Idle and scan-shift power of each level beside sign-off's workload power, from the power engine's sessions."""
import argparse
import json
import pathlib
import re
import sys

SUPPLY_V = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
CORNER_NAME = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
GROUPS = ("clock", "sequential", "combinational", "macro")
PARTS = ("internal", "switching", "leakage")
SIGNOFF_RECORD = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CLOCK_PORT = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]")
OUTPUT_LOAD = re.compile(r"^\s*set_load\s+([0-9.eE+-]+)\s+\[all_outputs\]")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class PowerError(Exception):
    pass


def mode_clocks(sdc):
    ports = []
    for line in pathlib.Path(sdc).read_text().splitlines():
        match = CLOCK_PORT.match(line)
        if match:
            ports.append(match.group(1))
    if not ports:
        raise PowerError("%s creates no clock on a port" % sdc)
    return ports


def output_load(sdc):
    for line in pathlib.Path(sdc).read_text().splitlines():
        match = OUTPUT_LOAD.match(line)
        if match:
            return float(match.group(1))
    raise PowerError("%s sets no load on all outputs" % sdc)


# activity from sign-off's file: transitions per second and duty, one pin or port a line
def read_signoff_activity(path):
    records = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.startswith("set "):
            continue
        match = SIGNOFF_RECORD.match(line)
        if not match:
            raise PowerError("%s:%d: unparsed activity line" % (path, number))
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        records[name] = (float(match.group(2)) * 1e-9, float(match.group(3)))
    if not records:
        raise PowerError("%s holds no activity" % path)
    return records


# activity from a dump: per net bit, transitions between 0 and 1 and the time at 1, both over the time the bit
# was known inside the window from $dumpvars to $dumpoff
class Bit:
    __slots__ = ("value", "since", "known", "high", "toggles", "last_known")

    def __init__(self):
        self.value = "x"
        self.since = 0
        self.known = 0
        self.high = 0
        self.toggles = 0
        self.last_known = None


def vcd_names(reference, size):
    name = reference[0][1:] if reference[0].startswith("\\") else reference[0]
    if size == 1:
        if len(reference) > 1:
            return [name + reference[1]]
        return [name]
    if len(reference) < 2:
        raise PowerError("vector %s of %d bits has no range" % (name, size))
    match = re.fullmatch(r"\[(\d+):(\d+)\]", reference[1])
    if not match:
        raise PowerError("vector %s has the range %s" % (name, reference[1]))
    high, low = int(match.group(1)), int(match.group(2))
    step = 1 if high >= low else -1
    names = ["%s[%d]" % (name, index) for index in range(high, low - step, -step)]
    if len(names) != size:
        raise PowerError("vector %s has %d bits in a range of %d" % (name, size, len(names)))
    return names


def read_vcd(path):
    unit_ns = None
    codes = {}
    with open(path) as stream:
        header = []
        for line in stream:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise PowerError("%s: no $enddefinitions" % path)
        tokens = " ".join(header).split()
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "$timescale":
                text = ""
                position += 1
                while tokens[position] != "$end":
                    text += tokens[position]
                    position += 1
                match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise PowerError("%s: timescale %s" % (path, text))
                unit_ns = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif token == "$var":
                end = tokens.index("$end", position)
                size, code, reference = int(tokens[position + 2]), tokens[position + 3], tokens[position + 4:end]
                codes.setdefault(code, [[Bit() for _ in range(size)], []])
                if len(codes[code][0]) != size:
                    raise PowerError("%s: code %s has two widths" % (path, code))
                codes[code][1].append(vcd_names(reference, size))
                position = end
            position += 1
        if unit_ns is None:
            raise PowerError("%s: no timescale" % path)
        if not codes:
            raise PowerError("%s: no signals" % path)

        now = 0
        start = None
        end = None

        def change(bits, values):
            for bit, value in zip(bits, values):
                if value not in "01":
                    value = "x"
                if value == bit.value:
                    continue
                if bit.value != "x":
                    bit.known += now - bit.since
                    if bit.value == "1":
                        bit.high += now - bit.since
                if value != "x":
                    if bit.last_known is not None and bit.last_known != value:
                        bit.toggles += 1
                    bit.last_known = value
                bit.value = value
                bit.since = now

        for line in stream:
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:])
            elif first in "01xXzZ":
                entry = codes.get(line[1:])
                if entry is None:
                    raise PowerError("%s: unknown code in '%s'" % (path, line))
                change(entry[0], line[0].lower())
            elif first in "bB":
                value, code = line[1:].split()
                entry = codes.get(code)
                if entry is None:
                    raise PowerError("%s: unknown code in '%s'" % (path, line))
                bits = entry[0]
                value = value.lower()
                if len(value) < len(bits):
                    fill = value[0] if value[0] in "xz" else "0"
                    value = fill * (len(bits) - len(value)) + value
                change(bits, value[-len(bits):])
            elif first in "rR":
                continue
            elif line.startswith("$dumpvars"):
                if start is None:
                    start = now
                    for entry in codes.values():
                        for bit in entry[0]:
                            bit.since = now
            elif line.startswith("$dumpoff"):
                end = now
                break
            elif line.startswith("$"):
                continue
            else:
                raise PowerError("%s: unparsed line '%s'" % (path, line))
    if start is None:
        raise PowerError("%s: no $dumpvars" % path)
    if end is None:
        raise PowerError("%s: no $dumpoff, so the window has no end" % path)
    if end <= start:
        raise PowerError("%s: empty window" % path)

    window = end - start
    nets = {}
    unknown = 0
    never = 0
    for bits, names in codes.values():
        for index, bit in enumerate(bits):
            if bit.value != "x":
                bit.known += end - bit.since
                if bit.value == "1":
                    bit.high += end - bit.since
            unknown += window - bit.known
            if bit.known == 0:
                never += 1
                record = (0.0, 0.5)
            else:
                record = (bit.toggles / (bit.known * unit_ns), bit.high / bit.known)
            for bit_names in names:
                nets[bit_names[index]] = record
    count = sum(len(bits) for bits, _ in codes.values())
    summary = {"window_ns": window * unit_ns, "bits": count, "never_known_bits": never,
               "unknown_share": unknown / (count * window)}
    return nets, summary


def activity(arguments):
    clocks = mode_clocks(arguments.sdc)
    if arguments.signoff:
        records = read_signoff_activity(arguments.signoff)
        kind = "pin"
        summary = {"source": arguments.signoff, "records": len(records)}
    else:
        records, summary = read_vcd(arguments.vcd)
        kind = "net"
        summary["source"] = arguments.vcd
    for clock in clocks:
        if clock not in records:
            raise PowerError("the activity has no record of the clock port %s of %s" % (clock, arguments.sdc))
        if records[clock][0] <= 0.0:
            raise PowerError("the clock port %s of %s does not toggle in the activity" % (clock, arguments.sdc))
    summary["clock_mhz"] = {clock: records[clock][0] * 1e3 / 2 for clock in clocks}
    out = pathlib.Path(arguments.out)
    with open(str(out) + ".part", "w") as stream:
        for name in sorted(records):
            density, duty = records[name]
            stream.write("%s {%s} %.6g %.6g\n" % (kind, name, density, duty))
    pathlib.Path(str(out) + ".part").rename(out)
    summary["output_load_pf"] = output_load(arguments.sdc)
    pathlib.Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print("activity %s: %d %ss, clocks %s MHz" % (out, len(records), kind, ", ".join(
        "%s %.2f" % (clock, frequency) for clock, frequency in summary["clock_mhz"].items())))
    if "unknown_share" in summary:
        print("window %.1f ns, %d bits, %d never known, %.2f%% of bit time unknown" % (
            summary["window_ns"], summary["bits"], summary["never_known_bits"], 100 * summary["unknown_share"]))
    return 0


# a session's results in mW, the copies of the blocks not yet counted
def read_session(path):
    text = pathlib.Path(path).read_text().splitlines()
    if not text or text[-1] != "done":
        raise PowerError("%s: the session did not finish" % path)
    result = {"blocks": {}, "groups": {}, "clocks": {}}
    for line in text:
        fields = line.split()
        if fields[0] == "corner":
            result["corner"] = fields[1]
        elif fields[0] == "records":
            result["records"], result["matched"] = int(fields[1]), int(fields[3])
        elif fields[0] == "pins":
            result["pins"], result["pins_without_activity"] = int(fields[1]), int(fields[3])
        elif fields[0] == "unannotated":
            result["unannotated"] = int(fields[1])
        elif fields[0] == "group":
            result["groups"][fields[1]] = [float(value) * 1e3 for value in fields[2:6]]
        elif fields[0] == "block":
            result["blocks"][fields[1]] = [float(value) * 1e3 for value in fields[2:6]]
        elif fields[0] == "clock":
            result["clocks"][fields[1]] = float(fields[2])
    for key in ("corner", "records", "pins", "unannotated"):
        if key not in result:
            raise PowerError("%s: no %s line" % (path, key))
    for group in GROUPS + ("total",):
        if group not in result["groups"]:
            raise PowerError("%s: no group %s" % (path, group))
    if not result["clocks"]:
        raise PowerError("%s: the constraints gave no clock, so no cell counts as a clock cell" % path)
    if result["unannotated"]:
        raise PowerError("%s: %d loaded nets have no parasitics" % (path, result["unannotated"]))
    if result["matched"] < result["records"] * 0.99 or result["pins_without_activity"] > result["pins"] * 0.01:
        raise PowerError("%s: %d of %d activity records matched, %d of %d pins without activity" % (
            path, result["matched"], result["records"], result["pins_without_activity"], result["pins"]))
    return result


def level_power(session, block_figure, block_count):
    """The level's figures in mW: its own cells and memories, and each block copy counted with the block's figure."""
    groups = session["groups"]
    own = groups["total"]
    figures = {part + "_power_mw": own[index] for index, part in enumerate(PARTS)}
    for group in GROUPS:
        figures[group + "_power_mw"] = groups[group][3]
    figures["sram_power_mw"] = groups["macro"][3]
    figures["own_power_mw"] = own[3]
    figures["power_mw"] = own[3]
    if block_count:
        figures["macro_power_mw"] += block_count * block_figure["power_mw"]
        figures["sram_power_mw"] += block_count * block_figure["sram_power_mw"]
        figures["power_mw"] += block_count * block_figure["power_mw"]
    return figures


def signoff_figures(run, level):
    path = pathlib.Path(run) / level / "report.json"
    if not path.is_file():
        raise PowerError("%s: no sign-off report" % path)
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    needed = ["power_mw"] + [part + "_power_mw" for part in PARTS] + [group + "_power_mw" for group in GROUPS] + \
        ["workload_ns", "ir_drop_pct", "ir_drop_mv"]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise PowerError("%s: no figure %s" % (path, ", ".join(missing)))
    corner = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"corner (\S+)$", item.get("text", ""))
        if item.get("name") == "total" and match:
            corner = match.group(1)
    if corner is None:
        raise PowerError("%s: the power check names no corner" % path)
    result = {key: figures[key] for key in needed}
    result["corner"] = corner
    result["pixels_per_cycle"] = figures.get("bench_pixels_per_cycle")
    return result


def check_corner(run, level, corner, block=None, block_count=0):
    figures = signoff_figures(run, level)
    if figures["corner"] != CORNER_NAME[corner]:
        raise PowerError("%s/%s is a run at %s, not at %s" % (run, level, figures["corner"], CORNER_NAME[corner]))

    # A top's macro power holds its block copies only if it comes to at least their power.
    if block:
        block_figures = check_corner(run, block, corner)
        if figures["macro_power_mw"] < block_count * block_figures["power_mw"] * (1 - 1e-6):
            raise PowerError("%s/%s gives %.3f mW of macro power, less than its %d copies of %s at %.3f mW each, so "
                             "its power and drop leave the copies out" % (
                                 run, level, figures["macro_power_mw"], block_count, block, block_figures["power_mw"]))
    return figures


def reproduce(arguments):
    session = read_session(arguments.session)
    if session["corner"] != CORNER_NAME["typ"]:
        raise PowerError("%s: a session at %s" % (arguments.session, session["corner"]))
    figures = check_corner(arguments.run, arguments.level, "typ", arguments.block, len(session["blocks"]))
    block = None
    if arguments.block:
        slice_figures = check_corner(arguments.run, arguments.block, "typ")
        block = {"power_mw": slice_figures["power_mw"], "sram_power_mw": slice_figures["macro_power_mw"]}
    measured = level_power(session, block, len(session["blocks"]))
    deviation = 100 * (measured["power_mw"] / figures["power_mw"] - 1)
    parts = {key: [figures[key], measured[key]]
             for key in [part + "_power_mw" for part in PARTS] + [group + "_power_mw" for group in GROUPS]}
    result = {"level": arguments.level, "run": arguments.run, "signoff_mw": figures["power_mw"],
              "measured_mw": measured["power_mw"], "deviation_pct": deviation, "tolerance_pct": arguments.tolerance,
              "parts": parts, "blocks": len(session["blocks"])}
    print("%s: workload at typ %.3f mW against sign-off's %.3f mW, %+.2f%% (tolerance %.2f%%)" % (
        arguments.level, measured["power_mw"], figures["power_mw"], deviation, arguments.tolerance))
    for key, (signoff, value) in parts.items():
        print("  %-26s %9.3f %9.3f" % (key, signoff, value))
    if abs(deviation) > arguments.tolerance:
        print("FAIL %s: the workload's power is not reproduced within %.2f%%" % (arguments.level, arguments.tolerance))
        return 1
    pathlib.Path(arguments.out).write_text(json.dumps(result, indent=1) + "\n")
    return 0


def point_figures(folder, level, point, corner, block_figures, block_count):
    session = read_session(folder / level / ("%s_%s.txt" % (point, corner)))
    if session["corner"] != CORNER_NAME[corner]:
        raise PowerError("%s: a session at %s" % (level, session["corner"]))
    if len(session["blocks"]) != block_count:
        raise PowerError("%s: %d blocks in the %s session, %d expected" % (
            level, len(session["blocks"]), point, block_count))
    figures = level_power(session, block_figures, block_count)
    summary = json.loads((folder / level / ("%s.json" % point)).read_text())
    figures["window_ns"] = summary["window_ns"]
    figures["window_cycles"] = round(summary["window_ns"] * summary["clock_mhz"]["clk"] / 1e3)
    figures["unknown_share"] = summary["unknown_share"]
    figures["current_ma"] = figures["power_mw"] / SUPPLY_V[corner]
    return figures


def report(arguments):
    folder = pathlib.Path(arguments.folder)
    runs = {"slow": arguments.run_slow, "typ": arguments.run_typ, "fast": arguments.run_fast}
    results = {"generator": "scripts/power_points.py (make power-points)", "run": arguments.run,
               "commit": arguments.commit, "tolerance_pct": arguments.tolerance,
               "supply_v": SUPPLY_V, "reproduction": {}, "levels": {}}
    for level in arguments.levels:
        path = folder / level / "reproduced.json"
        if not path.is_file():
            raise PowerError("%s: the workload's power was not reproduced" % level)
        results["reproduction"][level] = json.loads(path.read_text())

    for level in arguments.levels:
        block_count = 0 if level == arguments.block else 4
        pixels = None
        for corner in ("typ", "slow", "fast"):
            figures = signoff_figures(runs[corner], level)
            if pixels is None and figures["pixels_per_cycle"] is not None:
                pixels = figures["pixels_per_cycle"]
        if pixels is None:
            raise PowerError("%s: no run gives the bench's pixel rate" % level)
        entry = {}
        for corner in ("slow", "typ", "fast"):
            workload = check_corner(runs[corner], level, corner, arguments.block if block_count else None, block_count)
            if block_count:
                slice_workload = check_corner(runs[corner], arguments.block, corner)
                workload["sram_power_mw"] = workload["macro_power_mw"] - block_count * (
                    slice_workload["power_mw"] - slice_workload["macro_power_mw"])
            else:
                workload["sram_power_mw"] = workload["macro_power_mw"]
            workload["pixels_per_cycle"] = pixels
            workload["current_ma"] = workload["power_mw"] / SUPPLY_V[corner]
            workload["run"] = str(pathlib.Path(runs[corner]) / level)
            entry[corner] = {"workload": workload}
            for point in ("idle", "shift"):
                block_figures = None
                if block_count:
                    block_figures = results["levels"][arguments.block][corner][point]
                entry[corner][point] = point_figures(folder, level, point, corner, block_figures, block_count)
            above = []
            for point in ("idle", "shift"):
                ratio = entry[corner][point]["current_ma"] / workload["current_ma"]
                if ratio > 1:
                    above.append({"point": point, "current_ratio": ratio,
                                  "estimated_drop_mv": workload["ir_drop_mv"] * ratio,
                                  "estimated_drop_pct": workload["ir_drop_pct"] * ratio})
            entry[corner]["above_workload"] = above
        results["levels"][level] = entry

    results_path = pathlib.Path(arguments.results)
    results_path.write_text(json.dumps(results, indent=1) + "\n")
    pathlib.Path(arguments.doc).write_text(document(results, arguments))
    for level, entry in results["levels"].items():
        for corner, values in entry.items():
            print("%-13s %-4s workload %8.3f mW %8.3f mA, idle %8.3f mW %8.3f mA, shift %8.3f mW %8.3f mA" % (
                level, corner, values["workload"]["power_mw"], values["workload"]["current_ma"],
                values["idle"]["power_mw"], values["idle"]["current_ma"], values["shift"]["power_mw"],
                values["shift"]["current_ma"]))
    return 0


def number(value, places=3):
    return "{:,.{}f}".format(value, places)


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return lines + [""]


def document(results, arguments):
    corners = ("slow", "typ", "fast")
    block = results["levels"][arguments.block]["typ"]
    text = [".. Generated by scripts/power_points.py (make power-points) from run %s at commit %s." % (
                results["run"], results["commit"]),
            "   Edit the script, not this file.", ""]
    text += ["Each level is given at three operating points and three corners. The workload is the testbench's "
             "sustained workload run, whose figures are sign-off's own power check: the slow corner from sign-off's "
             "run and the typical and fast corners from runs of that check at those corners. Idle and scan shift "
             "are measured by the project's power session with the same engine, cell and memory Liberty and "
             "extracted parasitics, on the activity of netlist simulations. At a top each slice copy counts with "
             "the slice's own figure at the same point and corner, as sign-off counts it, so the macro group of a "
             "top holds the four slices and the top's two SRAMs.", "",
             "Idle has both clocks running, the resets released, the index maps cleared and no traffic on any port, "
             "and is measured over %s clk cycles (%s ns) after ``stat_init_done``. Scan shift is the load phase of "
             "the scan shift simulation at 25 MHz with ``scan_en`` held at 1 and random data on every chain, %s ns "
             "at the slice. A net's rate and duty are taken over the time in which its value is known, because the "
             "chains start unknown and registers without a reset stay unknown at idle." % (
                 number(block["idle"]["window_cycles"], 0), number(block["idle"]["window_ns"], 0),
                 number(block["shift"]["window_ns"], 0)), "",
             "The mean current is the same in VDD and in VSS, the power divided by the corner's supply. The SRAM rows "
             "rest on the memories' Liberty power tables alone.", ""]
    for level, entry in results["levels"].items():
        text += ["``%s``" % level, "-" * (len(level) + 4), ""]
        rows = []

        def row(label, point, key, places=3):
            rows.append([label] + [number(entry[corner][point][key], places) for corner in corners])

        row("Workload power (mW)", "workload", "power_mw")
        row("Internal (mW)", "workload", "internal_power_mw")
        row("Switching (mW)", "workload", "switching_power_mw")
        row("Leakage (mW)", "workload", "leakage_power_mw")
        row("Clock cells (mW)", "workload", "clock_power_mw")
        row("Sequential cells (mW)", "workload", "sequential_power_mw")
        row("Combinational cells (mW)", "workload", "combinational_power_mw")
        row("Macros (mW)", "workload", "macro_power_mw")
        row("SRAMs, Liberty tables (mW)", "workload", "sram_power_mw")
        row("Workload length (ns)", "workload", "workload_ns", 1)
        row("Pixels per cycle", "workload", "pixels_per_cycle", 2)
        row("Workload current in VDD and VSS (mA)", "workload", "current_ma")
        row("Idle power (mW)", "idle", "power_mw")
        row("Idle SRAMs, Liberty tables (mW)", "idle", "sram_power_mw")
        row("Idle current in VDD and VSS (mA)", "idle", "current_ma")
        row("Shift power (mW)", "shift", "power_mw")
        row("Shift SRAMs, Liberty tables (mW)", "shift", "sram_power_mw")
        row("Shift current in VDD and VSS (mA)", "shift", "current_ma")
        text += table(["Figure"] + ["%s (%.2f V)" % (CORNER_NAME[corner], SUPPLY_V[corner]) for corner in corners],
                      rows, [34, 22, 22, 22])

    above = [(level, corner, item) for level, entry in results["levels"].items() for corner in corners
             for item in entry[corner]["above_workload"]]
    text += ["Points above the workload", "-" * 25, ""]
    if above:
        text += ["These points draw more current than the workload at the same corner. Their static drop is an "
                 "estimate, the workload's measured drop scaled by the ratio of the currents.", ""]
        text += table(["Level, corner", "Point", "Current ratio", "Estimated drop (mV)", "Estimated drop (%)"],
                      [["``%s``, %s" % (level, corner), item["point"], number(item["current_ratio"], 2),
                        number(item["estimated_drop_mv"], 2), number(item["estimated_drop_pct"], 3)]
                       for level, corner, item in above], [30, 14, 18, 20, 18])
    else:
        text += ["No level draws more current at idle or in scan shift than in the workload at the same corner, so "
                 "neither is expected to drop more than the workload.", ""]

    text += ["Reproduction of the workload", "-" * 28, "",
             "Before it gives idle or shift figures, the session computes the workload's power at the typical corner "
             "from sign-off's own activity, and it must come within %.2f%% of sign-off's figure at every level. A "
             "session with the kit's own revision of the cell Liberty came out 0.6%% above sign-off at the slice, and "
             "one with the router's power engine 10%% below, both on the netlists and parasitics that release 1.3.4 "
             "keeps from 1.3.3, so the tolerance refuses either of them." % (results["tolerance_pct"]), ""]
    text += table(["Level", "Sign-off (mW)", "Session (mW)", "Difference (%)"],
                  [["``%s``" % level, number(item["signoff_mw"]), number(item["measured_mw"]),
                    "%+.3f" % item["deviation_pct"]] for level, item in results["reproduction"].items()],
                  [30, 22, 22, 22])
    return "\n".join(text).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    activity_parser = commands.add_parser("activity", help="the session's activity from sign-off's file or a dump")
    source = activity_parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--signoff")
    source.add_argument("--vcd")
    activity_parser.add_argument("--sdc", required=True)
    activity_parser.add_argument("--out", required=True)
    activity_parser.add_argument("--summary", required=True)
    reproduce_parser = commands.add_parser("reproduce", help="the session's workload power against sign-off's")
    reproduce_parser.add_argument("--level", required=True)
    reproduce_parser.add_argument("--session", required=True)
    reproduce_parser.add_argument("--run", required=True)
    reproduce_parser.add_argument("--block")
    reproduce_parser.add_argument("--tolerance", type=float, required=True)
    reproduce_parser.add_argument("--out", required=True)
    report_parser = commands.add_parser("report", help="results and the document's tables")
    report_parser.add_argument("--folder", required=True)
    report_parser.add_argument("--levels", nargs="+", required=True)
    report_parser.add_argument("--block", required=True)
    report_parser.add_argument("--run-slow", required=True)
    report_parser.add_argument("--run-typ", required=True)
    report_parser.add_argument("--run-fast", required=True)
    report_parser.add_argument("--run", required=True)
    report_parser.add_argument("--commit", required=True)
    report_parser.add_argument("--tolerance", type=float, required=True)
    report_parser.add_argument("--results", required=True)
    report_parser.add_argument("--doc", required=True)
    arguments = parser.parse_args()
    try:
        return {"activity": activity, "reproduce": reproduce, "report": report}[arguments.command](arguments)
    except (PowerError, OSError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s" % error)
        return 1


sys.exit(main())
