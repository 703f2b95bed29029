import argparse
import csv
import json
import math
import os
import re
import sys


class Failure(Exception):
    pass


POWER_FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
]

SRAM_KINDS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "wire-pair table",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "hash banks",
}

# Names that the placer's repair and the flow's own fan-out trees gave the
# cells they inserted in release 1.1. A new kind of inserted cell falls to
# combinational logic until it is added here. The digits at the end keep RTL
# names such as input_valid out.
REPAIR_NAMES = [
    ("hold", r"hold\d+"),
    ("rebuffer", r"rebuffer\d+"),
    ("load_slew", r"load_slew\d+"),
    ("max_cap", r"max_cap\d+"),
    ("fanout", r"fanout\d+"),
    ("input", r"input\d+"),
    ("output", r"output\d+"),
    ("reset_tree", r"reset_tree_(\d+_\d+|inverse)"),
    ("scan_en_tree", r"scan_en_tree_\d+"),
]
REPAIR_PATTERNS = [(prefix, re.compile(pattern + "$")) for prefix, pattern in REPAIR_NAMES]

TOLERANCE = 0.01
NO_UNIT = "flattened logic, no unit"


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = TOKEN.findall(text)

    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: a closing brace with no group open")
            stack.pop()
            position += 1
            continue
        if token in (";", ","):
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":" and position + 2 < count:
            stack[-1].attributes[token] = unquote(tokens[position + 2])
            position += 3
        elif following == "(":
            end = position + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [unquote(item) for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes[token] = args
        else:
            raise Failure(f"{path}: cannot read the Liberty statement at '{token}'")
    if len(stack) != 1:
        raise Failure(f"{path}: the file ends inside group {stack[-1].kind}")
    libraries = root.find("library")
    if not libraries:
        raise Failure(f"{path}: no library group")
    return libraries[0]


class Table:
    def __init__(self, index, values):
        self.index = index
        self.values = values

    def at(self, slew):
        if len(self.values) == 1 or not self.index:
            return self.values[0]
        points = list(zip(self.index, self.values))
        if slew <= points[0][0]:
            return points[0][1]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if slew <= x1:
                return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)
        return points[-1][1]


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def read_table(group, templates):
    values = group.attributes.get("values")
    if values is None:
        return None
    rows = [numbers(row) for row in values]
    series = rows[0] if len(rows) == 1 else [row[0] for row in rows]
    index = group.attributes.get("index_1")
    if index is None:
        template = templates.get(group.args[0] if group.args else "", {})
        index = template.get("index_1")
    index = numbers(index[0]) if index else []
    if index and len(index) != len(series):
        index = []
    return Table(index, series)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = []
        self.storage = None
        self.storage_output = None
        self.clock_gate = False
        self.macro = False
        self.clock_power = {}


def unit_scale(text, units):
    match = re.match(r"\s*([0-9.eE+-]+)\s*([A-Za-z]+)", text)
    if not match or match[2].lower() not in units:
        raise Failure(f"unknown Liberty unit '{text}'")
    return float(match[1]) * units[match[2].lower()]


def read_library(path, with_power=False):
    library = parse_liberty(path)
    templates = {group.args[0]: group.attributes for group in library.groups
                 if group.kind.endswith("_template") and group.args}
    energy = None
    if with_power:
        capacitance = library.attributes.get("capacitive_load_unit")
        voltage = library.attributes.get("voltage_unit")
        if not capacitance or not voltage:
            raise Failure(f"{path}: no capacitive_load_unit or voltage_unit")
        farads = unit_scale(" ".join(capacitance), {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9})
        volts = unit_scale(voltage, {"v": 1.0, "mv": 1e-3})
        energy = farads * volts * volts

    cells = {}
    for group in library.find("cell"):
        cell = Cell(group.args[0])
        cell.macro = bool(group.find("memory")) or group.attributes.get("is_macro_cell") == "true"
        cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
        for kind in ("ff", "latch"):
            for storage in group.find(kind):
                cell.storage = kind
                cell.storage_output = storage.args[0] if storage.args else None
        pins = [(pin, None) for pin in group.find("pin")]
        for bus in group.find("bus"):
            cell.directions[bus.args[0]] = bus.attributes.get("direction")
            pins += [(pin, bus.attributes.get("direction")) for pin in bus.find("pin")]
        for pin, inherited in pins:
            for name in pin.args:
                cell.directions[name] = pin.attributes.get("direction", inherited)
                if "function" in pin.attributes:
                    cell.functions[name] = pin.attributes["function"]
                if pin.attributes.get("clock") == "true":
                    cell.clock_pins.append(name)
                    if with_power:
                        cell.clock_power[name] = clock_pin_power(pin, templates)
        cells[cell.name] = cell
    return cells, energy


def clock_pin_power(pin, templates):
    tables = []
    for power in pin.find("internal_power"):
        if power.attributes.get("related_pin"):
            continue
        rise = [read_table(table, templates) for table in power.find("rise_power")]
        fall = [read_table(table, templates) for table in power.find("fall_power")]
        if rise and fall and rise[0] and fall[0]:
            tables.append((power.attributes.get("when"), rise[0], fall[0]))
    conditional = [entry for entry in tables if entry[0]]
    return conditional or tables


def cycle_energy(tables, slew):
    if not tables:
        return 0.0
    return sum(rise.at(slew) + fall.at(slew) for _, rise, fall in tables) / len(tables)


def first_slew(tables):
    for _, rise, fall in tables:
        for table in (rise, fall):
            if table.index:
                return table.index[0]
    return 0.0


# SIGN-OFF FILES

def require_file(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def read_report(path):
    try:
        with open(require_file(path)) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    for key in POWER_FIGURES + ["workload_ns"]:
        value = figures.get(key)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path}: figure {key} is missing or not a number")
    notes = []
    for check in report.get("checks", {}).values():
        if isinstance(check, dict):
            notes += [note for note in check.get("notes", []) if isinstance(note, str)]
    return report, figures, notes


def read_power_libraries(path):
    with open(require_file(path)) as handle:
        text = handle.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]\s*$", text, re.M)
    if not match:
        raise Failure(f"{path} names no Liberty files")
    return re.findall(r'"([^"]*)"', match[1])


INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    with open(require_file(path), newline="") as handle:
        text = handle.read()
    if not text:
        raise Failure(f"{path} is empty")
    if not text.endswith("\n"):
        raise Failure(f"{path} ends in the middle of a line (truncated)")
    lines = text[:-1].split("\n")
    if lines[0].split("\t") != INSTANCE_HEADER:
        raise Failure(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: {len(fields)} columns, 6 expected")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Failure(f"{path}:{number}: empty instance or cell name")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: a power column is not a number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise Failure(f"{path}:{number}: a power column is not finite")
        if abs(total - internal - switching - leakage) > 1e-6 * abs(total) + 1e-15:
            raise Failure(f"{path}:{number}: total_w is not the sum of its parts")
        if name in rows:
            raise Failure(f"{path}:{number}: instance {name} is listed twice")
        rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    depth = 0
    with open(require_file(path)) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.rstrip("\n")
            # The file ends with the loop that hands the table to the timer.
            if depth or text.startswith("foreach "):
                depth += text.count("{") - text.count("}")
                if depth < 0:
                    raise Failure(f"{path}:{number}: unbalanced braces")
                continue
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse '{text[:80]}'")
            pin = re.sub(r"\\(.)", r"\1", match[1])
            try:
                rate, probability = float(match[2]), float(match[3])
            except ValueError:
                raise Failure(f"{path}:{number}: activity of {pin} is not a number")
            if not (math.isfinite(rate) and rate >= 0 and 0 <= probability <= 1):
                raise Failure(f"{path}:{number}: activity of {pin} is out of range")
            if pin in activity:
                raise Failure(f"{path}:{number}: {pin} is set twice")
            activity[pin] = (rate, probability)
    if depth:
        raise Failure(f"{path} ends inside a block")
    if not activity:
        raise Failure(f"{path} sets no activity")
    return activity


def read_signoff_groups(path):
    groups = {}
    clocks = []
    if not os.path.isfile(path):
        return None, clocks
    with open(path) as handle:
        for line in handle:
            fields = line.split(" ", 2)
            if fields[0] == "GROUP" and len(fields) == 3:
                groups.setdefault(fields[2].strip(), fields[1])
            elif fields[0] == "CLOCK" and len(line.split()) == 4:
                _, source, period, registers = line.split()
                clocks.append((source, float(period), int(registers)))
    return groups, clocks


# DEF

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    components = {}
    clock_nets = {}
    declared = {}
    nets = 0
    section = None
    net = None
    connections = []
    open_list = False
    clock = False

    def finish():
        if net is not None and clock:
            clock_nets[net] = connections

    with open(require_file(path)) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"(COMPONENTS|NETS) (\d+) ;", text)
                if match:
                    section = match[1]
                    declared[section] = int(match[2])
                continue
            if text.startswith("END " + section):
                if section == "NETS":
                    finish()
                section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    components[plain(fields[1])] = fields[2]
                continue
            if text.startswith("- "):
                finish()
                nets += 1
                net = plain(text.split()[1])
                connections = []
                open_list = True
                clock = False
                text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
            if open_list:
                head = text.split("+", 1)[0]
                connections += [(plain(inst), plain(pin)) for inst, pin in CONNECTION.findall(head)]
                if "+" in text or text.endswith(";"):
                    open_list = False
            if "+ USE CLOCK" in text:
                clock = True

    for key, found in (("COMPONENTS", len(components)), ("NETS", nets)):
        if key not in declared:
            raise Failure(f"{path} has no {key} section")
        if declared[key] != found:
            raise Failure(f"{path} declares {declared[key]} {key.lower()} and holds {found}")
    return components, clock_nets


# REPORT

class Report:
    def __init__(self):
        self.lines = []
        self.cells = []

    def say(self, *lines):
        self.lines += lines

    def table(self, name, headers, rows):
        self.cells += [(name, row[0], header, value) for row in rows
                       for header, value in zip(headers[1:], row[1:])]
        text = [[str(header) for header in headers]] + [[cell_text(value) for value in row] for row in rows]
        widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
        for number, row in enumerate(text):
            self.lines.append("  ".join(
                value.ljust(widths[column]) if column == 0 else value.rjust(widths[column])
                for column, value in enumerate(row)).rstrip())
            if number == 0:
                self.lines.append("  ".join("-" * width for width in widths))
        self.lines.append("")


def cell_text(value):
    if value is None:
        return "--"
    if isinstance(value, float):
        return f"{value:.3f}".replace("-0.000", "0.000")
    return str(value)


def signed(value):
    return None if value is None else f"{value:+.3f}".replace("-0.000", "+0.000")


def milli(watts):
    return None if watts is None else watts * 1e3


def micro(watts):
    return None if watts is None else watts * 1e6


def family(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    return match[0] if match else name


def unit_of(name, group, register):
    if "." in name:
        return name.split(".", 1)[0]
    if group in ("sram", "partitions"):
        return name
    if register or "$" in name:
        return None
    return NO_UNIT


def second_level(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


# BREAKDOWN

GROUP_ORDER = [
    ("sram", "SRAM macros"),
    ("partitions", "Partitions (sign-off's figure)"),
    ("clock_gates", "Clock gates"),
    ("clock_buffers", "Clock buffers and inverters"),
    ("register_clock", "Register clock pins (estimate)"),
    ("register_other", "Registers otherwise"),
    ("repair", "Repair and hold buffers"),
    ("combinational", "Combinational logic"),
    ("physical", "Physical cells (fill, decap, antenna)"),
]
GROUP_NAMES = dict(GROUP_ORDER)
SHORT_NAMES = {
    "sram": "SRAM", "partitions": "partit", "clock_gates": "ck gate", "clock_buffers": "ck buf",
    "register_clock": "reg CLK", "register_other": "reg oth", "repair": "repair",
    "combinational": "comb",
}
SIGNOFF_GROUPS = {
    "clock_power_mw": ("clock_gates", "clock_buffers"),
    "sequential_power_mw": ("register_clock", "register_other"),
    "combinational_power_mw": ("repair", "combinational", "physical"),
    "macro_power_mw": ("sram", "partitions"),
}
OUR_SIGNOFF_GROUP = {group: figure.split("_power")[0] for figure, groups in SIGNOFF_GROUPS.items()
                     for group in groups}


def breakdown(args, report):
    signoff = args.signoff
    report_path = os.path.join(signoff, "report.json")
    instances_path = os.path.join(signoff, "power", "instances.tsv")
    power_tcl = os.path.join(signoff, "power", "power.tcl")
    activity_path = os.path.join(signoff, "activity", "activity.tcl")
    clocks_log = os.path.join(signoff, "power", "clocks.log")

    _, figures, notes = read_report(report_path)
    libraries = read_power_libraries(power_tcl)
    if os.path.basename(args.liberty) not in [os.path.basename(path) for path in libraries]:
        raise Failure(f"{power_tcl} does not name {os.path.basename(args.liberty)}")
    rows = read_instances(instances_path)
    activity = read_activity(activity_path)
    cells, energy_unit = read_library(require_file(args.liberty), with_power=True)
    standard = set(cells)
    for path in libraries:
        if os.path.basename(path) == os.path.basename(args.liberty):
            continue
        # A moved sign-off folder still holds its own copies of the macro views.
        if not os.path.isfile(path):
            path = os.path.join(signoff, "power", os.path.basename(path))
        extra, _ = read_library(require_file(path))
        for name, cell in extra.items():
            cell.macro = True
            cells.setdefault(name, cell)
    components, clock_nets = read_def(args.def_file)
    signoff_groups, signoff_clocks = read_signoff_groups(clocks_log)

    missing = [name for name in components if name not in rows]
    extra_rows = [name for name in rows if name not in components]
    if missing or extra_rows:
        first = (missing + extra_rows)[0]
        raise Failure(f"instances.tsv and the DEF differ: {len(missing)} components of the DEF are not in the "
                      f"table and {len(extra_rows)} rows are not in the DEF (first {first})")
    for name, (cell, *_) in rows.items():
        if components[name] != cell:
            raise Failure(f"{name} is {cell} in instances.tsv and {components[name]} in the DEF")

    # Clock network from the DEF
    drivers = {}
    clock_inputs = {}
    pin_on_clock = {}
    for net, connections in clock_nets.items():
        found = []
        for inst, pin in connections:
            if inst == "PIN":
                found.append((None, pin))
                continue
            if inst not in components:
                raise Failure(f"clock net {net} names unknown instance {inst}")
            cell = cells.get(components[inst])
            direction = None
            if cell:
                direction = cell.directions.get(pin) or cell.directions.get(re.sub(r"\[\d+\]$", "", pin))
            if direction is None:
                raise Failure(f"no Liberty view gives the direction of {components[inst]}/{pin} on clock net {net}")
            if direction == "output":
                found.append((inst, pin))
            else:
                clock_inputs.setdefault(inst, net)
                pin_on_clock[(inst, pin)] = net
        if len(found) != 1:
            raise Failure(f"clock net {net} has {len(found)} drivers")
        drivers[net] = found[0]
    clock_instances = {inst for inst, _ in drivers.values() if inst}

    # Register clock pin energy
    registers = {name for name, row in rows.items()
                 if row[0] in cells and cells[row[0]].storage and row[0] in standard}
    if registers and not clock_nets:
        raise Failure(f"{args.def_file} marks no net USE CLOCK, so its clock network is unknown")
    register_cells = sorted({rows[name][0] for name in registers})
    slews = {}
    for cell_name in register_cells:
        cell = cells[cell_name]
        if not cell.clock_pins or not cell.clock_power.get(cell.clock_pins[0]):
            raise Failure(f"Liberty cell {cell_name} has no clock pin power")
        slews[cell_name] = first_slew(cell.clock_power[cell.clock_pins[0]])
    clock_slew = figures.get("clock_slew_ps")
    if isinstance(clock_slew, bool) or not isinstance(clock_slew, (int, float)) or clock_slew <= 0:
        clock_slew = None

    # Groups
    totals = {}
    unit_cells = {}
    second_cells = {}
    repair_counts = {prefix: 0 for prefix, _ in REPAIR_NAMES}
    clock_rates = {}
    estimate_at_signoff_slew = 0.0
    unknown_cells = set()

    def add(group, values):
        entry = totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
        entry[0] += 1
        for column, value in enumerate(values):
            entry[column + 1] += value

    sram_rows = 0.0
    partition_names = []
    group_of = {}
    for name, (cell_name, internal, switching, leakage, total) in rows.items():
        cell = cells.get(cell_name)
        values = (internal, switching, leakage, total)
        register = name in registers
        if cell is None and total == 0:
            group = "physical"
        elif cell is None:
            unknown_cells.add(cell_name)
            continue
        elif cell_name not in standard or cell.macro:
            if cell_name.startswith("RM_IHPSG13_"):
                group = "sram"
                sram_rows += total
                add(("sram", cell_name), values)
            else:
                group = "partitions"
                partition_names.append(name)
        elif name in clock_instances:
            group = "clock_gates" if cell.clock_gate else "clock_buffers"
        elif register:
            clock_pin = cell.clock_pins[0]
            # Sign-off keys the activity by instance and pin joined with a dot, not a slash.
            key = f"{name}.{clock_pin}"
            if key not in activity:
                raise Failure(f"no activity for register clock pin {key}")
            rate = activity[key][0]
            clock_rates[name] = rate
            tables = cell.clock_power[clock_pin]
            estimate = cycle_energy(tables, slews[cell_name]) * energy_unit * rate / 2
            if clock_slew is not None:
                estimate_at_signoff_slew += cycle_energy(tables, clock_slew / 1000) * energy_unit * rate / 2
            group = "register"
            add("register_clock", (estimate, 0.0, 0.0, estimate))
            add("register_other", (internal - estimate, switching, leakage, total - estimate))
        elif "output" not in cell.directions.values():
            group = "physical"
        else:
            group = "combinational"
            for prefix, pattern in REPAIR_PATTERNS:
                if pattern.match(name):
                    group = "repair"
                    repair_counts[prefix] += 1
                    break
        group_of[name] = group
        if group not in ("register", "sram", "partitions"):
            add(group, values)

        if group == "physical":
            continue
        unit = unit_of(name, group, register)
        second = second_level(name) if unit and unit != NO_UNIT and "[" in unit else None
        if group == "register":
            parts = [("register_clock", estimate), ("register_other", total - estimate)]
        else:
            parts = [(group, total)]
        for table, key in ((unit_cells, unit), (second_cells, second)):
            if key is None and table is second_cells:
                continue
            entry = table.setdefault(key, {})
            for part, watts in parts:
                entry[part] = entry.get(part, 0.0) + watts
            entry["leakage"] = entry.get("leakage", 0.0) + leakage
    if unknown_cells:
        raise Failure(f"cells with power and no Liberty view: {' '.join(sorted(unknown_cells))}")

    # Partitions take sign-off's macro figure less the SRAMs' own rows
    partition_watts = 0.0
    partition_rows = sum(rows[name][4] for name in partition_names)
    partition_note = None
    if partition_names:
        partition_watts = figures["macro_power_mw"] * 1e-3 - sram_rows
        totals["partitions"] = [len(partition_names), None, None, None, partition_watts]
        for name in partition_names:
            unit_cells[name] = {"partitions": partition_watts / len(partition_names)}
        for note in notes:
            match = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
            if match:
                partition_note = (match[1], float(match[2]), note)

    sram_totals = {key: value for key, value in totals.items() if isinstance(key, tuple)}
    if sram_totals:
        totals["sram"] = [sum(entry[column] for entry in sram_totals.values()) for column in range(5)]

    def group_sum(group, column=4):
        entry = totals.get(group)
        return 0.0 if entry is None or entry[column] is None else entry[column]

    columns = [sum(row[column] for row in rows.values()) for column in range(1, 5)]
    instance_total = columns[3] - partition_rows + partition_watts

    # HEADER
    level = args.level
    report.say(
        f"Power breakdown of {level}",
        "",
        f"Sign-off folder   {signoff}",
        f"DEF               {args.def_file}",
        f"Liberty           {args.liberty}",
        f"Libraries read by sign-off's power check: {', '.join(os.path.basename(path) for path in libraries)}",
        "",
        "The figures are sign-off's instance power at the typical corner (1.20 V, 25 C) over the",
        f"workload run of {figures['workload_ns']:.3f} ns, as listed in power/instances.tsv "
        f"({len(rows)} leaf instances).",
        "They are only grouped here, except for the register clock pin split, which is an estimate.",
        "",
    )

    # GROUPS
    report.say("GROUPS (mW, leakage in uW)", "")
    group_rows = []
    for group, title in GROUP_ORDER:
        if group == "sram":
            for (_, cell_name), entry in sorted(sram_totals.items()):
                kind = SRAM_KINDS.get(cell_name, "other SRAM")
                group_rows.append([f"SRAM {kind} ({cell_name})", entry[0], milli(entry[1]), milli(entry[2]),
                                   micro(entry[3]), milli(entry[4])])
            continue
        entry = totals.get(group)
        if entry is None:
            continue
        group_rows.append([title, entry[0], milli(entry[1]), milli(entry[2]), micro(entry[3]), milli(entry[4])])
    group_rows.append(["Total", len(rows), milli(columns[0]), milli(columns[1]), micro(columns[2]),
                       milli(instance_total)])
    report.table("groups", ["group", "instances", "internal", "switching", "leakage uW", "total"], group_rows)
    report.say("Every register is counted in both register rows.")
    if partition_names:
        report.say(
            f"The {len(partition_names)} partition instances ({rows[partition_names[0]][0]}) carry "
            f"{milli(partition_rows):.3f} mW in instances.tsv, because sign-off",
            "adds each partition's own run as macro power instead. Their row is therefore",
            f"macro_power_mw ({figures['macro_power_mw']:.3f} mW) less the SRAM macros' rows "
            f"({milli(sram_rows):.3f} mW),",
            "so the macro comparison below agrees by construction. Sign-off's note on the partitions",
            "is checked instead.",
        )
        if partition_note:
            report.say(f"The note reads \"{partition_note[2]}\".")
        report.say("")

    # COMPARISON
    ours = {
        "power_mw": instance_total,
        "internal_power_mw": columns[0],
        "switching_power_mw": columns[1],
        "leakage_power_mw": columns[2],
    }
    for figure, groups in SIGNOFF_GROUPS.items():
        ours[figure] = sum(group_sum(group) for group in groups)
    origin = {
        "power_mw": "every row" + (" and the partitions" if partition_names else ""),
        "internal_power_mw": "internal_w column",
        "switching_power_mw": "switching_w column",
        "leakage_power_mw": "leakage_w column",
        "clock_power_mw": "clock gates, buffers and inverters",
        "sequential_power_mw": "registers (clock pins and otherwise)",
        "combinational_power_mw": "repair, combinational, physical",
        "macro_power_mw": "SRAM macros" + (" and partitions" if partition_names else ""),
    }
    power = figures["power_mw"]
    report.say("COMPARISON WITH SIGN-OFF (mW, difference in % of the figure and of power_mw)", "")
    comparison_rows = []
    failures = []
    for figure in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                   "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"]:
        theirs = figures[figure]
        mine = ours[figure] * 1e3
        difference = mine - theirs
        of_figure = 100 * difference / theirs if theirs else (0.0 if difference == 0 else None)
        of_power = 100 * difference / power if power else None
        comparison_rows.append([figure, theirs, mine, difference, signed(of_figure), signed(of_power),
                                origin[figure]])
        if power == 0 or abs(difference) > TOLERANCE * abs(power):
            failures.append((figure, difference))
    report.table("comparison", ["figure", "sign-off", "ours", "difference", "% figure", "% power", "ours from"],
                 comparison_rows)

    # Classification against sign-off's own group list
    if signoff_groups is None:
        report.say("Sign-off's group list (power/clocks.log) is not in the folder, so the instance groups",
                   "were not compared one by one.", "")
    else:
        moved = {}
        for name, group in group_of.items():
            if group in ("sram", "partitions") or (group == "physical" and rows[name][4] == 0):
                continue
            mine = "sequential" if group == "register" else OUR_SIGNOFF_GROUP[group]
            theirs = signoff_groups.get(name, "combinational")
            if mine != theirs:
                key = (mine, theirs, family(name))
                entry = moved.setdefault(key, [0, 0.0])
                entry[0] += 1
                entry[1] += rows[name][4]
        if moved:
            report.say("Sign-off's own group list (power/clocks.log) puts these instances in another group.",
                       "Its timer counts a cell as clock network when one of its outputs carries a clock,",
                       "while this script takes the drivers of the DEF's USE CLOCK nets.", "")
            report.table("moved", ["ours -> sign-off", "family", "instances", "mW"],
                         [[f"{mine} -> {theirs}", name, count, milli(watts)]
                          for (mine, theirs, name), (count, watts) in sorted(moved.items())])
        else:
            report.say("Each instance lands in the same sign-off group as in sign-off's own list",
                       f"(power/clocks.log, {len(signoff_groups)} instances listed as clock or sequential).", "")

    # CLOCK NETWORK
    report.say("CLOCK NETWORK BY NAME (instances driving USE CLOCK nets of the DEF)", "")
    families = {}
    for name in clock_instances:
        cell = cells[rows[name][0]]
        key = "clock gates" if cell.clock_gate else family(name)
        entry = families.setdefault(key, [0, 0.0, 0.0, set()])
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2] += rows[name][3]
        entry[3].add(rows[name][0].replace("sg13g2_", ""))
    report.table("clock_network", ["name", "instances", "mW", "leakage uW", "cells"],
                 [[key, entry[0], milli(entry[1]), micro(entry[2]), " ".join(sorted(entry[3]))]
                  for key, entry in sorted(families.items(), key=lambda item: -item[1][1])])
    report.say(f"{len(clock_nets)} USE CLOCK nets, each with one driver.", "")

    # REGISTER CLOCK PINS
    report.say("REGISTER CLOCK PINS (estimate)", "")
    estimate_rows = []
    for cell_name in register_cells:
        cell = cells[cell_name]
        names = [name for name in registers if rows[name][0] == cell_name]
        tables = cell.clock_power[cell.clock_pins[0]]
        joules = cycle_energy(tables, slews[cell_name]) * energy_unit
        rate = sum(clock_rates[name] for name in names) / len(names)
        watts = sum(joules * clock_rates[name] / 2 for name in names)
        own = sum(rows[name][4] for name in names)
        estimate_rows.append([cell_name, len(names), cell.storage, cell.clock_pins[0], len(tables),
                              joules * 1e15, rate / 2 / 1e6, milli(watts), milli(own)])
    report.table("register_clock", ["cell", "registers", "kind", "clock pin", "when", "fJ/cycle",
                                    "mean MHz", "estimate mW", "register mW"], estimate_rows)
    first = sorted(set(slews.values()))
    report.say(
        "A register's clock pin costs the Liberty internal_power of its clock pin (rise plus fall, the",
        "mean over the groups with a when condition) once per cycle, and its cycles are the pin's",
        "transitions per second in activity.tcl over 2. The Q pin's internal_power related to CLK is left",
        "in 'registers otherwise', because it is paid only when Q changes.",
        f"The tables are read at their first slew ({', '.join(f'{slew * 1000:.1f}' for slew in first)} ps).",
    )
    if clock_slew is not None and registers:
        report.say(f"At sign-off's clock_slew_ps ({clock_slew:.1f} ps) the estimate would be "
                   f"{milli(estimate_at_signoff_slew):.4g} mW instead of {milli(group_sum('register_clock')):.4g} mW.")
    report.say("")

    # REPAIR NAMES
    report.say("REPAIR AND HOLD BUFFER NAMES (instance name, no hierarchy, not on a clock net)", "")
    report.table("repair_names", ["pattern", "instances"],
                 [[pattern, repair_counts[prefix]] for prefix, pattern in REPAIR_NAMES])
    report.say("The reset_tree and scan_en_tree buffers are the flow's own fan-out trees. Cells named",
               "remapN are logic gates of many functions rather than buffers, so they stay combinational.", "")

    # UNITS
    unit_groups = [group for group, _ in GROUP_ORDER if group != "physical"
                   and any(group in entry for entry in unit_cells.values())]
    own_name = f"{level} (own registers)"

    def unit_rows(table, order):
        result = []
        for key in order:
            entry = table[key]
            result.append([own_name if key is None else key]
                          + [milli(entry.get(group, 0.0)) for group in unit_groups]
                          + [milli(sum(entry.get(group, 0.0) for group in unit_groups)),
                             micro(entry.get("leakage", 0.0))])
        return result

    def unit_key(key):
        if key is None:
            return (0, "")
        if key == NO_UNIT:
            return (2, "")
        return (1, re.sub(r"\d+", lambda match: match[0].zfill(6), key))

    headers = [SHORT_NAMES[group] for group in unit_groups] + ["total", "leak uW"]
    report.say("BY UNIT (mW)", "")
    rows_units = unit_rows(unit_cells, sorted(unit_cells, key=unit_key))
    rows_units.append(["Total"] + [milli(sum(entry.get(group, 0.0) for entry in unit_cells.values()))
                                   for group in unit_groups]
                      + [milli(sum(sum(entry.get(group, 0.0) for group in unit_groups)
                                   for entry in unit_cells.values())),
                         micro(sum(entry.get("leakage", 0.0) for entry in unit_cells.values()))])
    report.table("units", ["unit"] + headers, rows_units)
    report.say(
        "A unit is the first component of the instance name. Registers at the level itself keep names",
        f"without a hierarchy ('{own_name}'). The netlist is flattened, so logic",
        f"cells and the cells the flow inserted carry no unit ('{NO_UNIT}').",
        "Physical cells are left out. The columns are:",
        *[f"  {SHORT_NAMES[group]:8} {GROUP_NAMES[group]}" for group in unit_groups],
        "")
    if second_cells:
        report.say("LANES, BANKS AND OTHER GENERATED UNITS BY SECOND LEVEL (mW)", "")
        report.table("second_level", ["instance"] + headers,
                     unit_rows(second_cells, sorted(second_cells, key=unit_key)))

    # ACTIVITY RECORD
    full_rate = None
    clock_port = None
    for net, (inst, pin) in drivers.items():
        if inst is None:
            clock_port = pin
    if clock_port is None and signoff_clocks:
        clock_port = signoff_clocks[0][0]
    if clock_port and clock_port in activity:
        full_rate = activity[clock_port][0]
    elif clock_rates:
        full_rate = max(clock_rates.values())
    frequency = full_rate / 2 if full_rate else None
    cycles = figures["workload_ns"] * 1e-9 * frequency if frequency else None
    report.say("ACTIVITY RECORD", "")
    if frequency:
        report.say(f"Clock {clock_port or '(register maximum)'}: {full_rate:.6g} transitions/s, "
                   f"{frequency / 1e6:.3f} MHz ({1e9 / frequency:.3f} ns), "
                   f"{cycles:.0f} cycles in the workload.")
        for source, period, count in signoff_clocks:
            report.say(f"Sign-off's clock list: {source} at {period * 1e9:.3f} ns, {count} registers "
                       "(its timer counts the macros among them).")
        report.say("")

    valid_rows = []
    for name in sorted(name for name in registers if "valid" in name):
        cell = cells[rows[name][0]]
        output = next((pin for pin, function in cell.functions.items()
                       if function.strip("() ") == cell.storage_output), None)
        key = f"{name}.{output}"
        if output is None or key not in activity:
            raise Failure(f"no activity for valid flag output {key}")
        rate, probability = activity[key]
        valid_rows.append([name, probability, rate / 1e6, rate / frequency if frequency else None,
                           probability * cycles if cycles else None])
    report.say("(a) Stage valid flags: Q high = share of the workload's cycles with a valid item in the stage", "")
    report.table("valid_flags", ["register", "share", "Mtrans/s", "trans/cycle", "valid cycles"],
                 [[row[0], f"{row[1]:.4f}", row[2], None if row[3] is None else f"{row[3]:.4f}",
                   None if row[4] is None else f"{row[4]:.0f}"] for row in valid_rows])

    port_rows = []
    for name in sorted(name for name, group in group_of.items() if group == "sram"):
        ports = [port for port in "AB" if f"{name}.{port}_CLK" in activity]
        if not ports:
            raise Failure(f"no clock pin activity for SRAM {name}")
        for port in ports:
            values = {}
            for pin in ("MEN", "WEN", "REN", "CLK"):
                key = f"{name}.{port}_{pin}"
                if key not in activity:
                    raise Failure(f"no activity for SRAM pin {key}")
                values[pin] = activity[key]
            clock_frequency = values["CLK"][0] / 2
            port_rows.append([f"{name} {port}", SRAM_KINDS.get(rows[name][0], rows[name][0]),
                              f"{values['MEN'][1]:.4f}", f"{values['WEN'][1]:.4f}", f"{values['REN'][1]:.4f}",
                              clock_frequency / 1e6, values["MEN"][1] * clock_frequency / 1e6])
    if not port_rows:
        report.say("(b) SRAM ports: there is no SRAM macro at this level.", "")
    else:
        report.say("(b) SRAM ports: share of time each enable is high, clock rate, and accesses per second",
                   "    taken as MEN high share times clock cycles per second", "")
        report.table("sram_ports", ["port", "kind", "MEN", "WEN", "REN", "CLK MHz", "Maccess/s"], port_rows)

    if clock_rates and full_rate:
        ungated = [name for name, rate in clock_rates.items() if rate >= 0.999 * full_rate]
        slower = [name for name in clock_rates if name not in set(ungated)]

        def behind_gate(name):
            cell = cells[rows[name][0]]
            net = pin_on_clock.get((name, cell.clock_pins[0]))
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                inst, _ = drivers[net]
                if inst is None:
                    return False
                if cells[rows[inst][0]].clock_gate:
                    return True
                net = clock_inputs.get(inst)
            return False

        gated_layout = sum(1 for name in clock_rates if behind_gate(name))
        off_clock = sum(1 for name in clock_rates
                        if (name, cells[rows[name][0]].clock_pins[0]) not in pin_on_clock)
        count = len(clock_rates)
        report.say("(c) Register clock pins", "")
        report.table("register_clock_rates", ["clock pin rate", "registers", "share", "mean MHz"], [
            ["full clock rate (ungated)", len(ungated), f"{len(ungated) / count:.4f}",
             sum(clock_rates[name] for name in ungated) / 2e6 / len(ungated) if ungated else None],
            ["below the clock rate (gated)", len(slower), f"{len(slower) / count:.4f}",
             sum(clock_rates[name] for name in slower) / 2e6 / len(slower) if slower else None],
        ])
        report.say(f"In the DEF, {gated_layout} of the {count} registers sit behind a clock gate"
                   + (f" and {off_clock} have their clock pin on no USE CLOCK net." if off_clock else "."), "")

    # CHECKS
    report.say("CHECKS", "")
    problems = []
    for figure, difference in failures:
        problems.append(f"{figure} differs from sign-off by {difference:+.3f} mW, more than 1% of power_mw")
    if partition_names:
        if partition_note is None:
            problems.append("report.json has no note giving the partitions' own run power")
        else:
            expected = partition_note[1] * len(partition_names) * 1e-3
            slack = 0.005e-3 * len(partition_names) + 1e-9
            if abs(group_sum("partitions") - expected) > slack:
                problems.append(f"partitions sum to {milli(group_sum('partitions')):.3f} mW, the note gives "
                                f"{len(partition_names)} x {partition_note[1]} mW")
            else:
                report.say(f"ok  partitions: {len(partition_names)} x {partition_note[1]} mW as sign-off's note")
    report.say(f"ok  instances.tsv and the DEF list the same {len(rows)} instances and cells",
               f"ok  {len(registers)} registers, each with clock pin activity",
               f"ok  {len(clock_nets)} USE CLOCK nets, each with exactly one driver")
    for figure in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]:
        if figure not in dict(failures):
            report.say(f"ok  {figure} agrees within 1% of power_mw")
    report.say("")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Groups sign-off's instance power of one level.")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    report = Report()
    try:
        problems = breakdown(args, report)
    except Failure as failure:
        problems = [str(failure)]
    except (OSError, UnicodeDecodeError) as error:
        problems = [f"cannot read input: {error}"]
    except Exception as error:
        problems = [f"{type(error).__name__}: {error}"]
    verdicts = [f"POWER BREAKDOWN FAIL: {problem}" for problem in problems] or ["POWER BREAKDOWN PASS"]
    report.say(*verdicts)

    text = "\n".join(report.lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["table", "row", "column", "value"])
            writer.writerows(report.cells)
            writer.writerows(["verdict", "", "", verdict] for verdict in verdicts)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
