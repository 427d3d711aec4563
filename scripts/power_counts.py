#!/usr/bin/env python3
# ==========================================================================
# power_counts.py : workload power by unit, clock gate and SRAM port
# ==========================================================================

import argparse
import collections
import json
import os
import re
import sys

CELL_PREFIX = "sky130_fd_sc_hd__"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}
CLOCK_GATE = re.compile(r"^s?dlclkp$")
FLOP = re.compile(r"^(df|edf|sdf|sedf)")
LATCH = re.compile(r"^(dlx|dlr)")
PHYSICAL = re.compile(r"(decap|fill|tap|diode|conb)")

# Edge unit registers by stage
STAGES = [
    ("select", ["start_x", "start_y", "end_x", "end_y", "select_region", "select_valid"]),
    ("difference", ["edge_dx", "edge_dy", "point0_dx", "point0_dy", "point1_dx", "point1_dy",
                    "end0_dx", "end0_dy", "direction_x", "direction_y", "difference_flags"]),
    ("product", ["left1", "left2", "left3", "left4", "right1", "right2", "right3", "right4",
                 "orientation1", "orientation2", "orientation3", "orientation4", "product_flags"]),
    ("compare", ["negative", "zero", "compare_flags"]),
]
STAGE_OF = {register: stage for stage, registers in STAGES for register in registers}

FIGURES = [
    ("power_mw", "power"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("macro_power_mw", "macro"),
    ("leakage_power_mw", "leakage"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
]

KINDS = ["sequential", "combinational", "clock gate", "clock tree"]


class InputError(Exception):
    pass


def base_cell(cell):
    return re.sub(r"_\d+$", "", cell[len(CELL_PREFIX):]) if cell.startswith(CELL_PREFIX) else None


def display_path(path):
    return os.path.relpath(path) if os.path.isabs(path) else os.path.normpath(path)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise InputError(f"{display_path(path)}: cannot read ({error.strerror})")


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_figures(path):
    with open_input(path) as file:
        try:
            figures = json.load(file).get("figures")
        except ValueError:
            raise InputError(f"{display_path(path)}: not JSON")
    if not isinstance(figures, dict):
        raise InputError(f"{display_path(path)}: no figures")
    for key in [key for key, _ in FIGURES] + ["workload_ns"]:
        if not isinstance(figures.get(key), (int, float)):
            raise InputError(f"{display_path(path)}: no figure {key}")
    return figures


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open_input(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != header:
                    raise InputError(f"{display_path(path)}:1: header is not {' '.join(header)}")
                continue
            if len(fields) != 6:
                raise InputError(f"{display_path(path)}:{number}: cannot read line, {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{display_path(path)}:{number}: cannot read line, a power is not a number")
            if fields[0] in instances:
                raise InputError(f"{display_path(path)}:{number}: instance {fields[0]} given twice")
            instances[fields[0]] = (fields[1], *values)
    if not instances:
        raise InputError(f"{display_path(path)}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    activity = {}
    applying = False
    with open_input(path) as file:
        for number, line in enumerate(file, 1):
            # The block that applies the table closes the file
            applying = applying or line.startswith("foreach ")
            if applying and line.startswith('set "::so::activity('):
                raise InputError(f"{display_path(path)}:{number}: activity after the block that applies it")
            if applying or not line.strip():
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{display_path(path)}:{number}: cannot read line")
            try:
                density, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"{display_path(path)}:{number}: cannot read line, a value is not a number")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, probability)
    if not activity:
        raise InputError(f"{display_path(path)}: no activity")
    return activity


TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#])",
                   re.S)


def tokens(text, path):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise InputError(f"{display_path(path)}:{line}: cannot read netlist at {text[position:position + 20]!r}")
        position = match.end()
        if match.group(1):
            yield ("name", match.group(1)[1:])
        elif match.group(2):
            yield ("name", match.group(2))
        elif match.group(3):
            yield ("number", match.group(3))
        elif match.group(4):
            yield ("mark", match.group(4))


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        with open_input(path) as file:
            text = file.read()
        self.stream = list(tokens(text, path))
        self.at = 0
        self.parse()
        del self.stream

    def fail(self, message):
        raise InputError(f"{display_path(self.path)}: {message}")

    def peek(self):
        return self.stream[self.at] if self.at < len(self.stream) else ("end", "")

    def take(self, mark=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("ends early")
        if mark is not None and token[1] != mark:
            self.fail(f"expected '{mark}' before '{token[1]}'")
        self.at += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def parse(self):
        if self.take() != "module":
            self.fail("does not begin with a module")
        self.module = self.take()
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout"):
                self.declaration(word)
            elif word in ("wire", "supply0", "supply1"):
                self.skip_statement()
            elif word == "assign":
                self.fail("assign statements are not read")
            else:
                self.instance(word)
        if self.peek()[0] != "end":
            self.fail("holds more than one module")

    def declaration(self, direction):
        bits = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.take()
            names = [f"{name}[{bit}]" for bit in bits] if bits else [name]
            (self.inputs if direction == "input" else self.outputs).update(names)
            if self.take() == ";":
                break

    def reference(self):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.reference()
                if self.take() == "}":
                    return nets
        if token[1] == ")":
            return []
        kind, name = token
        self.at += 1
        if kind == "number":
            return [None]
        if self.peek()[1] == "[":
            self.take("[")
            name = f"{name}[{self.take()}]"
            self.take("]")
        return [name]

    def instance(self, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.reference()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            self.fail(f"instance {name} given twice")
        self.instances[name] = (cell, pins)


# --------------------------------------------------------------------------
# Level
# --------------------------------------------------------------------------

class Level:
    def __init__(self, role, report, instances, activity, netlist, lane=None):
        self.role = role
        self.paths = [report, instances, activity, netlist]
        self.activity_path = activity
        for path in self.paths:
            if not os.path.isfile(path):
                raise InputError(f"{display_path(path)}: missing")
        self.figures = read_figures(report)
        self.power = read_instances(instances)
        self.activity = read_activity(activity)
        self.netlist = Netlist(netlist)
        self.name = self.netlist.module
        self.lane = lane
        self.connect()
        self.trace_clocks()
        self.check_activity()

    def fail(self, message):
        raise InputError(f"{self.name}: {message}")

    # Kinds of cell
    def kind(self, name):
        cell = self.netlist.instances[name][0]
        base = base_cell(cell)
        if base is None:
            if self.lane and cell == self.lane.name:
                return "lane"
            return "macro"
        if PHYSICAL.search(base):
            return "physical"
        if CLOCK_GATE.match(base):
            return "clock gate"
        if FLOP.match(base):
            return "flop"
        if LATCH.match(base):
            return "latch"
        return "logic"

    def is_output(self, name, pin):
        cell = self.netlist.instances[name][0]
        if cell.startswith(CELL_PREFIX):
            return pin in OUTPUT_PINS
        if self.lane and cell == self.lane.name:
            return any(port == pin or port.startswith(pin + "[") for port in self.lane.netlist.outputs)
        return pin.startswith("dout")

    # Connectivity
    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in self.netlist.instances.items():
            for pin, nets in pins.items():
                output = self.is_output(name, pin)
                for net in nets:
                    if net is None:
                        continue
                    if output:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.kinds = {name: self.kind(name) for name in self.netlist.instances}

    def is_repeater(self, name):
        pins = self.netlist.instances[name][1]
        return self.kinds[name] == "logic" and set(pins) in ({"A", "X"}, {"A", "Y"})

    def repeater_output(self, name):
        pins = self.netlist.instances[name][1]
        return (pins.get("X") or pins.get("Y"))[0]

    # Clock tracing
    def trace(self, net):
        path = []
        while True:
            if net in path:
                self.fail(f"clock net {net} is in a loop of buffers")
            path.append(net)
            if net in self.netlist.inputs:
                return ("port", net), path
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), path
            name, pin = source
            if self.kinds[name] == "clock gate" and pin == "GCLK":
                return ("gate", name), path
            if not self.is_repeater(name):
                return ("cell", name), path
            net = self.netlist.instances[name][1]["A"][0]

    def clock_pin(self, name):
        kind = self.kinds[name]
        pins = self.netlist.instances[name][1]
        if kind == "flop":
            return "CLK" if "CLK" in pins else "CLK_N"
        if kind == "latch":
            return "GATE" if "GATE" in pins else "GATE_N"
        return None

    def trace_clocks(self):
        self.clock_nets = set()
        self.flop_root = {}
        self.gate_root = {}
        self.sink_root = {}
        for name, (cell, pins) in sorted(self.netlist.instances.items()):
            kind = self.kinds[name]
            if kind in ("flop", "latch"):
                clock = [self.clock_pin(name)]
            elif kind == "clock gate":
                clock = ["CLK"]
            elif kind in ("macro", "lane"):
                clock = [pin for pin in pins if pin.startswith("clk")]
            else:
                continue
            for pin in clock:
                nets = pins.get(pin) or [None]
                if nets[0] is None:
                    self.fail(f"{name} has no net on {pin}")
                root, path = self.trace(nets[0])
                self.clock_nets.update(path)
                if kind == "flop":
                    self.flop_root[name] = root
                elif kind == "clock gate":
                    self.gate_root[name] = root
                else:
                    self.sink_root[(name, pin)] = root
        for gate, root in self.gate_root.items():
            if root[0] != "port":
                self.fail(f"clock gate {gate} is clocked from {root[0]} {root[1]}, not from a port")
        self.clock_ports = sorted({root[1] for root in list(self.gate_root.values()) + list(self.flop_root.values())
                                   + list(self.sink_root.values()) if root[0] == "port"})

    def port_of(self, root):
        while root[0] == "gate":
            root = self.gate_root[root[1]]
        return root[1] if root[0] == "port" else None

    # Activity
    def check_activity(self):
        where = display_path(self.activity_path)
        for port in sorted(set(self.clock_ports) | {"clk_core"}):
            if port not in self.activity:
                raise InputError(f"{where}: no activity for the clock port {port}")
            if self.activity[port][0] <= 0:
                raise InputError(f"{where}: the clock port {port} does not toggle")
        for gate in sorted(self.gate_root):
            for pin in ("CLK", "GCLK"):
                if f"{gate}.{pin}" not in self.activity:
                    raise InputError(f"{where}: no activity for the clock gate pin {gate}.{pin}")
            if self.activity[f"{gate}.CLK"][0] <= 0:
                raise InputError(f"{where}: the clock gate pin {gate}.CLK does not toggle")
        for macro in self.macros():
            for pin in ("csb0", "csb1", "web0"):
                if f"{macro}.{pin}" not in self.activity:
                    raise InputError(f"{where}: no activity for the SRAM pin {macro}.{pin}")

    def macros(self):
        return sorted(name for name, kind in self.kinds.items() if kind == "macro")

    def lanes(self):
        return sorted(name for name, kind in self.kinds.items() if kind == "lane")

    def cycles(self):
        return self.figures["workload_ns"] * 1e-9 * self.activity["clk_core"][0] / 2

    # Power of one instance in mW
    def milliwatts(self, name):
        entry = self.power.get(name)
        if entry is None:
            self.fail(f"{name} of the netlist is not in instances.tsv")
        return entry[4] * 1e3

    # ----------------------------------------------------------------------
    # Units
    # ----------------------------------------------------------------------

    # Unit that an instance's own name gives, if any
    def unit_of_name(self, name):
        if self.role == "lane":
            if name.startswith("g_unit["):
                return "edge units"
            if name.startswith("u_vertices."):
                return "vertex store"
            return "control" if "." in name else None
        if name.startswith("spare_"):
            return "spare cells"
        if "." in name:
            return name.split(".")[0]
        return None

    def fallback_unit(self):
        return "control" if self.role == "lane" else "other"

    def register_unit(self, name):
        return self.unit_of_name(name) or self.fallback_unit()

    # Walk through logic to the registers and clock gates that it reaches
    def reach(self, start, forward):
        seen = {start}
        found = set()
        queue = collections.deque([start])
        while queue:
            name = queue.popleft()
            pins = self.netlist.instances[name][1]
            for pin, nets in pins.items():
                if self.is_output(name, pin) != forward:
                    continue
                for net in nets:
                    if net is None:
                        continue
                    if forward:
                        neighbours = [load for load, _ in self.loads.get(net, [])]
                    else:
                        neighbours = [self.driver[net][0]] if net in self.driver else []
                    for other in neighbours:
                        if other in seen:
                            continue
                        seen.add(other)
                        kind = self.kinds[other]
                        if kind in ("flop", "latch") or (forward and kind == "clock gate"):
                            found.add(other)
                        elif kind == "logic" and self.unit[other] != "clock network":
                            queue.append(other)
        return found

    def majority(self, registers):
        counts = collections.Counter(self.register_unit(name) for name in registers)
        if not counts:
            return None
        return sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]

    def assign_units(self):
        self.unit = {}
        self.kind_of = {}
        walked = []
        for name in sorted(self.netlist.instances):
            kind = self.kinds[name]
            if kind == "physical":
                self.unit[name], self.kind_of[name] = "physical", None
            elif kind == "lane":
                self.unit[name], self.kind_of[name] = "lanes", None
            elif kind == "macro":
                self.unit[name], self.kind_of[name] = "SRAM macros", None
            elif kind == "clock gate":
                self.unit[name], self.kind_of[name] = "clock network", "clock gate"
            elif kind in ("flop", "latch"):
                self.unit[name], self.kind_of[name] = self.register_unit(name), "sequential"
            elif self.is_repeater(name) and self.repeater_output(name) in self.clock_nets:
                self.unit[name], self.kind_of[name] = "clock network", "clock tree"
            else:
                self.kind_of[name] = "combinational"
                self.unit[name] = self.unit_of_name(name)
                if self.unit[name] is None:
                    walked.append(name)
        self.walk_counts = collections.Counter()
        decided = {}
        for name in walked:
            unit = self.majority(self.reach(name, True))
            how = "fan-out"
            if unit is None:
                unit = self.majority(self.reach(name, False))
                how = "fan-in"
            if unit is None:
                unit, how = self.fallback_unit(), "neither"
            decided[name] = unit
            self.walk_counts[how] += 1
        self.unit.update(decided)

        # Cells that only sign-off's database holds
        self.extra = {}
        for name, entry in self.power.items():
            if name in self.netlist.instances:
                continue
            base = base_cell(entry[0])
            if base is None or not PHYSICAL.search(base):
                self.fail(f"{name} ({entry[0]}) of instances.tsv is not in the netlist")
            self.extra[name] = entry[4] * 1e3

    def unit_table(self):
        rows = collections.OrderedDict()
        for name in self.netlist.instances:
            unit = self.unit[name]
            if self.kinds[name] == "lane":
                continue
            row = rows.setdefault(unit, collections.Counter())
            row["total"] += self.milliwatts(name)
            row["cells"] += 1
            if self.kind_of[name]:
                row[self.kind_of[name]] += self.milliwatts(name)
        physical = rows.setdefault("physical", collections.Counter())
        physical["total"] += sum(self.extra.values())
        physical["cells"] += len(self.extra)
        return rows


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def percent(value):
    return f"{100 * value:.2f}"


def figure_section(levels):
    lines = ["1. Sign-off power groups, in mW, on the workload run",
             "",
             "level     " + "".join(f"{label:>14}" for _, label in FIGURES) + f"{'workload ns':>14}{'clk_core cycles':>17}"]
    for level in levels:
        figures = level.figures
        lines.append(f"{level.name:<10}" + "".join(f"{figures[key]:>14.3f}" for key, _ in FIGURES)
                     + f"{figures['workload_ns']:>14.1f}{level.cycles():>17.0f}")
    return lines


def sram_section(top):
    cycles = top.cycles()
    lines = ["2. SRAM ports of mte_top, as shares of clk_core cycles",
             "",
             "Selected is the share with csb low, write the share with web0 low (port 0 only).",
             "Power is the macro's own from instances.tsv, in mW.",
             "",
             f"{'macro':<17}{'port':>5}{'clock':>10}{'selected %':>12}{'cycles':>10}{'write %':>9}{'power mW':>10}"]
    for macro in top.macros():
        for port in (0, 1):
            clock = top.port_of(top.sink_root.get((macro, f"clk{port}"), ("none", None))) or "-"
            selected = 1 - top.activity[f"{macro}.csb{port}"][1]
            write = percent(1 - top.activity[f"{macro}.web0"][1]) if port == 0 else "-"
            power = f"{top.milliwatts(macro):.3f}" if port == 0 else ""
            lines.append(f"{macro:<17}{port:>5}{clock:>10}{percent(selected):>12}{selected * cycles:>10.0f}"
                         f"{write:>9}{power:>10}")
    return lines


def gate_section(levels):
    lines = ["3. Flops and clock gates",
             "",
             "Each flop's clock is traced back through buffers and inverters to a clock gate or a port.",
             "The enable duty of a gate is the toggle density of GCLK over that of CLK.",
             "",
             f"{'level':<10}{'flops':>7}{'gated':>7}{'gated %':>9}  free-running by port"]
    for level in levels:
        flops = len(level.flop_root)
        gated = sum(1 for root in level.flop_root.values() if root[0] == "gate")
        free = collections.Counter(root[1] if root[0] == "port" else f"{root[0]} {root[1]}"
                                   for root in level.flop_root.values() if root[0] != "gate")
        text = ", ".join(f"{port} {count}" for port, count in sorted(free.items()))
        lines.append(f"{level.name:<10}{flops:>7}{gated:>7}{percent(gated / flops if flops else 0):>9}  {text}")
    for level in levels:
        lines += ["",
                  f"Clock gates of {level.name}",
                  "",
                  f"{'gate':<44}{'clock':>10}{'CLK /s':>12}{'GCLK /s':>12}{'duty %':>9}{'flops':>7}{'flops mW':>10}"]
        for gate in sorted(level.gate_root):
            clock = level.activity[f"{gate}.CLK"][0]
            gated_clock = level.activity[f"{gate}.GCLK"][0]
            driven = [name for name, root in level.flop_root.items() if root == ("gate", gate)]
            power = sum(level.milliwatts(name) for name in driven)
            lines.append(f"{gate:<44}{level.port_of(level.gate_root[gate]):>10}{clock:>12.4g}{gated_clock:>12.4g}"
                         f"{percent(gated_clock / clock):>9}{len(driven):>7}{power:>10.3f}")
    return lines


NETWORK_NOTE = [
    "Logic with a flat name counts with the unit that holds most of the registers in its fan-out,",
    "else in its fan-in. The clock network is the clock gates and the buffers and inverters that",
    "drive clock nets. Clock buffer cells that the resizer put on data nets count as logic.",
]


def unit_section(level, lane=None):
    rows = level.unit_table()
    instances_total = sum(row["total"] for row in rows.values())
    signoff_total = level.figures["power_mw"]
    lines = [f"4. Power by unit of {level.name}, in mW", ""]
    if level.role == "lane":
        order = ["edge units", "vertex store", "control", "clock network", "physical"]
        total = instances_total
        lines += NETWORK_NOTE + ["Shares are of the sum of instances.tsv.", ""]
    else:
        lane_power = lane.figures["power_mw"]
        lanes = level.lanes()
        macros = level.macros()
        rows["lanes"] = collections.Counter(total=lane_power * len(lanes), cells=len(lanes))
        estimate = signoff_total - instances_total - lane_power * len(lanes)
        rows["SRAM estimate"] = collections.Counter(total=estimate, cells=0)
        named = sorted(unit for unit in rows if unit not in ("SRAM macros", "SRAM estimate", "lanes", "clock network",
                                                             "physical", "spare cells", "other"))
        order = named + ["spare cells", "other", "SRAM macros", "SRAM estimate", "lanes", "clock network", "physical"]
        total = signoff_total
        per_macro = estimate / len(macros) if macros else 0
        lines += NETWORK_NOTE + [
            f"Each lane counts with its own run's {lane_power:.3f} mW. SRAM estimate is sign-off's total less",
            f"instances.tsv and the lanes, {per_macro:.3f} mW per macro beyond its Liberty figure. Shares are",
            "of sign-off's total.",
            ""]
    unknown = [unit for unit in rows if unit not in order]
    if unknown:
        level.fail(f"no place in the table for unit {unknown[0]}")
    lines.append(f"{'unit':<20}{'cells':>7}{'power':>10}{'share %':>9}" + "".join(f"{kind:>15}" for kind in KINDS))
    for unit in order:
        if unit not in rows:
            continue
        row = rows[unit]
        split = "".join(f"{row[kind]:>15.3f}" if row[kind] else f"{'-':>15}" for kind in KINDS)
        lines.append(f"{unit:<20}{row['cells']:>7}{row['total']:>10.3f}{percent(row['total'] / total):>9}{split}")
    units_sum = sum(rows[unit]["total"] for unit in order if unit in rows)
    lines.append(f"{'sum':<20}{'':>7}{units_sum:>10.3f}{percent(units_sum / total):>9}")
    lines += ["",
              f"Sum of instances.tsv {instances_total:.3f} mW, sign-off's total {signoff_total:.3f} mW.",
              f"Flat logic cells placed by fan-out {level.walk_counts['fan-out']}, by fan-in {level.walk_counts['fan-in']}, "
              f"by neither {level.walk_counts['neither']}."]
    if abs(units_sum - total) > 1e-6 * max(1.0, abs(total)):
        level.fail(f"units add up to {units_sum:.6f} mW, not {total:.6f} mW")
    return lines


def register_name(name):
    if name.startswith("spare_"):
        return "spare_*"
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def stage_section(lane):
    stages = collections.OrderedDict((stage, collections.Counter()) for stage, _ in STAGES)
    for name in lane.flop_root:
        if not name.startswith("g_unit["):
            continue
        register = register_name(name).split(".")[-1]
        stage = STAGE_OF.get(register, "other")
        row = stages.setdefault(stage, collections.Counter())
        row["flops"] += 1
        row["power"] += lane.milliwatts(name)
    units = len({name.split(".")[0] for name in lane.flop_root if name.startswith("g_unit[")})
    lines = [f"5. Registers of mte_lane",
             "",
             f"Edge unit registers by stage, summed over the {units} units",
             "",
             f"{'stage':<12}{'flops':>7}{'power mW':>10}  registers"]
    for stage, row in stages.items():
        names = " ".join(dict(STAGES).get(stage, ["not in a stage"]))
        lines.append(f"{stage:<12}{row['flops']:>7}{row['power']:>10.3f}  {names}")
    lines.append(f"{'sum':<12}{sum(row['flops'] for row in stages.values()):>7}"
                 f"{sum(row['power'] for row in stages.values()):>10.3f}")

    free = collections.OrderedDict()
    for name, root in sorted(lane.flop_root.items()):
        if root[0] == "gate":
            continue
        row = free.setdefault(register_name(name), collections.Counter())
        row["flops"] += 1
        row["power"] += lane.milliwatts(name)
        row["port"] = root[1]
    lines += ["",
              "Free-running registers, whose clock reaches the port without a gate",
              "",
              f"{'register':<44}{'port':>10}{'flops':>7}{'power mW':>10}"]
    for register, row in sorted(free.items(), key=lambda item: (-item[1]["power"], item[0])):
        lines.append(f"{register:<44}{row['port']:>10}{row['flops']:>7}{row['power']:>10.3f}")
    lines.append(f"{'sum':<44}{'':>10}{sum(row['flops'] for row in free.values()):>7}"
                 f"{sum(row['power'] for row in free.values()):>10.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="power counts of the workload run")
    inputs = ("REPORT", "INSTANCES", "ACTIVITY", "NETLIST")
    parser.add_argument("--lane", nargs=4, metavar=inputs, required=True,
                        help="the lane's report.json, instances.tsv, activity.tcl and final netlist")
    parser.add_argument("--top", nargs=4, metavar=inputs,
                        help="the same for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lane = Level("lane", *args.lane)
        levels = [lane]
        if args.top:
            top = Level("top", *args.top, lane=lane)
            if not top.lanes():
                top.fail(f"holds no instance of {lane.name}")
            levels.append(top)
        for level in levels:
            level.assign_units()

        lines = ["Power counts of the workload run",
                 "Generated by scripts/power_counts.py in make power-counts. Do not edit.",
                 ""]
        for level in levels:
            lines.append(f"{level.name}: " + ", ".join(display_path(path) for path in level.paths))
        lines += [""] + figure_section(levels) + [""]
        if args.top:
            lines += sram_section(top) + [""]
        lines += gate_section(levels) + [""]
        lines += unit_section(lane) + [""]
        if args.top:
            lines += unit_section(top, lane) + [""]
        lines += stage_section(lane)
    except InputError as error:
        sys.exit(f"power_counts: {error}")

    with open(args.out, "w") as file:
        file.write("\n".join(line.rstrip() for line in lines) + "\n")


if __name__ == "__main__":
    main()
