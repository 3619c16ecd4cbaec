#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import json
import re
import sys
import tomllib
from collections import Counter
from pathlib import Path

MACRO_GROUPS = (
    ("state macros, 256x256", "fakeram7_256x256", ""),
    ("luma macros, 128x64", "fakeregfile_128x64", "u_line_buffer.u_line_"),
    ("color macros, 128x64", "fakeregfile_128x64", "u_color_delay.u_color_"),
)
ENABLES = {"fakeram7_256x256": ("ce_in",), "fakeregfile_128x64": ("ren_in", "wen_in")}
CELL_CLASSES = ("flops", "latches", "clock gates", "clock tree", "hold buffers", "other buffers", "logic",
                "tie cells")
PHYSICAL_CLASS = "fill, tap, decap"
HOLD_CLASSES = ("scan input", "data input", "macro input", "logic input", "output port", "other")
FLAVORS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
HOLD_NAME = re.compile(r"^hold\d+$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CHAIN_HEADER = ["chain", "position", "instance", "domain", "cell"]


def fail(path, line, text):
    where = f"{path}:{line}" if line else f"{path}"
    sys.exit(f"FAIL power-breakdown: {where}: {text}")


def lines_of(path):
    try:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            yield from enumerate(handle, 1)
    except OSError as error:
        fail(path, 0, f"cannot read ({error.strerror or error})")


def number(text, path, line, what):
    try:
        value = float(text)
    except ValueError:
        fail(path, line, f"{what} is not a number: {text!r}")
    if value != value or abs(value) == float("inf"):
        fail(path, line, f"{what} is not a number: {text!r}")
    return value


# liberty

class Cell:
    def __init__(self, name, path, line):
        self.name = name
        self.where = (path, line)
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.kind = "logic"
        self.energy = {}
        self.energy_pj = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_kind(self):
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.kind != "logic":
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None

    def is_tie(self):
        outputs = self.outputs()
        return not self.inputs() and len(outputs) == 1 and self.functions.get(outputs[0], "").strip("() ") in ("0", "1")

    def pin_direction(self, pin):
        return self.directions.get(pin, self.directions.get(re.sub(r"\[\d+\]$", "", pin)))


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
CAPACITANCE_UNIT = re.compile(r'^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*"?(\w+)"?\s*\)')
PICOFARADS = {"ff": 1e-3, "pf": 1.0}


def without_comments(line, in_comment):
    kept = []
    while line:
        if in_comment:
            end = line.find("*/")
            line = "" if end < 0 else line[end + 2:]
            in_comment = end < 0
        else:
            start = line.find("/*")
            kept.append(line if start < 0 else line[:start])
            line = "" if start < 0 else line[start + 2:]
            in_comment = start >= 0
    return "".join(kept), in_comment


def read_liberty(path, cells):
    depth = 0
    cell = pin = None
    power_group, power_text = None, []
    in_comment = False
    volts = picofarads = None
    for line_number, line in lines_of(path):
        if in_comment or "/*" in line:
            line, in_comment = without_comments(line, in_comment)
        found = GROUP.match(line) if "{" in line else None
        attribute = ATTRIBUTE.match(line) if not found and ":" in line else None
        if found:
            group, name = found.groups()
            if depth == 1 and group == "cell":
                if name in cells:
                    fail(path, line_number, f"cell {name} is also in {cells[name].where[0]}")
                cell = cells[name] = Cell(name, path, line_number)
            elif depth == 2 and cell and group in ("pin", "bus"):
                pin = name
            elif depth == 2 and cell and group == "ff":
                cell.kind = "flop"
            elif depth == 2 and cell and group == "latch" and cell.kind == "logic":
                cell.kind = "latch"
            elif depth == 2 and cell and group == "memory":
                cell.kind = "macro"
            elif depth == 4 and cell and cell.kind == "macro" and pin in cell.clock_pins \
                    and group in ("rise_power", "fall_power"):
                power_group, power_text = (group, depth), []
        elif depth == 1 and line.lstrip().startswith("capacitive_load_unit"):
            unit = CAPACITANCE_UNIT.match(line)
            if not unit or unit.group(2).lower() not in PICOFARADS:
                fail(path, line_number, "capacitive_load_unit is not read")
            picofarads = float(unit.group(1)) * PICOFARADS[unit.group(2).lower()]
        elif attribute:
            key, value = attribute.groups()
            if depth == 1 and key == "voltage_unit":
                unit = re.fullmatch(r"([\d.]+)(m?V)", value.strip())
                if not unit:
                    fail(path, line_number, f"voltage_unit {value!r} is not read")
                volts = float(unit.group(1)) * (1e-3 if unit.group(2) == "mV" else 1.0)
            elif depth == 2 and cell and key == "clock_gating_integrated_cell":
                cell.kind = "gate"
            elif depth == 3 and cell and pin is not None and key == "direction":
                if value not in ("input", "output", "inout", "internal"):
                    fail(path, line_number, f"pin {pin} of {cell.name}: direction {value!r}")
                cell.directions[pin] = value
            elif depth == 3 and cell and pin is not None and key == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif depth == 3 and cell and pin is not None and key == "function":
                cell.functions[pin] = value
        if power_group:
            power_text.append(line)

        bare = re.sub(r'"[^"]*"', "", line)
        depth += bare.count("{") - bare.count("}")
        if depth < 0:
            fail(path, line_number, "a brace closes a group that was not opened")

        # macro clock pin energy an edge
        if power_group and depth <= power_group[1]:
            values = re.search(r'values\s*\(\s*"([^"]*)"', " ".join(power_text).replace("\\", " "))
            if not values:
                fail(path, line_number, f"{power_group[0]} of {cell.name}/{pin} has no values")
            energies = {number(value, path, line_number, "energy") for value in values.group(1).split(",")}
            if len(energies) != 1:
                fail(path, line_number, f"the energy of {cell.name}/{pin} depends on the edge rate")
            cell.energy.setdefault(pin, {})[power_group[0]] = energies.pop()
            power_group = None
        if depth <= 2 and pin is not None:
            if cell and pin not in cell.directions:
                fail(path, line_number, f"pin {pin} of {cell.name} has no direction")
            pin = None
        if depth <= 1 and cell is not None:
            if cell.kind == "macro":
                if volts is None or picofarads is None:
                    fail(path, line_number, f"{cell.name}: the unit of energy is not known")
                cell.energy_pj = volts * volts * picofarads
            cell = None
    if depth != 0:
        fail(path, 0, f"{depth} groups are still open at the end")


def liberty_files(signoff, folder):
    script = signoff / "power" / "power.tcl"
    for line_number, line in lines_of(script):
        if line.startswith("set ::so::libs "):
            paths = re.findall(r'"([^"]+)"', line)
            break
    else:
        fail(script, 0, "no ::so::libs line, so the Liberty that power was computed with is not known")
    chosen = []
    for path in map(Path, paths):
        if (folder / path.name).is_file():
            chosen.append(folder / path.name)
            continue
        # sign-off reads each macro from a copy of its own that differs only in the timing types
        first = next((text for _, text in lines_of(path)), "")
        library = re.match(r"\s*library\s*\(\s*(\w+)\s*\)", first)
        if not library or not (folder / f"{library.group(1)}.lib").is_file():
            fail(script, line_number, f"{path} is not in {folder}")
        chosen.append(folder / f"{library.group(1)}.lib")
    return chosen


# layout

def read_def(path):
    components, ports, nets, declared = {}, {}, {}, {}
    section = net = None
    statement, start, connections = [], 0, []
    collecting = False
    for line_number, line in lines_of(path):
        text = line.strip()
        if section is None:
            header = re.match(r"^(COMPONENTS|PINS|NETS)\s+(\d+)\s*;", text)
            if header:
                section = header.group(1)
                declared[section] = int(header.group(2))
            continue
        if text == f"END {section}":
            section = None
            continue

        # net connections, up to the first '+' of the routing
        if section == "NETS":
            if text.startswith("- "):
                tokens = text.split()
                net, start, connections, collecting = tokens[1].replace("\\", ""), line_number, [], True
                text = " ".join(tokens[2:])
            elif net is None:
                fail(path, line_number, "a line outside a net")
            done = text.endswith(";")
            if collecting:
                part = re.split(r"(?:^|\s)\+\s", text, maxsplit=1)
                collecting = len(part) == 1 and not done
                tokens = part[0].rstrip(";").split()
                while tokens:
                    if len(tokens) < 4 or tokens[0] != "(" or tokens[3] != ")":
                        fail(path, line_number, f"net {net}: connection {' '.join(tokens[:4])!r} is not read")
                    instance = None if tokens[1] == "PIN" else tokens[1].replace("\\", "")
                    connections.append((instance, tokens[2].replace("\\", "")))
                    tokens = tokens[4:]
            if done:
                if net in nets:
                    fail(path, start, f"net {net} is named twice")
                nets[net] = connections
                net = None
            continue

        if not statement:
            start = line_number
        statement.append(text)
        if not text.endswith(";"):
            continue
        joined = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            found = re.match(r"^-\s+(\S+)\s+(\S+)(\s|;)", joined)
            if not found:
                fail(path, start, "component is not read")
            name = found.group(1).replace("\\", "")
            if name in components:
                fail(path, start, f"component {name} is named twice")
            components[name] = (found.group(2), start)
        else:
            found = re.match(r"^-\s+(\S+)\s.*\+\s*DIRECTION\s+(\w+)", joined)
            if not found:
                fail(path, start, "pin without a direction")
            ports[found.group(1).replace("\\", "")] = found.group(2)
    for section, found in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if section not in declared:
            fail(path, 0, f"no {section} section")
        if declared[section] != len(found):
            fail(path, 0, f"{section} declares {declared[section]}, and {len(found)} were read")
    return components, ports, nets


class Layout:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.components, ports, nets = read_def(path)
        self.drivers, self.loads, self.net_of = {}, {}, {}
        for master, line in self.components.values():
            if master not in cells and not PHYSICAL.match(master):
                fail(path, line, f"{master} is in no Liberty that sign-off read")
        for net, connections in nets.items():
            drivers, loads = [], []
            for instance, pin in connections:
                if instance is None:
                    if pin not in ports:
                        fail(path, 0, f"net {net}: port {pin} is not among the pins")
                    (drivers if ports[pin] == "INPUT" else loads).append((None, pin))
                    continue
                if instance not in self.components:
                    fail(path, 0, f"net {net}: {instance} is not a component")
                cell = cells.get(self.master(instance))
                direction = cell.pin_direction(pin) if cell else None
                if direction is None:
                    fail(path, self.components[instance][1], f"pin {pin} of {instance} is not in its Liberty")
                (drivers if direction == "output" else loads).append((instance, pin))
                self.net_of[(instance, pin)] = net
            self.drivers[net] = drivers
            self.loads[net] = loads

    def master(self, instance):
        return self.components[instance][0]

    def line(self, instance):
        return self.components[instance][1]

    def cell(self, instance):
        return self.cells.get(self.master(instance))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else (None, None)

    def output_net(self, instance):
        outputs = self.cell(instance).outputs()
        return self.net_of.get((instance, outputs[0])) if len(outputs) == 1 else None


# sign-off results

def read_report(signoff, definition):
    path = signoff / "report.json"
    try:
        report = json.loads(path.read_text())
        digest = hashlib.sha256(definition.read_bytes()).hexdigest()
    except (OSError, ValueError) as error:
        fail(getattr(error, "filename", None) or path, 0, f"cannot read ({error})")
    figures = report.get("figures", {})
    for key in ("power_mw", "placed_cells", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            fail(path, 0, f"no figure {key}")
    if digest not in report.get("inputs", {}).values():
        fail(definition, 0, f"this DEF is not the layout that {path} judged")
    return figures


def read_power_table(path):
    rows = {}
    for line_number, line in lines_of(path):
        fields = line.rstrip("\n").split("\t")
        if line_number == 1:
            if fields != POWER_HEADER:
                fail(path, 1, f"header is {fields}, expected {POWER_HEADER}")
            continue
        if len(fields) != len(POWER_HEADER):
            fail(path, line_number, f"{len(fields)} fields, expected {len(POWER_HEADER)}")
        name, master = fields[0], fields[1]
        values = [number(text, path, line_number, column) for text, column in zip(fields[2:], POWER_HEADER[2:])]
        if min(values) < 0:
            fail(path, line_number, "negative power")
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
            fail(path, line_number, "internal, switching and leakage do not add up to the total")
        if name in rows:
            fail(path, line_number, f"{name} is listed twice")
        rows[name] = (master, values[0], values[1], values[2], line_number)
    if not rows:
        fail(path, 0, "no instances")
    return rows


def read_activity(signoff):
    path = signoff / "activity" / "activity.tcl"
    setter = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = False
    for line_number, line in lines_of(path):
        if line.startswith("foreach "):
            trailer = True
        if trailer:
            continue
        found = setter.match(line.rstrip("\n"))
        if not found:
            fail(path, line_number, "activity line is not read")
        activity[found.group(1).replace("\\", "")] = (number(found.group(2), path, line_number, "density"),
                                                       number(found.group(3), path, line_number, "duty"))
    if not trailer or not activity:
        fail(path, 0, "the file ends before the activity is applied")
    return activity, path


def read_cycles(signoff, clock):
    path = signoff / "activity" / "run.log"
    for line_number, line in lines_of(path):
        found = re.match(rf"^SIGNOFF clock {re.escape(clock)} (\S+) (\d+)$", line.strip())
        if found:
            return number(found.group(1), path, line_number, "period"), int(found.group(2))
    fail(path, 0, f"no SIGNOFF clock line for {clock}")


def read_clock_ports(signoff):
    path = signoff / "power" / "clocks.log"
    ports = [line.split()[1] for _, line in lines_of(path) if line.startswith("CLOCK ")]
    if not ports:
        fail(path, 0, "no CLOCK lines")
    return ports


def read_macro_figures(path):
    try:
        with open(path, "rb") as handle:
            figures = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(path, 0, f"cannot read ({error})")
    if not figures:
        fail(path, 0, "no [power.macro_mw]")
    return figures


def read_chains(path, layout):
    links = []
    previous = None
    for line_number, line in lines_of(path):
        fields = line.rstrip("\n").split("\t")
        if line_number == 1:
            if fields != CHAIN_HEADER:
                fail(path, 1, f"header is {fields}, expected {CHAIN_HEADER}")
            continue
        if len(fields) != len(CHAIN_HEADER) or not fields[0].isdigit() or not fields[1].isdigit():
            fail(path, line_number, "chain row is not read")
        chain, position, instance, cell = int(fields[0]), int(fields[1]), fields[2], fields[4]
        if instance not in layout.components:
            fail(path, line_number, f"{instance} is not in the layout")
        master = layout.master(instance)
        if cell != master and not (cell == "lockup" and layout.cell(instance).kind == "latch"):
            fail(path, line_number, f"{instance} is {master} in the layout")
        same_chain = previous is not None and previous[0] == chain
        if position != (previous[1] + 1 if same_chain else 0):
            fail(path, line_number, f"chain {chain} has position {position} here")
        scan_pin = "SI" if "SI" in layout.cell(instance).directions else "D"
        links.append((line_number, previous[2] if same_chain else None, instance, scan_pin))
        previous = (chain, position, instance)
    if not links:
        fail(path, 0, "no chains")
    return links


# classes

def trace_clocks(layout, clock_ports):
    tree, gates, sinks, stray = set(), set(), {}, []
    pending = []
    for port in clock_ports:
        nets = [net for net, drivers in layout.drivers.items() if (None, port) in drivers]
        if len(nets) != 1:
            fail(layout.path, 0, f"clock port {port} drives {len(nets)} nets")
        pending.append((nets[0], port, False))
    seen = set()
    while pending:
        net, clock, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = layout.driver(net)[0]
        for instance, pin in layout.loads[net]:
            cell = layout.cell(instance) if instance else None
            if cell is None:
                stray.append(f"port {pin}")
            elif pin in cell.clock_pins and cell.kind in ("flop", "latch", "macro"):
                sinks[instance] = (clock, gated, leaf)
            elif cell.kind == "gate" and pin in cell.clock_pins:
                gates.add(instance)
                pending.append((layout.output_net(instance), clock, True))
            elif cell.buffer_kind() and not HOLD_NAME.match(instance):
                tree.add(instance)
                pending.append((layout.output_net(instance), clock, gated))
            else:
                stray.append(f"{instance}/{pin}")
    return tree, gates, sinks, stray


def cell_class(instance, layout, tree, gates):
    master = layout.master(instance)
    if PHYSICAL.match(master):
        return PHYSICAL_CLASS
    cell = layout.cells[master]
    if cell.kind == "macro":
        return "macro"
    if HOLD_NAME.match(instance):
        if cell.buffer_kind() != "buffer":
            fail(layout.path, layout.line(instance), f"{instance} is named as a hold buffer, and is {master}")
        return "hold buffers"
    if instance in tree:
        return "clock tree"
    if instance in gates or cell.kind == "gate":
        return "clock gates"
    if cell.kind == "flop":
        return "flops"
    if cell.kind == "latch":
        return "latches"
    if cell.is_tie():
        return "tie cells"
    if cell.buffer_kind() == "buffer":
        return "other buffers"
    return "logic"


def macro_group(instance, layout):
    for title, master, prefix in MACRO_GROUPS:
        if layout.master(instance) == master and instance.startswith(prefix):
            return title
    fail(layout.path, layout.line(instance), f"macro {instance} is in no group")


def hold_sinks(instance, layout, scan_inputs, seen):
    seen.add(instance)
    found = set()
    net = layout.output_net(instance)
    if net is None:
        fail(layout.path, layout.line(instance), f"{instance} drives no net")
    for load, pin in layout.loads[net]:
        cell = layout.cell(load) if load else None
        if cell is None:
            found.add("output port")
        elif (load, pin) in scan_inputs:
            found.add("scan input")
        elif cell.buffer_kind():
            if load not in seen:
                found |= hold_sinks(load, layout, scan_inputs, seen)
        elif cell.kind in ("flop", "latch") and pin == "D":
            found.add("data input")
        elif cell.kind == "macro":
            found.add("macro input")
        elif cell.kind == "logic":
            found.add("logic input")
        else:
            found.add("other")
    return found


def trace_link(layout, instance, pin, holds):
    on_link = others = 0
    net = layout.net_of.get((instance, pin))
    while net is not None:
        source, source_pin = layout.driver(net)
        if source is None:
            return source_pin, on_link, others
        cell = layout.cell(source)
        if not cell.buffer_kind():
            return source, on_link, others
        if source in holds:
            on_link += 1
        else:
            others += 1
        net = layout.net_of.get((source, cell.inputs()[0]))
    return None, on_link, others


# tables

class Design:
    def __init__(self, arguments):
        self.signoff = Path(arguments.signoff)
        self.table_path = Path(arguments.power_table or self.signoff / "power" / "instances.tsv")
        self.limits = arguments.limits
        self.chains = Path(arguments.chains)
        self.figures = read_report(self.signoff, Path(arguments.definition))
        self.table = read_power_table(self.table_path)
        self.activity, self.activity_path = read_activity(self.signoff)
        self.clock_ports = read_clock_ports(self.signoff)
        self.macro_figures = read_macro_figures(arguments.limits)
        cells = {}
        for path in liberty_files(self.signoff, Path(arguments.liberty)):
            read_liberty(path, cells)
        self.layout = layout = Layout(arguments.definition, cells)

        for instance, (master, _, _, _, line) in self.table.items():
            if instance not in layout.components:
                fail(self.table_path, line, f"{instance} is not in the layout")
            if layout.master(instance) != master:
                fail(self.table_path, line, f"{instance} is {layout.master(instance)} in the layout")
        if len(self.table) != len(layout.components):
            missing = sorted(set(layout.components) - set(self.table))
            fail(self.table_path, 0, f"{len(missing)} instances of the layout are not listed, {missing[0]} first")

        self.tree, self.gates, self.sinks, self.stray = trace_clocks(layout, self.clock_ports)
        self.classes = {instance: cell_class(instance, layout, self.tree, self.gates)
                        for instance in layout.components}
        self.macros = {instance: macro_group(instance, layout)
                       for instance, group in self.classes.items() if group == "macro"}
        for title, _, _ in MACRO_GROUPS:
            if title not in self.macros.values():
                fail(layout.path, 0, f"no {title}")

    def pin_activity(self, instance, pin):
        name = f"{instance}.{pin}"
        if name not in self.activity:
            fail(self.activity_path, 0, f"no activity for {name}")
        return self.activity[name]

    def clock_pin_watts(self, instance):
        cell = self.layout.cell(instance)
        watts, energies = 0.0, set()
        for pin in sorted(cell.clock_pins):
            energy = cell.energy.get(pin, {})
            if set(energy) != {"rise_power", "fall_power"}:
                fail(cell.where[0], cell.where[1], f"clock pin {pin} of {cell.name} has no rise and fall energy")
            picojoules = (energy["rise_power"] + energy["fall_power"]) / 2 * cell.energy_pj
            energies.add(picojoules)
            watts += picojoules * 1e-12 * self.pin_activity(instance, pin)[0]
        return watts, energies

    def power_tables(self):
        sums, split, energies = {}, {}, {}
        added = Counter()
        for instance, (master, internal, switching, leakage, line) in self.table.items():
            group = self.macros.get(instance, self.classes[instance])
            entry = sums.setdefault(group, [0, 0.0, 0.0, 0.0])
            for index, value in enumerate((1, internal, switching, leakage)):
                entry[index] += value
            if instance not in self.macros:
                continue

            # the table has one internal figure a macro, so its clock pins are priced from the
            # Liberty energy an edge and their toggle rate, and the rest counts as other pins
            clock, pin_energies = self.clock_pin_watts(instance)
            other = internal - clock + switching
            if other < -1e-9:
                fail(self.table_path, line, f"{instance}: the clock pins alone take more than the internal power")
            if master not in self.macro_figures:
                fail(self.limits, 0, f"[power.macro_mw] has no figure for {master}")
            added[master] += 1
            entry = split.setdefault(group, [0, 0, 0.0, 0.0, 0.0])
            for index, value in enumerate((1, len(self.layout.cell(instance).clock_pins), clock, other, leakage)):
                entry[index] += value
            energies.setdefault(group, set()).update(pin_energies)

        liberty = [sum(row[index] for row in self.table.values()) for index in (1, 2, 3)]
        added_mw = sum(count * self.macro_figures[master] for master, count in added.items())
        total = sum(liberty) * 1e3 + added_mw
        if abs(total - self.figures["power_mw"]) > 1e-6 * max(1.0, self.figures["power_mw"]):
            fail(self.signoff / "report.json", 0, f"power_mw is {self.figures['power_mw']:.6f}, and the table "
                                                  f"with the per-macro figures gives {total:.6f}")

        rows = []
        for group in [title for title, _, _ in MACRO_GROUPS] + list(CELL_CLASSES) + [PHYSICAL_CLASS]:
            count, internal, switching, leakage = sums.get(group, [0, 0.0, 0.0, 0.0])
            rows.append([group, count] + milliwatts(internal, switching, leakage, internal + switching + leakage))
        rows.append(["Liberty power", len(self.table)] + milliwatts(*liberty, sum(liberty)))
        figures = ", ".join(f"{count} x {self.macro_figures[master]:g}" for master, count in sorted(added.items()))
        rows.append([f"sign-off's per-macro figures ({figures})", sum(added.values()), "", "", "", f"{added_mw:.3f}"])
        rows.append(["total, power_mw", "", "", "", "", f"{self.figures['power_mw']:.3f}"])
        power = ("Power by class on the workload (mW)",
                 ["class", "cells", "internal", "switching", "leakage", "total"], rows)

        rows = []
        for title, _, _ in MACRO_GROUPS:
            count, pins, clock, other, leakage = split[title]
            if len(energies[title]) != 1:
                fail(self.layout.path, 0, f"the clock pins of the {title} differ in their energy an edge")
            rows.append([title, count, pins, f"{min(energies[title]):.3f}"]
                        + milliwatts(clock, other, leakage, clock + other + leakage))
        totals = [sum(split[title][index] for title, _, _ in MACRO_GROUPS) for index in range(5)]
        rows.append(["all macros", totals[0], totals[1], ""] + milliwatts(*totals[2:], sum(totals[2:])))
        macros = ("Macro power by pin (mW)",
                  ["group", "macros", "clock pins", "pJ an edge", "clock pins", "other pins", "leakage", "total"],
                  rows)
        return [power, macros]

    def enable_table(self):
        period_ns, cycles = read_cycles(self.signoff, "clk_core")
        workload_ns = self.figures["workload_ns"]
        rows = []
        for title, master, _ in MACRO_GROUPS:
            members = sorted(instance for instance, group in self.macros.items() if group == title)
            for port in ENABLES[master]:
                high, bursts = [], []
                for instance in members:
                    density, duty = self.pin_activity(instance, port)
                    high.append(round(duty * workload_ns / period_ns))
                    bursts.append(round(density * workload_ns * 1e-9 / 2))
                rows.append([title, port, len(members), spread(high), spread(bursts),
                             spread([f"{100 * value / cycles:.1f}%" for value in high])])
        return (f"Macro enables on the workload ({cycles} cycles of clk_core)",
                ["group", "port", "macros", "cycles high", "bursts", "duty"], rows)

    def hold_tables(self):
        layout = self.layout
        links = read_chains(self.chains, layout)
        scan_inputs = {(instance, pin) for _, _, instance, pin in links}
        holds = {instance for instance, group in self.classes.items() if group == "hold buffers"}
        counts = Counter()
        mixed = 0
        for instance in holds:
            found = hold_sinks(instance, layout, scan_inputs, set())
            mixed += len(found) > 1
            counts[next(name for name in HOLD_CLASSES if name in found)] += 1
        rows = [[name, counts[name], percent(counts[name], len(holds))] for name in HOLD_CLASSES]
        rows.append(["all", len(holds), percent(len(holds), len(holds))])
        by_sink = (f"Hold buffers by what they drive, directly or through other buffers ({mixed} drive pins of "
                   "two classes and count in the first)", ["drives", "hold buffers", "share"], rows)

        # scan links by clock leaf
        counts = Counter()
        for line, previous, instance, pin in links:
            source, on_link, others = trace_link(layout, instance, pin, holds)
            if previous is None:
                if source is None or source in layout.components:
                    fail(self.chains, line, f"{instance} starts a chain and is not fed from a port")
                continue
            if source != previous:
                fail(self.chains, line, f"the scan input of {instance} comes from {source}, not from {previous}")
            if previous not in self.sinks or instance not in self.sinks:
                fail(self.chains, line, f"{previous} or {instance} is not on a clock tree")
            key = "same leaf" if self.sinks[previous][2] == self.sinks[instance][2] else "other leaf"
            for column, value in (("links", 1), ("buffered", on_link > 0), ("holds", on_link), ("others", others)):
                counts[(key, column)] += value
        rows = [[key] + [counts[(key, column)] for column in ("links", "buffered", "holds", "others")]
                for key in ("same leaf", "other leaf")]
        rows.append(["all"] + [rows[0][index] + rows[1][index] for index in range(1, 5)])
        by_leaf = ("Scan links by the clock leaf of their two flops",
                   ["link", "links", "with hold buffers", "hold buffers", "other buffers, inverters"], rows)
        return [by_sink, by_leaf]

    def gating_table(self):
        flops = [instance for instance, group in self.classes.items() if group == "flops"]
        unclocked = [instance for instance in flops if instance not in self.sinks]
        if unclocked:
            fail(self.layout.path, self.layout.line(unclocked[0]),
                 f"{len(unclocked)} flops are not reached from a clock port, {unclocked[0]} first")
        rows = []
        for clock in self.clock_ports:
            own = [instance for instance in flops if self.sinks[instance][0] == clock]
            gated = sum(1 for instance in own if self.sinks[instance][1])
            rows.append([clock, len(own), gated, percent(gated, len(own))])
        gated = sum(row[2] for row in rows)
        rows.append(["all", len(flops), gated, percent(gated, len(flops))])
        return (f"Flops behind a clock gate ({len(self.gates)} gates)", ["clock", "flops", "behind a gate", "share"],
                rows)

    def leakage_table(self):
        leakage, count = Counter(), Counter()
        for instance, (master, _, _, watts, line) in self.table.items():
            if self.classes[instance] in ("macro", PHYSICAL_CLASS):
                continue
            flavor = FLAVOR.search(master)
            if not flavor:
                fail(self.table_path, line, f"{master} has no threshold flavor in its name")
            leakage[FLAVORS[flavor.group(1)]] += watts
            count[FLAVORS[flavor.group(1)]] += 1
        cells = sum(leakage.values())
        rows = [[flavor, count[flavor]] + milliwatts(leakage[flavor]) + [percent(leakage[flavor], cells)]
                for flavor in FLAVORS.values() if count[flavor]]
        rows.append(["standard cells", sum(count.values())] + milliwatts(cells) + [percent(cells, cells)])
        macros = sum(self.table[instance][3] for instance in self.macros)
        rows.append(["macros", len(self.macros)] + milliwatts(macros) + [""])
        return ("Leakage by threshold flavor (mW)", ["flavor", "cells", "leakage", "share of standard-cell leakage"], rows)

    def cell_table(self):
        count = Counter(self.classes.values())
        placed = sum(value for group, value in count.items() if group not in ("macro", PHYSICAL_CLASS))
        if placed != self.figures["placed_cells"]:
            fail(self.signoff / "report.json", 0, f"placed_cells is {self.figures['placed_cells']}, "
                                                  f"and {placed} are counted")
        unloaded = 0
        for instance, group in self.classes.items():
            if group in CELL_CLASSES:
                nets = [self.layout.net_of.get((instance, pin)) for pin in self.layout.cell(instance).outputs()]
                unloaded += not any(self.layout.loads.get(net) for net in nets)
        rows = [[group, count[group], percent(count[group], placed)] for group in CELL_CLASSES]
        rows.append(["placed cells", placed, percent(placed, placed)])
        rows.append([PHYSICAL_CLASS, count[PHYSICAL_CLASS], ""])
        rows.append(["macros", count["macro"], ""])
        return (f"Cells by class ({unloaded} placed cells drive no load)", ["class", "cells", "share of placed"],
                rows)

    def stray_table(self):
        return ("Clock nets that reach other pins", ["pin"], [[name] for name in self.stray])


def milliwatts(*watts):
    return [f"{value * 1e3:.3f}" for value in watts]


def percent(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "n/a"


def spread(values):
    return str(values[0]) if len(set(values)) == 1 else f"{min(values)} to {max(values)}"


def write_tsv(tables, handle):
    for index, (title, header, rows) in enumerate(tables):
        print(("\n" if index else "") + title, file=handle)
        for row in [header] + rows:
            print("\t".join(str(value) for value in row), file=handle)


def write_rst(tables, handle):
    for index, (title, header, rows) in enumerate(tables):
        print(("\n" if index else "") + f".. list-table:: {title}\n   :header-rows: 1\n", file=handle)
        for row in [header] + rows:
            for column, value in enumerate(row):
                text = f"{value:,}" if isinstance(value, int) else value
                print(f"   {'*' if column == 0 else ' '} - {text}".rstrip(), file=handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("--def", dest="definition", required=True, help="routed DEF that sign-off judged")
    parser.add_argument("--chains", required=True, help="scan chain list (scan_chains.tsv)")
    parser.add_argument("--liberty", required=True, help="folder of the kit's Liberty")
    parser.add_argument("--limits", default="signoff/fvp.limits.toml", help="file with [power.macro_mw]")
    parser.add_argument("--power-table", help="per-instance power table in place of the sign-off folder's")
    parser.add_argument("--tsv", help="also write the tables here, tab-separated")
    parser.add_argument("--rst", help="also write the tables here, as reStructuredText list tables")
    arguments = parser.parse_args()

    design = Design(arguments)
    tables = design.power_tables() + [design.enable_table()] + design.hold_tables() \
        + [design.gating_table(), design.leakage_table(), design.cell_table()]
    if design.stray:
        tables.append(design.stray_table())
    write_tsv(tables, sys.stdout)
    for path, writer in ((arguments.tsv, write_tsv), (arguments.rst, write_rst)):
        if path:
            with open(path, "w") as handle:
                writer(tables, handle)


if __name__ == "__main__":
    main()
