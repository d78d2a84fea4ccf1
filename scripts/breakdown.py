#!/usr/bin/env python3
# Cell and power breakdown

import argparse
import collections
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib

CELL_PREFIX = "sky130_fd_sc_hd__"
CLOCK_PORTS = ("clk", "s_axi_aclk")

# Checkpoints in flow order: stage, folder, DEF, log
STAGES = [
    ("1_floorplan", "flow", "1_floorplan.def", "1_floorplan.log"),
    ("2_pdn", "flow", "2_pdn.def", "2_pdn.log"),
    ("3_1_global", "flow", "3_1_global.def", "3_place.log"),
    ("3_place", "flow", "3_place.def", "3_place.log"),
    ("4_cts", "backend", "4_cts.def", "4_cts.log"),
    ("5_route", "backend", "5_route.def", "5_route.log"),
    ("5_eco", "backend", "5_eco.def", "5_eco.log"),
    ("5_trunks", "backend", "5_trunks.def", "5_trunks.log"),
    ("6_final", "backend", "final/bsp.def", "6_final.log"),
]
STAGE_NAMES = ["synthesis"] + [stage[0] for stage in STAGES]
ECO_STAGES = ("5_eco", "5_trunks", "6_final")

# Origins of cells, in the order of the report
ORIGINS = {
    "synthesis": "synthesis, logic",
    "scan_flop": "synthesis flops, swapped to scan twins",
    "scan_gate": "scan output gates",
    "tie": "tie cells",
    "port": "port buffers",
    "placement": "timing-driven placement buffering",
    "design": "slew and capacitance repair",
    "clock_tree": "clock tree buffers and inverters",
    "clock_delay": "AXI clock delay cells and root driver",
    "gate_copy": "clock gate copies",
    "setup": "setup repair",
    "hold": "hold repair",
    "antenna_diode": "antenna repair, diodes",
    "antenna_buffer": "antenna repair, repeaters",
    "antenna_load": "antenna repair, loads",
}
CSV_COLUMNS = ["section", "name", "stage", "made", "cells", "area_um2", "removed", "removed_synthesis", "changed", "gated",
               "internal_mw", "switching_mw", "leakage_mw", "total_mw", "gated_mw", "log", "message", "result"]
PHYSICAL = {"tap": "taps", "fill": "fill", "decap": "decap", "physical": "other cells without signal pins"}

# Layout tool messages that the logs are read by
COUNTED = ["taps", "input_buffers", "output_buffers", "hold_buffers", "design_buffers", "design_resized", "setup_buffers",
           "setup_resized", "timing_resized", "clock_buffers", "router_diodes", "antenna_diodes", "antenna_repeaters",
           "antenna_loads", "fillers"]
UNCOUNTED = ["placement_buffers", "setup_cells"]

# Instance names of the repair and insertion commands
# Each name is matched whole, so a command that starts naming its cells differently stops the report.
NAME_RULES = [
    (r"ANTENNA_\d+(_\d+)*", "antenna_diode"),
    (r"antbuf\d+", "antenna_buffer"),
    (r"antload\d+", "antenna_load"),
    (r"(input|output)\d+", "port"),
    (r"scan_out_gate_\d+", "scan_gate"),
    (r"(load_slew|max_cap|max_length|max_fanout|wire)\d+", "design"),
    (r"clk(buf|inv|load)_\S+", "clock_tree"),
    (r"port1_clock_root", "clock_tree"),
    (r"axi_clock_(delay|driver)\d*", "clock_delay"),
    (r"\S+gate_cell_part\d+", "gate_copy"),
    (r"hold\d+", "hold"),
    (r"(remap|split|clone|gate_clone|sizeup|rebuffer)\d+", "setup"),
]


class Unreadable(Exception):
    pass


def fail(message):
    raise Unreadable(message)


def progress(message):
    print(f"breakdown: {message}", flush=True)


def short(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def is_register(master):
    return re.fullmatch(r"(s?e?df[a-z]+|dl[xr][a-z]+)_\d+", short(master)) is not None


def is_clock_gate(master):
    return re.fullmatch(r"s?dlclkp_\d+", short(master)) is not None


def scan_twin(master):
    name = short(master)
    return CELL_PREFIX + "s" + name if re.fullmatch(r"e?df[a-z]+_\d+", name) else master


def stripped(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def module_of(name):
    """Top-level unit of a register, with generate indices merged."""
    parts = re.split(r"\.(?![^\[]*\])", name.split("$")[0])[:-1]
    if not parts:
        return "bsp (top)"
    depth = 2 if parts[0].startswith("g_") and len(parts) > 1 else 1
    return stripped(".".join(parts[:depth]))


def existing(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{what} {path} is empty")
    return path


def read_messages(path):
    existing(path, "log message table")
    try:
        with open(path) as text:
            table = json.load(text)
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")
    messages = {}
    for section, keys, fields in (("counted", COUNTED, ("code", "count", "label")), ("uncounted", UNCOUNTED, ("code", "label"))):
        entries = table.get(section) if isinstance(table, dict) else None
        if not isinstance(entries, dict):
            fail(f"{path} has no table '{section}'")
        for key in keys:
            entry = entries.get(key)
            if not isinstance(entry, dict):
                fail(f"{path} has no message '{key}' in '{section}'")
            missing = [field for field in fields if not isinstance(entry.get(field), str) or not entry[field]]
            if missing:
                fail(f"{path}: the message '{key}' has no {', '.join(missing)}")
            if "count" in fields:
                try:
                    groups = re.compile(entry["count"]).groups
                except re.error as error:
                    fail(f"{path}: the count of '{key}' is no regular expression: {error}")
                if groups < 1:
                    fail(f"{path}: the count of '{key}' has no group for the number")
            messages[key] = entry
    return messages


# Library cells
class Master:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.area = None
        self.outputs = set()
        self.clock_pins = set()
        self.signals = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        existing(path, "LEF")
        master = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = masters.setdefault(words[1], Master(words[1]))
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.block = len(words) > 1 and words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path} line {number}: cannot read the size of {master.name}: {line.strip()}")
                    master.area = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master.signals.add(pin)
                elif pin is not None and words[0] == "DIRECTION":
                    if words[1] == "OUTPUT":
                        master.outputs.add(pin)
                elif pin is not None and words[0] == "USE":
                    if words[1] in ("POWER", "GROUND"):
                        master.signals.discard(pin)
                    elif words[1] == "CLOCK":
                        master.clock_pins.add(pin)
                elif pin is not None and words == ["END", pin]:
                    pin = None
                elif words == ["END", master.name]:
                    master = None
    if not masters:
        fail(f"no cell in the LEF files {' '.join(paths)}")
    return masters


def physical_kind(master):
    name = short(master.name)
    if name.startswith("tapvpwrvgnd"):
        return "tap"
    if name.startswith("fill"):
        return "fill"
    if name.startswith("decap"):
        return "decap"
    return "physical"


# Synthesized netlist
def read_netlist(path, masters):
    existing(path, "synthesized netlist")
    cells = {}
    ended = False
    pattern = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
    keywords = {"module", "input", "output", "wire", "inout", "assign", "reg"}
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            if line.startswith("endmodule"):
                ended = True
                continue
            found = pattern.match(line)
            if not found or found[1] in keywords:
                continue
            if found[1] not in masters:
                fail(f"{path} line {number}: {found[1]} is no cell of the LEF files")
            name = found[2].lstrip("\\")
            if name in cells:
                fail(f"{path} line {number}: {name} is instantiated twice")
            cells[name] = found[1]
    if not ended:
        fail(f"{path} has no endmodule, so it was cut short")
    if not cells:
        fail(f"{path} instantiates no cell")
    return cells


# Checkpoint DEF
def read_def(path, with_nets=False):
    existing(path, "checkpoint DEF")
    components = {}
    nets = {}
    declared = {}
    section = None
    entry = ""
    start = 0
    net = None
    with open(path) as design:
        for number, line in enumerate(design, 1):
            if section is None:
                found = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
                if found and (found[1] == "COMPONENTS" or with_nets):
                    section = found[1]
                    declared[section] = int(found[2])
                continue
            if line.startswith("END " + section):
                if section == "COMPONENTS" and len(components) != declared[section]:
                    fail(f"{path}: COMPONENTS declares {declared[section]} cells and lists {len(components)}")
                if section == "NETS" and len(nets) != declared[section]:
                    fail(f"{path}: NETS declares {declared[section]} nets and lists {len(nets)}")
                declared[section + " end"] = True
                section = None
                continue
            if section == "COMPONENTS":
                if not entry:
                    start = number
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                found = re.fullmatch(r"\s*- (\S+) (\S+)( .*)? ;\s*", entry, re.S)
                if not found:
                    fail(f"{path} line {start}: cannot read the component: {entry.strip()[:120]}")
                name = found[1].replace("\\", "")
                if name in components:
                    fail(f"{path} line {start}: {name} is listed twice")
                components[name] = found[2]
                entry = ""
                continue
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 2:
                    fail(f"{path} line {number}: cannot read the net: {line.strip()[:120]}")
                net = words[1].replace("\\", "")
                if net in nets:
                    fail(f"{path} line {number}: net {net} is listed twice")
                nets[net] = []
                words = words[2:]
            elif net is None:
                continue
            while words:
                if words[0] in ("+", ";") or words[0].startswith("+"):
                    net = None
                    break
                if words[0] != "(" or len(words) < 4 or words[3] != ")":
                    fail(f"{path} line {number}: cannot read the connection of net {net}: {line.strip()[:120]}")
                nets[net].append((words[1].replace("\\", ""), words[2]))
                words = words[4:]
            if line.rstrip().endswith(";"):
                net = None
    for wanted in ("COMPONENTS",) + (("NETS",) if with_nets else ()):
        if wanted not in declared:
            fail(f"{path} has no {wanted} section")
        if wanted + " end" not in declared:
            fail(f"{path}: the {wanted} section has no END {wanted}, so the file was cut short")
    return components, nets


# Stage logs
def log_lines(folders, stage):
    _, folder, _, log = next(entry for entry in STAGES if entry[0] == stage)
    path = existing(os.path.join(folders[folder], log), "stage log")
    with open(path, errors="replace") as text:
        lines = text.read().splitlines()
    if stage in ("3_1_global", "3_place"):
        marker = next((index for index, line in enumerate(lines)
                       if line.startswith("checkpoint: ") and line.endswith("/3_1_global.odb")), None)
        if marker is None:
            fail(f"{path} has no line 'checkpoint: .../3_1_global.odb', so the two placement checkpoints cannot be told apart")
        lines = lines[:marker + 1] if stage == "3_1_global" else lines[marker + 1:]
    return path, lines


def figures(path, lines, message, pattern):
    """The number in every line that the message pattern finds."""
    values = []
    for line in lines:
        if not re.search(message, line):
            continue
        found = re.search(pattern, line)
        if not found:
            fail(f"{path}: cannot read the line: {line.strip()}")
        values.append(int(found[1]))
    return values


def total(values):
    return sum(values) if values else None


def area_line(path, lines, stage):
    counts = figures(path, lines, rf"^area: {stage} ", rf"^area: {stage} (\d+) cells")
    if len(counts) != 1:
        fail(f"{path} holds {len(counts)} lines 'area: {stage} N cells', expected one")
    return counts[0]


def kept_tree_lines(path, lines):
    """The log lines of the clock tree build that the stage kept."""
    ends = [index for index, line in enumerate(lines) if line.startswith("tree: leaf clusters of")]
    kept = next((index for index, line in enumerate(lines) if line.startswith("tree: kept the tree")), None)
    if kept is None or not ends or ends[-1] > kept:
        fail(f"{path} has no 'tree: leaf clusters' line followed by 'tree: kept the tree'")
    last = [index for index in ends if index < kept][-1]
    earlier = [index for index in ends if index < last]
    return lines[(earlier[-1] + 1 if earlier else 0):last + 1]


# Sign-off outputs
def read_power_table(path):
    existing(path, "power table")
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path}: the header is not {' '.join(columns)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} columns instead of 6: {line.strip()[:120]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power is no number: {line.strip()[:120]}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: a power is not finite: {line.strip()[:120]}")
            if fields[0] in rows:
                fail(f"{path} line {number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], values[:3])
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_report(path):
    existing(path, "sign-off report")
    try:
        with open(path) as text:
            report = json.load(text)
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")
    wanted = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "placed_cells", "cell_area_um2", "synth_cells"]
    found = report.get("figures") or {}
    missing = [name for name in wanted if not isinstance(found.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    items = (report.get("checks") or {}).get("power", {}).get("items") or []
    workload = next((item.get("text") for item in items if item.get("name") == "total"), None)
    if not workload:
        fail(f"{path} has no power item 'total'")
    return found, workload


def read_clock_groups(path):
    existing(path, "sign-off power groups")
    groups = collections.defaultdict(set)
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("GROUP "):
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: cannot read the line: {line.strip()}")
                groups[words[1]].add(words[2].replace("\\", ""))
    if not groups.get("clock"):
        fail(f"{path} has no GROUP clock line")
    return groups


def read_macro_power(path):
    existing(path, "limits")
    with open(path, "rb") as text:
        try:
            limits = tomllib.load(text)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    milliwatts = limits.get("power", {}).get("macro_mw")
    if not milliwatts:
        fail(f"{path} has no [power] macro_mw")
    return milliwatts


# Text tables
def table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    lines = []
    for index, row in enumerate(text):
        cells = [cell.rjust(width) if re.fullmatch(r"[-+]?[\d.]+|-", cell) else cell.ljust(width)
                 for cell, width in zip(row, widths)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def microwatts(value):
    return f"{value * 1e6:.3f}"


def compared(count, logged):
    if logged is None:
        return "no count in the log"
    if logged == count:
        return "agrees"
    return f"differs by {count - logged:+d}"


def main():
    parser = argparse.ArgumentParser(description="Cells of a built layout by origin, and power by group at the sign-off workload.")
    parser.add_argument("--build", default="build", help="build folder (default build)")
    parser.add_argument("--outline", default="base", choices=("base", "compact"))
    parser.add_argument("--setup", help="folder of the synthesis (default BUILD/flow)")
    parser.add_argument("--flow", help="folder of the floorplan and placement stages")
    parser.add_argument("--backend", help="folder of the clock tree, routing and finish stages")
    parser.add_argument("--signoff", help="sign-off output folder (default BUILD/signoff/bsp or bsp-compact)")
    parser.add_argument("--limits", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "bsp.limits.toml"))
    parser.add_argument("--messages", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tools", "layout_messages.json"),
                        help="layout tool messages that the logs are read by (default tools/layout_messages.json)")
    parser.add_argument("--lef", nargs="+", help="LEF files of the cells and macros")
    parser.add_argument("--report", help="text report (default BACKEND/reports/breakdown.txt)")
    parser.add_argument("--csv", help="table of every figure (default the report with .csv)")
    options = parser.parse_args()

    layout = options.build if options.outline == "base" else os.path.join(options.build, "compact")
    setup = options.setup or os.path.join(options.build, "flow")
    folders = {"flow": options.flow or os.path.join(layout, "flow"), "backend": options.backend or os.path.join(layout, "backend")}
    signoff = options.signoff or os.path.join(options.build, "signoff", "bsp" if options.outline == "base" else "bsp-compact")
    report_path = options.report or os.path.join(folders["backend"], "reports", "breakdown.txt")
    csv_path = options.csv or os.path.splitext(report_path)[0] + ".csv"
    lefs = options.lef
    if not lefs:
        if "FLOW_HOME" not in os.environ:
            fail("FLOW_HOME is not set, so the cell LEF cannot be found; give --lef")
        lefs = [os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")]
        lefs += sorted(glob.glob(os.path.join(setup, "kit", "*.lef")))

    # Read the log messages, the cells and the synthesized netlist
    messages_path = os.path.normpath(options.messages)
    progress(f"reading {messages_path}")
    messages = read_messages(messages_path)
    progress(f"reading {len(lefs)} LEF files")
    masters = read_lefs(lefs)
    netlist_path = os.path.join(setup, "synth", "bsp.v")
    progress(f"reading {netlist_path}")
    synthesized = read_netlist(netlist_path, masters)

    # Read every checkpoint
    checkpoints = {"synthesis": synthesized}
    final_nets = None
    for stage, folder, name, _ in STAGES:
        path = os.path.join(folders[folder], name)
        progress(f"reading {path}")
        components, nets = read_def(path, with_nets=stage == "6_final")
        for instance, master in components.items():
            if master not in masters:
                fail(f"{path}: {instance} is a {master}, which no LEF file holds")
        checkpoints[stage] = components
        if stage == "6_final":
            final_nets = nets
    final = checkpoints["6_final"]

    def physical(master):
        return not masters[master].block and not masters[master].signals

    # Find where each instance appears and what made it
    # A name that a stage removes and a later stage makes again is a new cell of that later stage.
    first_stage = {}
    origin = {}
    unknown = collections.defaultdict(list)

    def classify(instance, master, stage):
        if masters[master].block:
            return "macro"
        if physical(master):
            return physical_kind(masters[master])
        if stage == "synthesis":
            return "scan_flop" if is_register(master) else "synthesis"
        if short(master).startswith("conb_"):
            return "tie"
        if short(master).startswith("diode_"):
            return "antenna_diode"
        if stage == "3_1_global" and re.fullmatch(r"rebuffer\d+", instance):
            return "placement"
        kind = next((kind for pattern, kind in NAME_RULES if re.fullmatch(pattern, instance)), None)
        if kind is None:
            unknown[stage].append(instance)
        return kind

    for instance, master in synthesized.items():
        first_stage[instance] = "synthesis"
        origin[instance] = classify(instance, master, "synthesis")
    added = collections.Counter()
    removed = collections.Counter()
    changed = collections.Counter()
    reused = collections.Counter()
    swapped = 0
    for previous, stage in zip(STAGE_NAMES, STAGE_NAMES[1:]):
        before, after = checkpoints[previous], checkpoints[stage]
        for instance in before.keys() - after.keys():
            removed[stage, origin[instance]] += 1
        for instance in after.keys() - before.keys():
            reused[stage] += instance in origin
            first_stage[instance] = stage
            origin[instance] = classify(instance, after[instance], stage)
            added[stage, origin[instance]] += 1
        for instance in before.keys() & after.keys():
            if before[instance] != after[instance]:
                if previous == "synthesis" and after[instance] == scan_twin(before[instance]):
                    swapped += 1
                else:
                    changed[stage, origin[instance]] += 1
    if unknown:
        stage, names = next(iter(unknown.items()))
        fail(f"{len(names)} cells first seen in {stage} match no origin rule, such as {names[0]}")
    in_final = collections.Counter(origin[instance] for instance in final)
    area_final = collections.Counter()
    for instance, master in final.items():
        area_final[origin[instance]] += masters[master].area or 0.0
    synthesis_resized = sum(1 for instance, master in final.items()
                            if instance in synthesized and master != scan_twin(synthesized[instance]))

    # Read the counts that the stage logs give
    progress("reading the stage logs")
    logged = {}
    checks = []
    logs = {stage: log_lines(folders, stage) for stage, *_ in STAGES}

    def log_check(stage, what, count, value, message):
        checks.append((stage, what, count, "-" if value is None else value, message, compared(count, value)))

    def counts(path, lines, key):
        return figures(path, lines, re.escape(messages[key]["code"]), messages[key]["count"])

    def codes(*keys):
        return ", ".join(messages[key]["code"] for key in keys)

    def label(key):
        return messages[key]["label"]

    path, lines = logs["1_floorplan"]
    netlist_count = figures(path, lines, r"^floorplan: .* cells of", r"^floorplan: (\d+) cells of")
    synthesized_cells = sum(1 for master in synthesized.values() if not masters[master].block)
    log_check("1_floorplan", "synthesized cells", synthesized_cells, total(netlist_count), "floorplan: N cells of")
    log_check("1_floorplan", "taps", added["1_floorplan", "tap"], total(counts(path, lines, "taps")), label("taps"))
    log_check("1_floorplan", "flops swapped to scan twins", swapped, total(figures(path, lines, "scan: swapped", r"swapped (\d+) flops")), "scan: swapped N flops")
    stage_cells = {"1_floorplan": area_line(path, lines, "scan")}

    path, lines = logs["3_1_global"]
    inputs = total(counts(path, lines, "input_buffers"))
    outputs = total(counts(path, lines, "output_buffers"))
    port_cells = [name for name in checkpoints["3_1_global"] if origin[name] == "port"]
    log_check("3_1_global", "input buffers", sum(1 for name in port_cells if name.startswith("input")), inputs, label("input_buffers"))
    log_check("3_1_global", "output buffers", sum(1 for name in port_cells if name.startswith("output")), outputs, label("output_buffers"))
    log_check("3_1_global", "scan output gates", added["3_1_global", "scan_gate"], total(figures(path, lines, "scan: stitched", r"stitched (\d+) chains")), "scan: stitched N chains")
    log_check("3_1_global", "tie cells", added["3_1_global", "tie"], None, "no count in the log")
    log_check("3_1_global", "timing-driven placement buffering", added["3_1_global", "placement"], None, label("placement_buffers"))
    log_check("3_1_global", "slew and capacitance repair", added["3_1_global", "design"], total(counts(path, lines, "design_buffers")), label("design_buffers"))
    log_check("3_1_global", "resized", sum(count for (at, _), count in changed.items() if at == "3_1_global"),
              total(counts(path, lines, "design_resized")), label("design_resized"))
    path, lines = logs["3_place"]
    stage_cells["3_place"] = area_line(path, lines, "3_place")

    path, lines = logs["4_cts"]
    tree = kept_tree_lines(path, lines)
    # The trim of the kept tree, and of the AXI tree after it, removes branch cells that drive nothing
    last_build = max(index for index, line in enumerate(lines) if line.startswith("tree: leaf clusters of"))
    trimmed = figures(path, lines[last_build:], r"^trim: \S+ latest sink .* moves,", r"moves, (\d+) cells removed")
    built = total(counts(path, tree, "clock_buffers"))
    log_check("4_cts", "clock tree buffers and inverters, less those that the trim removed", added["4_cts", "clock_tree"],
              None if built is None else built - sum(trimmed), label("clock_buffers") + " less 'trim: ... N cells removed'")
    copies = figures(path, lines, r"^gates: \d+ copies", r"^gates: (\d+) copies")
    log_check("4_cts", "clock gate copies", added["4_cts", "gate_copy"], copies[-1] if copies else None, "gates: N copies of clock gates")
    delays = figures(path, lines, r"^balance: .*delay cells,", r"^balance: (\d+) delay cells")
    drivers = sum(1 for line in lines if re.match(r"balance: \S+ drives the AXI tree's root$", line))
    log_check("4_cts", "AXI clock delay cells and root driver", added["4_cts", "clock_delay"], delays[-1] + drivers if delays else None,
              "last 'balance: N delay cells' and each 'balance: CELL drives the AXI tree's root'")
    stage_cells["4_cts"] = area_line(path, lines, "4_cts")

    for stage in ("4_cts", "5_route", "5_eco"):
        path, lines = logs[stage]
        if stage == "5_eco" and any(line.startswith("eco: no violation") for line in lines):
            log_check(stage, "new cells", sum(count for (at, _), count in added.items() if at == stage), 0, "eco: no violation")
            continue
        log_check(stage, "hold repair", added[stage, "hold"], total(counts(path, lines, "hold_buffers")), label("hold_buffers"))
        rebuffers = sum(1 for name in checkpoints[stage].keys() - checkpoints[STAGE_NAMES[STAGE_NAMES.index(stage) - 1]].keys()
                        if name.startswith("rebuffer"))
        log_check(stage, "setup repair buffers (rebuffer)", rebuffers, total(counts(path, lines, "setup_buffers")), label("setup_buffers"))
        log_check(stage, "setup repair, all cells", added[stage, "setup"], None, label("setup_cells"))
        if stage != "4_cts":
            slew_buffers = total(counts(path, lines, "design_buffers"))
            setup_buffers = total(counts(path, lines, "setup_buffers"))
            log_check(stage, "slew and capacitance repair", added[stage, "design"], slew_buffers, label("design_buffers"))
            both = None if slew_buffers is None and setup_buffers is None else (slew_buffers or 0) + (setup_buffers or 0)
            log_check(stage, "slew repair and setup buffers together", added[stage, "design"] + rebuffers, both, codes("design_buffers", "setup_buffers"))
            diodes = counts(path, lines, "router_diodes") + counts(path, lines, "antenna_diodes")
            log_check(stage, "antenna diodes", added[stage, "antenna_diode"], total(diodes), codes("router_diodes", "antenna_diodes"))
            log_check(stage, "antenna repeaters", added[stage, "antenna_buffer"], total(counts(path, lines, "antenna_repeaters")), label("antenna_repeaters"))
            log_check(stage, "antenna loads", added[stage, "antenna_load"], total(counts(path, lines, "antenna_loads")), label("antenna_loads"))
        resized = counts(path, lines, "design_resized") + counts(path, lines, "setup_resized") + counts(path, lines, "timing_resized")
        log_check(stage, "resized", sum(count for (at, _), count in changed.items() if at == stage), total(resized),
                  codes("design_resized", "setup_resized", "timing_resized"))
        stage_cells[stage] = area_line(path, lines, stage)
    for stage in ("5_trunks", "6_final"):
        path, lines = logs[stage]
        stage_cells[stage] = area_line(path, lines, stage)
    path, lines = logs["6_final"]
    log_check("6_final", "fill", added["6_final", "fill"] + added["6_final", "decap"], total(counts(path, lines, "fillers")), label("fillers"))

    # Compare the flow's cell counts with the checkpoints
    for stage, count in stage_cells.items():
        cells = sum(1 for instance in checkpoints[stage] if origin[instance] not in ("macro", "tap", "fill", "decap", "physical"))
        log_check(stage, "cells but taps, fill and macros", cells, count, "area: STAGE N cells")

    # Trace the clock networks in the final layout
    progress("tracing the clock networks")
    pins_of = collections.defaultdict(list)
    for net, connections in final_nets.items():
        for instance, pin in connections:
            if instance != "PIN":
                pins_of[instance].append((pin, net))
    clock_cells = {}
    register_clock = {}
    misplaced = []
    queue = []
    for port in CLOCK_PORTS:
        nets = [net for net, connections in final_nets.items() if ("PIN", port) in connections]
        if len(nets) != 1:
            fail(f"{len(nets)} nets of the final DEF reach the clock port {port}")
        queue.append((nets[0], port, None))
    seen = set()
    while queue:
        net, root, gate = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in final_nets[net]:
            if instance == "PIN":
                continue
            master = masters[final[instance]]
            if pin in master.outputs:
                continue
            if is_register(master.name) or master.block:
                # The macros' LEF marks no pin as a clock, so their clk0 and clk1 count by name.
                if pin in master.clock_pins or (master.block and re.fullmatch(r"clk\d*", pin)):
                    register_clock[instance] = (root, gate)
                else:
                    misplaced.append(f"{instance}/{pin}")
                continue
            clock_cells[instance] = root
            downstream = instance if is_clock_gate(master.name) else gate
            for other, other_net in pins_of[instance]:
                if other in master.outputs:
                    queue.append((other_net, root, downstream))
    if misplaced:
        fail(f"{len(misplaced)} data pins of registers or macros lie on clock nets, such as {misplaced[0]}")
    registers = [instance for instance, master in final.items() if is_register(master)]
    untraced = [instance for instance in registers if instance not in register_clock]
    if untraced:
        fail(f"{len(untraced)} registers are reached from no clock port, such as {untraced[0]}")

    # Read the sign-off power
    table_path = os.path.join(signoff, "power", "instances.tsv")
    progress(f"reading {table_path}")
    power = read_power_table(table_path)
    missing = final.keys() - power.keys()
    extra = power.keys() - final.keys()
    if missing or extra:
        example = next(iter(missing or extra))
        fail(f"{table_path} and the final DEF name different instances: {len(missing)} only in the DEF, {len(extra)} only in the table, such as {example}")
    figures_signoff, workload = read_report(os.path.join(signoff, "report.json"))
    groups = read_clock_groups(os.path.join(signoff, "power", "clocks.log"))
    macro_mw = read_macro_power(options.limits)

    # Group the power
    def group_of(instance):
        kind = origin[instance]
        master = final[instance]
        if kind == "macro":
            return "macro"
        if kind in PHYSICAL:
            return "physical"
        if instance in clock_cells:
            if is_clock_gate(master):
                return "clock: clock gates (sdlclkp)"
            if kind in ("clock_tree", "clock_delay", "gate_copy"):
                return f"clock: {ORIGINS[kind]}"
            return f"clock: other cells on clock nets ({ORIGINS[kind]})"
        if is_register(master):
            return "registers"
        return f"logic: {ORIGINS[kind]}"

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance, (_, values) in power.items():
        entry = sums[group_of(instance)]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index]
    macros = [instance for instance in final if origin[instance] == "macro"]
    assumed = 0.0
    for instance in macros:
        if final[instance] not in macro_mw:
            fail(f"{options.limits} gives no power.macro_mw for {final[instance]} of {instance}")
        assumed += macro_mw[final[instance]] / 1e3
    table_total = sum(sum(values) for _, values in power.values())
    signoff_total = figures_signoff["power_mw"] / 1e3
    if abs(table_total + assumed - signoff_total) > 1e-6 * max(signoff_total, 1e-3):
        fail(f"the power table sums to {table_total * 1e3:.4f} mW and the macros' assumed power to {assumed * 1e3:.4f} mW, "
             f"but the sign-off report gives {signoff_total * 1e3:.4f} mW")

    # Register power by unit and by gating
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    by_gate = collections.defaultdict(lambda: [0, 0.0])
    for instance in registers:
        values = power[instance][1]
        root, gate = register_clock[instance]
        entry = by_unit[module_of(instance)]
        entry[0] += 1
        entry[1] += gate is not None
        for index in range(3):
            entry[index + 2] += values[index]
        if gate is not None:
            entry[5] += sum(values)
        gating = by_gate[root, stripped(gate) if gate else "not gated"]
        gating[0] += 1
        gating[1] += sum(values)

    # Write the report
    progress(f"writing {report_path} and {csv_path}")
    placed = sum(count for kind, count in in_final.items() if kind in ORIGINS)
    out = ["Cells and power of bsp by origin, written by scripts/breakdown.py", ""]
    out.append("Read:")
    out.append(f"  synthesis      {netlist_path}")
    out.append(f"  checkpoints    {folders['flow']}/{{1_floorplan,2_pdn,3_1_global,3_place}}.def,")
    out.append(f"                 {folders['backend']}/{{4_cts,5_route,5_eco,5_trunks}}.def and final/bsp.def, with their logs")
    out.append(f"  sign-off       {signoff}/report.json, power/instances.tsv and power/clocks.log")
    out.append(f"  macro power    {os.path.normpath(options.limits)} ([power] macro_mw)")
    out.append(f"  log messages   {messages_path}")
    out.append("")
    out.append("Each cell's origin is the stage whose checkpoint first holds its name, and within that stage")
    out.append("its name and master. A name that a stage removed and a later stage made again counts as a")
    out.append("new cell of the later stage.")
    out.append("")

    out.append("Cells of the final layout by origin")
    rows = []
    csv_rows = []
    for kind, label in ORIGINS.items():
        stages = ["synthesis"] if kind in ("synthesis", "scan_flop") else [stage for stage in STAGE_NAMES[1:] if added[stage, kind]]
        for stage in stages:
            count = sum(1 for instance in final if origin[instance] == kind and first_stage[instance] == stage)
            made = sum(1 for instance in synthesized if origin[instance] == kind) if stage == "synthesis" else added[stage, kind]
            area = sum(masters[final[instance]].area or 0.0 for instance in final
                       if origin[instance] == kind and first_stage[instance] == stage)
            rows.append([label, stage, made, count, f"{area:.1f}"])
            csv_rows.append({"section": "origin", "name": label, "stage": stage, "made": made, "cells": count, "area_um2": f"{area:.1f}"})
    rows.append(["placed cells", "", "", placed, f"{sum(area_final[kind] for kind in ORIGINS):.1f}"])
    for kind, label in PHYSICAL.items():
        if in_final[kind]:
            rows.append([f"physical only: {label}", "", "", in_final[kind], f"{area_final[kind]:.1f}"])
            csv_rows.append({"section": "origin", "name": f"physical only: {label}", "cells": in_final[kind], "area_um2": f"{area_final[kind]:.1f}"})
    rows.append(["macros", "synthesis", len(macros), in_final["macro"], f"{area_final['macro']:.1f}"])
    out += table(["Origin", "First stage", "Made there", "In final", "Area um2"], rows)
    out.append("")
    out.append(f"The placed cells ({placed}) are every cell with a signal pin, antenna diodes and tie cells included,")
    out.append("taps, fill and macros left out. This is the figure that the sign-off report gives as placed_cells")
    out.append(f"({figures_signoff['placed_cells']}, cell area {figures_signoff['cell_area_um2']:.1f} um2) and the flow's last line "
               f"'area: 6_final {stage_cells['6_final']} cells', counted before fill.")
    out.append(f"Of the {synthesized_cells} synthesized cells, {in_final['synthesis'] + in_final['scan_flop']} are in the final layout, "
               f"{synthesis_resized} of them on another master than synthesis gave")
    out.append(f"(the scan swap aside). The {swapped} flops swapped to scan twins in 1_floorplan keep their names.")
    out.append("")

    out.append("Cells added, removed and changed by stage")
    rows = []
    for stage in STAGE_NAMES[1:]:
        made = sum(count for (at, kind), count in added.items() if at == stage and kind in ORIGINS)
        gone = sum(count for (at, kind), count in removed.items() if at == stage)
        gone_synthesis = removed[stage, "synthesis"] + removed[stage, "scan_flop"]
        master = sum(count for (at, _), count in changed.items() if at == stage) + (swapped if stage == "1_floorplan" else 0)
        physical_added = sum(added[stage, kind] for kind in PHYSICAL)
        rows.append([stage, made, reused[stage], physical_added, gone, gone_synthesis, master, stage_cells.get(stage, "-")])
        csv_rows.append({"section": "stage", "name": stage, "stage": stage, "made": made, "removed": gone,
                         "removed_synthesis": gone_synthesis, "changed": master, "cells": stage_cells.get(stage, "")})
    out += table(["Stage", "Added", "Names again", "Physical", "Removed", "Of synthesis", "Master changed", "Log cells"], rows)
    out.append("")
    out.append("Added leaves out physical cells, and Names again counts those of its cells that carry the name of")
    out.append("a cell removed earlier. Master changed counts the scan swap in 1_floorplan and sizing after it.")
    out.append("Log cells is the stage's 'area:' line, which counts every cell but taps and macros (fill comes after it).")
    out.append("")
    for stage in ECO_STAGES:
        made = {ORIGINS[kind]: added[stage, kind] for kind in ORIGINS if added[stage, kind]}
        out.append(f"ECO stage {stage}: " + (", ".join(f"{count} {label}" for label, count in made.items()) if made else "no new cell")
                   + f", {sum(count for (at, _), count in changed.items() if at == stage)} resized.")
    out.append("")

    out.append("Cross-check with the stage logs")
    out += table(["Stage", "What", "Checkpoints", "Log", "Message", "Result"], [list(row) for row in checks])
    for stage, what, count, value, message, result in checks:
        csv_rows.append({"section": "log", "name": what, "stage": stage, "made": count, "log": value, "message": message, "result": result})
    out.append("")
    out.append("Checkpoints counts the names new in the stage's checkpoint, so a cell that the same stage added")
    out.append("and removed again shows in the log alone. The logs count every resizing step, and a cell sized")
    out.append("twice or sized back counts there more than once. The antenna diodes of the log include those that the")
    out.append("router's own repair inserted between its rounds. The buffers that the setup repair inserts in its")
    out.append("last step can carry the slew repair's names (load_slew), so both kinds are compared together too.")
    out.append("")

    out.append(f"Power by group: {workload}")
    rows = []
    order = sorted(sums, key=lambda group: (not group.startswith("clock"), group != "registers", not group.startswith("logic"),
                                            group == "physical", group))
    for group in order:
        count, internal, switching, leakage = sums[group]
        label = {"macro": "macros, Liberty view", "physical": "physical only (taps, fill)"}.get(group, group)
        rows.append([label, count, milliwatts(internal), milliwatts(switching), microwatts(leakage), milliwatts(internal + switching + leakage)])
        csv_rows.append({"section": "power", "name": label, "cells": count, "internal_mw": milliwatts(internal), "switching_mw": milliwatts(switching),
                         "leakage_mw": milliwatts(leakage), "total_mw": milliwatts(internal + switching + leakage)})
    internal, switching, leakage = (sum(values[index] for _, values in power.values()) for index in range(3))
    rows.append(["table total", len(power), milliwatts(internal), milliwatts(switching), microwatts(leakage), milliwatts(table_total)])
    per_macro = ", ".join(f"{value:g} mW per {name}" for name, value in sorted(macro_mw.items()))
    rows.append([f"macros, assumed supply power ({len(macros)} macros)", "", "", "", "", milliwatts(assumed)])
    rows.append(["sign-off total", "", "", "", "", milliwatts(table_total + assumed)])
    csv_rows.append({"section": "power", "name": "table total", "cells": len(power), "internal_mw": milliwatts(internal),
                     "switching_mw": milliwatts(switching), "leakage_mw": milliwatts(leakage), "total_mw": milliwatts(table_total)})
    csv_rows.append({"section": "power", "name": "macros, assumed supply power", "cells": len(macros), "total_mw": milliwatts(assumed)})
    csv_rows.append({"section": "power", "name": "sign-off total", "total_mw": milliwatts(table_total + assumed)})
    out += table(["Group", "Cells", "Internal mW", "Switching mW", "Leakage uW", "Total mW"], rows)
    out.append("")
    out.append(f"The sign-off total ({figures_signoff['power_mw']:.2f} mW) is the sum of the per-instance table plus the assumed")
    out.append(f"supply power of the macros ({per_macro}) from the limits' [power] macro_mw, which")
    out.append("the sign-off command adds to each macro's Liberty figure. Internal, switching and leakage come from the")
    out.append("table alone, so the assumed macro power is in none of them. The clock network is every cell that a clock")
    out.append("port reaches through buffers, inverters and clock gates in the final DEF.")
    ours = {name for name in clock_cells}
    theirs = groups["clock"]
    clock_power = sum(sums[group][1] + sums[group][2] + sums[group][3] for group in sums if group.startswith("clock"))
    out.append(f"The sign-off report groups {len(theirs)} instances as clock ({figures_signoff['clock_power_mw']:.3f} mW), this trace "
               f"{len(ours)} ({clock_power * 1e3:.3f} mW), {len(ours - theirs)} only here and {len(theirs - ours)} only there.")
    out.append(f"Its other groups: sequential {figures_signoff['sequential_power_mw']:.3f} mW, combinational "
               f"{figures_signoff['combinational_power_mw']:.3f} mW, macro {figures_signoff['macro_power_mw']:.3f} mW (assumed power included).")
    out.append("")

    out.append("Register power by unit")
    rows = []
    for unit in sorted(by_unit):
        count, gated, internal, switching, leakage, gated_power = by_unit[unit]
        rows.append([unit, count, gated, milliwatts(internal), milliwatts(switching), microwatts(leakage),
                     milliwatts(internal + switching + leakage), milliwatts(gated_power)])
        csv_rows.append({"section": "registers", "name": unit, "cells": count, "gated": gated, "internal_mw": milliwatts(internal),
                         "switching_mw": milliwatts(switching), "leakage_mw": milliwatts(leakage),
                         "total_mw": milliwatts(internal + switching + leakage), "gated_mw": milliwatts(gated_power)})
    count = sum(entry[0] for entry in by_unit.values())
    gated = sum(entry[1] for entry in by_unit.values())
    parts = [sum(entry[index] for entry in by_unit.values()) for index in range(2, 6)]
    rows.append(["all registers", count, gated, milliwatts(parts[0]), milliwatts(parts[1]), microwatts(parts[2]),
                 milliwatts(parts[0] + parts[1] + parts[2]), milliwatts(parts[3])])
    out += table(["Unit", "Registers", "Gated", "Internal mW", "Switching mW", "Leakage uW", "Total mW", "Gated mW"], rows)
    out.append("")
    out.append("Register power by clock gate")
    rows = []
    for (root, gate), (count, watts) in sorted(by_gate.items()):
        rows.append([root, gate, count, milliwatts(watts), f"{1e6 * watts / count:.2f}"])
        csv_rows.append({"section": "gating", "name": gate, "stage": root, "cells": count, "total_mw": milliwatts(watts)})
    out += table(["Clock port", "Clock gate", "Registers", "Total mW", "uW per register"], rows)
    out.append("")
    out.append("A register is gated when an sdlclkp lies between its clock pin and the clock port. Lane gates are")
    out.append("merged over the lanes ([*]).")

    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as text:
        text.write("\n".join(out) + "\n")
    with open(csv_path, "w", newline="") as table_file:
        writer = csv.DictWriter(table_file, CSV_COLUMNS)
        writer.writeheader()
        writer.writerows(csv_rows)
    print("\n".join(out))
    progress(f"wrote {report_path}")


if __name__ == "__main__":
    try:
        main()
    except Unreadable as error:
        print(f"breakdown: ERROR {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"breakdown: ERROR {error}", file=sys.stderr)
        sys.exit(1)
