#!/usr/bin/env python3
# ==========================================================================
# em_check.py : electromigration judge of grids and signal nets
# ==========================================================================

import argparse
import collections
import json
import math
import os
import re
import sys

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

# sky130A, sky130_fd_sc_hd technology LEF, nominal: mA per um of width for
# wires (DC average, AC RMS) and mA per cut for vias, at Tj = 90 C
WIRE_DC = {"met1": 2.8, "met2": 2.8, "met3": 6.8, "met4": 6.8, "met5": 10.17}
WIRE_RMS = {"met1": 6.1, "met2": 6.1, "met3": 14.9, "met4": 14.9, "met5": 22.34}
VIA_DC = {"mcon": 0.36, "via": 0.29, "via2": 0.48, "via3": 0.48, "via4": 2.49}

# Held to the slow corner's 100 C by Black's equation with Ea = 0.9 eV:
# wires with n = 2, vias with n = 1, since voids at a via's bottom grow
ACTIVATION_EV = 0.9
BOLTZMANN_EV = 8.617333e-5


def black_factor(exponent):
    return math.exp(-(ACTIVATION_EV / (exponent * BOLTZMANN_EV)) * (1.0 / 363.15 - 1.0 / 373.15))


TEMPERATURE_FACTOR = black_factor(2.0)
VIA_TEMPERATURE_FACTOR = black_factor(1.0)

SUPPLY = 1.95
CLOCK_RATE = 2e8
DATA_RATE = 1e8
SHIFT_RATE = 2e7
GLITCH_RATE = 2e8
SRAM_POWER = 0.008
SRAM_LOWEST_SUPPLY = 1.60

CLASSES = ["grid wire", "grid via", "signal wire", "signal via", "clock net"]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def kit_figures(path):
    """DC, RMS and via figures of the kit's technology LEF."""
    figures = {}
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif words[:2] == ["END", layer]:
                layer = None
            elif layer and words[:2] in (["DCCURRENTDENSITY", "AVERAGE"], ["ACCURRENTDENSITY", "RMS"]):
                try:
                    figures[(layer, words[0])] = float(words[2])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: can't read '{line.strip()}'")
    return figures


def compare_kit(path):
    figures = kit_figures(path)
    typed = {}
    for layer, value in WIRE_DC.items():
        typed[(layer, "DCCURRENTDENSITY")] = value
    for layer, value in WIRE_RMS.items():
        typed[(layer, "ACCURRENTDENSITY")] = value
    for layer, value in VIA_DC.items():
        typed[(layer, "DCCURRENTDENSITY")] = value
    for key, value in typed.items():
        if key not in figures:
            fail(f"{path}: no {key[1]} figure for {key[0]}")
        if abs(figures[key] - value) > 1e-9:
            fail(f"{path}: {key[1]} of {key[0]} is {figures[key]}, the check types {value}")
    return len(typed)


def wire_limit(layer, width, kind):
    table = WIRE_DC if kind == "dc" else WIRE_RMS
    if layer not in table:
        return None
    return table[layer] * width * TEMPERATURE_FACTOR * 1e-3


def via_limit(cut_layer, cuts):
    if cut_layer not in VIA_DC:
        return None
    return VIA_DC[cut_layer] * cuts * VIA_TEMPERATURE_FACTOR * 1e-3


# --------------------------------------------------------------------------
# Worst items
# --------------------------------------------------------------------------

class Worst:
    """Worst share of the limit in each class, and every item over it."""

    def __init__(self):
        self.worst = {}
        self.over = []
        self.counts = collections.Counter()

    def add(self, klass, current, limit, net, layer, place, detail="", factor=TEMPERATURE_FACTOR):
        self.counts[klass] += 1
        share = current / limit
        item = (share, current, limit, net, layer, place, detail, share * factor)
        if klass not in self.worst or share > self.worst[klass][0]:
            self.worst[klass] = item
        if share > 1.0:
            self.over.append((klass,) + item)


def format_item(klass, item):
    share, current, limit, net, layer, place, detail, kit = item
    return (f"{klass:12s} {share * 100:6.1f}% of the 100 C limit ({kit * 100:5.1f}% "
            f"of the kit's), {current * 1e3:.4f} mA against {limit * 1e3:.4f} mA, net {net}, {layer} at "
            f"({place[0]:.2f}, {place[1]:.2f}) um{', ' + detail if detail else ''}")


# --------------------------------------------------------------------------
# Technology LEF
# --------------------------------------------------------------------------

def read_tech(path):
    layers, vias = {}, {}
    order = []
    section = None
    via_layers = []
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and not line.startswith(" ") and len(words) == 2:
                section = ("layer", words[1])
                layers[words[1]] = {"type": None, "width": None}
                order.append(words[1])
            elif words[0] == "VIA" and not line.startswith(" ") and len(words) >= 2:
                section = ("via", words[1])
                via_layers = []
                vias[words[1]] = {"cut": None, "cuts": 0, "layers": []}
            elif words[0] == "VIARULE" or (words[0] == "END" and section and len(words) > 1 and words[1] == section[1]):
                section = None
            elif section and section[0] == "layer":
                if words[0] == "TYPE":
                    layers[section[1]]["type"] = words[1]
                elif words[0] == "WIDTH" and layers[section[1]]["width"] is None and len(words) >= 2:
                    layers[section[1]]["width"] = float(words[1])
            elif section and section[0] == "via":
                if words[0] == "LAYER":
                    via_layers.append(words[1])
                    current = words[1]
                    vias[section[1]]["current"] = current
                elif words[0] == "RECT":
                    current = vias[section[1]].get("current")
                    if current and layers.get(current, {}).get("type") == "CUT":
                        vias[section[1]]["cut"] = current
                        vias[section[1]]["cuts"] += 1
                    elif current and current not in vias[section[1]]["layers"]:
                        vias[section[1]]["layers"].append(current)
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    for name, via in vias.items():
        via.pop("current", None)
        if via["cut"] is None or len(via["layers"]) != 2:
            fail(f"{path}: via {name} has no cut or not two metal layers")
    return {"layers": layers, "routing": routing, "vias": vias}


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

def def_entries(path, section):
    """Statements of one DEF section, each as its list of words."""
    inside = False
    words = []
    with open(path) as source:
        for line in source:
            if not inside:
                if line.startswith(section + " ") or line.strip() == section:
                    inside = True
                continue
            if line.startswith("END " + section):
                if words:
                    fail(f"{path}: {section} ends inside a statement")
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if not inside:
        fail(f"{path}: no {section} section")
    fail(f"{path}: {section} has no end")


def def_units(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    fail(f"{path}: no UNITS")


def def_vias(path, tech):
    vias = {}
    try:
        entries = list(def_entries(path, "VIAS"))
    except CheckError:
        return vias
    for words in entries:
        name = words[1]
        text = " ".join(words)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            vias[name] = {"cut": layers.group(2), "cuts": cuts, "layers": [layers.group(1), layers.group(3)]}
            continue
        cut, cuts, metals = None, 0, []
        for layer in re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text):
            if tech["layers"].get(layer, {}).get("type") == "CUT":
                cut, cuts = layer, cuts + 1
            elif layer not in metals:
                metals.append(layer)
        if cut is None or len(metals) != 2:
            fail(f"{path}: via {name} can't be read")
        vias[name] = {"cut": cut, "cuts": cuts, "layers": metals}
    return vias


def def_rules(path, units):
    rules = {}
    try:
        entries = list(def_entries(path, "NONDEFAULTRULES"))
    except CheckError:
        return rules
    for words in entries:
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3]) / units
        rules[words[1]] = widths
    return rules


def plain(name):
    return name.replace("\\", "")


def def_routes(path, tech, vias, rules, units):
    """Each net's wires and vias: (kind, layer, a, b, width or cuts)."""
    nets = {}
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
    for words in def_entries(path, "NETS"):
        name = plain(words[1])
        net = {"use": "SIGNAL", "rule": None, "edges": [], "patches": 0, "li1": 0}
        index = 2
        while index < len(words) and words[index] != "+":
            index += 1
        statements = []
        while index < len(words):
            if words[index] == "+" and index + 1 < len(words):
                key = words[index + 1]
                if key == "USE":
                    net["use"] = words[index + 2]
                elif key == "NONDEFAULTRULE":
                    net["rule"] = words[index + 2]
                elif key in keywords:
                    start = index + 2
                    end = start
                    while end < len(words) and words[end] not in ("+", ";"):
                        end += 1
                    statements.append(words[start:end])
                    index = end
                    continue
            index += 1
        widths = {}
        if net["rule"]:
            if net["rule"] not in rules:
                fail(f"{path}: net {name} names rule {net['rule']}, which the DEF lacks")
            widths = rules[net["rule"]]
        for statement in statements:
            paths = [[]]
            for word in statement:
                if word == "NEW":
                    paths.append([])
                else:
                    paths[-1].append(word)
            for route in paths:
                if route:
                    read_route(name, route, net, tech, vias, widths, rules, units, path)
        nets[name] = net
    return nets


def read_route(name, route, net, tech, vias, widths, rules, units, path):
    layer = route[0]
    if layer not in tech["layers"]:
        fail(f"{path}: net {name} routes on unknown layer {layer}")
    index = 1
    last = None
    virtual = False
    while index < len(route):
        word = route[index]
        if word == "TAPER":
            widths = {}
            index += 1
        elif word == "TAPERRULE":
            widths = {} if route[index + 1] == "DEFAULT" else rules.get(route[index + 1])
            if widths is None:
                fail(f"{path}: net {name} tapers to rule {route[index + 1]}, which the DEF lacks")
            index += 2
        elif word in ("SHAPE", "STYLE", "MASK"):
            index += 2
        elif word == "(":
            close = route.index(")", index)
            values = route[index + 1:close]
            if len(values) < 2:
                fail(f"{path}: net {name} has a point that can't be read")
            try:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
            except (TypeError, ValueError):
                fail(f"{path}: net {name} has a point that can't be read")
            point = (x, y)
            if last is not None and not virtual and point != last:
                if last[0] != x and last[1] != y:
                    fail(f"{path}: net {name} has a diagonal wire")
                width = widths.get(layer, tech["layers"][layer]["width"])
                net["edges"].append(("wire", layer, (layer,) + last, (layer,) + point, width))
                if layer == "li1":
                    net["li1"] += 1
            last = point
            virtual = False
            index = close + 1
        elif word == "RECT":
            net["patches"] += 1
            index = route.index(")", index) + 1
        elif word == "VIRTUAL":
            virtual = True
            index += 1
        else:
            via = vias.get(word) or tech["vias"].get(word)
            if via is None:
                fail(f"{path}: net {name} uses via {word}, which no definition gives")
            if last is None:
                fail(f"{path}: net {name} places via {word} before any point")
            bottom, top = via["layers"]
            if layer not in (bottom, top):
                fail(f"{path}: net {name} has via {word} off its layer {layer}")
            other = top if layer == bottom else bottom
            net["edges"].append(("via", via["cut"], (bottom,) + last, (top,) + last, via["cuts"]))
            layer = other
            index += 1
            if index < len(route) and route[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1


# --------------------------------------------------------------------------
# SPEF and activity
# --------------------------------------------------------------------------

def read_spef(path):
    """Each net's capacitance (pF), with its coupling counted twice."""
    names, totals, coupling = {}, {}, collections.Counter()
    scale = None
    net = None
    section = None
    with open(path) as spef:
        in_map = False
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}:{number}: can't read '{line.strip()}'")
                net = names.get(words[1], plain(words[1]))
                try:
                    totals[net] = float(words[2])
                except ValueError:
                    fail(f"{path}:{number}: can't read '{line.strip()}'")
            elif in_map and line.startswith("*") and not line.startswith(("*PORTS", "*POWER", "*GROUND")):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = plain(words[1].strip())
            elif net is not None and line.startswith("*"):
                section = line.split()[0]
                if section == "*END":
                    net = None
            elif net is not None and section == "*CAP":
                words = line.split()
                if len(words) == 4:
                    try:
                        coupling[net] += float(words[3])
                    except ValueError:
                        fail(f"{path}:{number}: can't read '{line.strip()}'")
                elif len(words) != 3:
                    fail(f"{path}:{number}: can't read '{line.strip()}'")
    if scale is None:
        fail(f"{path}: no *C_UNIT")
    return {net: (value + coupling[net]) * scale for net, value in totals.items()}


def read_activity(path):
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path}:{number}: can't read '{line.strip()}'")
            rates[plain(match.group(1))] = float(match.group(2))
    if not rates:
        fail(f"{path}: no activity")
    return rates


def read_net_dump(path):
    nets = collections.OrderedDict()
    current = None
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 5:
                current = {"type": fields[2], "routed": fields[3] == "1", "rule": None if fields[4] == "-" else fields[4],
                           "pins": []}
                nets[fields[1]] = current
            elif fields[0] == "pin" and len(fields) in (12, 13) and current is not None:
                try:
                    box = tuple(int(value) for value in fields[3:7])
                    capacitance = float(fields[8])
                    slew = float(fields[9]) if fields[9] else None
                except ValueError:
                    fail(f"{path}:{number}: can't read the pin line")
                current["pins"].append({"role": fields[1], "name": fields[2], "box": box, "layer": fields[7],
                                        "capacitance": capacitance, "slew": slew, "clocks": fields[10],
                                        "master": fields[11], "origin": fields[12] if len(fields) == 13 else ""})
            else:
                fail(f"{path}:{number}: can't read '{line.strip()[:80]}'")
    if not nets:
        fail(f"{path}: no nets")
    return nets


# --------------------------------------------------------------------------
# Signal nets
# --------------------------------------------------------------------------

def split_edges(edges):
    """Splits each wire at every point of the net that lies on it."""
    points = collections.defaultdict(set)
    for kind, layer, a, b, value in edges:
        points[a[0]].add(a[1:])
        points[b[0]].add(b[1:])
    result = []
    seen = set()
    for kind, layer, a, b, value in edges:
        if kind == "via":
            key = ("via", a, b)
            if key not in seen:
                seen.add(key)
                result.append((kind, layer, a, b, value))
            continue
        (x0, y0), (x1, y1) = a[1:], b[1:]
        if x0 == x1:
            low, high = sorted((y0, y1))
            cuts = sorted({y for x, y in points[layer] if x == x0 and low <= y <= high})
            pieces = [((layer, x0, cuts[i]), (layer, x0, cuts[i + 1])) for i in range(len(cuts) - 1)]
        else:
            low, high = sorted((x0, x1))
            cuts = sorted({x for x, y in points[layer] if y == y0 and low <= x <= high})
            pieces = [((layer, cuts[i], y0), (layer, cuts[i + 1], y0)) for i in range(len(cuts) - 1)]
        for start, end in pieces:
            key = ("wire", start, end)
            if key in seen:
                continue
            seen.add(key)
            result.append(("wire", layer, start, end, value))
    return result


def attach(pin, nodes, routing):
    """The route's node on the pin, or the nearest one, with its distance."""
    x0, y0, x1, y1 = pin["box"]
    inside = [node for node in nodes if x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
    if inside:
        inside.sort(key=lambda node: routing.index(node[0]) if node[0] in routing else 99)
        return inside[0], 0.0
    best, distance = None, None
    for node in nodes:
        dx = max(x0 - node[1], 0, node[1] - x1)
        dy = max(y0 - node[2], 0, node[2] - y1)
        length = math.hypot(dx, dy)
        if distance is None or length < distance:
            best, distance = node, length
    return best, distance


def judge_nets(args):
    tech = read_tech(args.tech_lef)
    units = def_units(args.def_file)
    vias = def_vias(args.def_file, tech)
    rules = def_rules(args.def_file, units)
    routes = def_routes(args.def_file, tech, vias, rules, units)
    spef = read_spef(args.spef)
    activity = read_activity(args.activity)
    func = read_net_dump(args.func)
    shift = read_net_dump(args.shift)
    port_slews = {}
    for path in args.port_slews or []:
        for net in read_net_dump(path).values():
            for pin in net["pins"]:
                if pin["master"] == args.partition and pin["slew"]:
                    port = pin["name"].split("/", 1)[1]
                    port_slews[port] = min(port_slews.get(port, pin["slew"]), pin["slew"])
    port_loads = {}
    if args.port_loads:
        top_dump, top_spef = args.port_loads
        top_capacitance = read_spef(top_spef)
        for name, net in read_net_dump(top_dump).items():
            for pin in net["pins"]:
                if pin["role"] == "driver" and pin["master"] == args.partition:
                    port = pin["name"].split("/", 1)[1]
                    load = top_capacitance.get(name, 0.0) + sum(other["capacitance"] for other in net["pins"])
                    port_loads[port] = max(port_loads.get(port, 0.0), load)
    clock_rate = CLOCK_RATE * args.clock_rate_scale

    worst = Worst()
    notes = collections.Counter()
    report = []

    for name, route in routes.items():
        if not route["edges"]:
            continue
        if name not in spef:
            fail(f"net {name} is routed but has no parasitics in {args.spef}")
        if name not in func:
            fail(f"net {name} is routed but the query has no line for it")
    for name in spef:
        if name not in routes or not routes[name]["edges"]:
            fail(f"net {name} has parasitics in {args.spef} but no route in {args.def_file}")

    for name, info in func.items():
        route = routes.get(name)
        if info["routed"] and (route is None or not route["edges"]):
            fail(f"net {name} is routed in the layout but the DEF gives no wire")
        if route is None or not route["edges"]:
            if len(info["pins"]) > 1:
                fail(f"net {name} joins {len(info['pins'])} pins but has no wire")
            notes["nets without wires, one pin or none"] += 1
            continue
        drivers = [pin for pin in info["pins"] if pin["role"] in ("driver", "inout")]
        if len(drivers) != 1:
            fail(f"net {name} has {len(drivers)} drivers")
        driver = drivers[0]
        shift_pins = {pin["name"]: pin for pin in shift.get(name, {"pins": []})["pins"]}
        clock = bool(driver["clocks"]) or route["use"] == "CLOCK"

        slew = driver["slew"] or None
        if driver["master"] == "port" and driver["name"] in port_slews:
            slew = min(slew, port_slews[driver["name"]]) if slew else port_slews[driver["name"]]
        data = False
        if driver["master"].startswith("sky130_fd_sc_hd__conb"):
            rate, slew = 0.0, None
            notes["tie nets, no switching"] += 1
        elif clock:
            rate = clock_rate
            notes["clock nets"] += 1
        elif slew:
            key = driver["name"].rsplit("/", 1)
            key = ".".join(key) if len(key) == 2 else key[0]
            rate = max(DATA_RATE, activity.get(key, 0.0))
            data = True
            notes["data nets"] += 1
        else:
            shifted = shift_pins.get(driver["name"], {})
            slew = shifted.get("slew") or None
            if slew:
                rate = SHIFT_RATE
                notes["nets held constant in func, at the shift rate"] += 1
            elif shifted.get("origin") == "constant":
                rate = 0.0
                notes["nets that tie cells hold constant in both modes, no switching"] += 1
            else:
                fail(f"net {name}: its driver {driver['name']} has no slew in either mode")
        if rate and not slew:
            fail(f"net {name}: no slew at its driver {driver['name']}")
        via_rate = max(rate, GLITCH_RATE) if data else rate

        edges = split_edges(route["edges"])
        nodes = {node for edge in edges for node in (edge[2], edge[3])}
        wire_length = sum(abs(e[2][1] - e[3][1]) + abs(e[2][2] - e[3][2]) for e in edges if e[0] == "wire")
        wire_capacitance = spef[name] * 1e-12
        pin_capacitance = collections.Counter()
        root = None
        far = False
        for pin in info["pins"]:
            if pin["master"] == "port" and pin["role"] == "load" and pin["name"] in port_loads:
                pin = dict(pin, capacitance=max(pin["capacitance"], port_loads[pin["name"]]))
                notes["output ports loaded as in the top"] += 1
            node, distance = attach(pin, nodes, tech["routing"])
            if distance > 0:
                notes["pins joined to the nearest route point"] += 1
                far = far or distance > args.join_distance * units
            if pin["name"] == driver["name"] and pin["role"] == driver["role"]:
                root = node
            pin_capacitance[node] += pin["capacitance"] * 1e-12
        total = wire_capacitance + sum(pin_capacitance.values())

        adjacency = collections.defaultdict(list)
        for index, edge in enumerate(edges):
            adjacency[edge[2]].append((index, edge[3]))
            adjacency[edge[3]].append((index, edge[2]))
        parent_edge, order, seen = {}, [root], {root}
        for node in order:
            for index, other in adjacency[node]:
                if other not in seen:
                    seen.add(other)
                    parent_edge[other] = index
                    order.append(other)
        tree = set() if far else set(parent_edge.values())
        bounded = len(tree) < len(edges)
        if bounded:
            notes["nets bounded by their whole charge"] += 1

        below = collections.Counter(pin_capacitance)
        charge = {}
        for node in reversed(order[1:]):
            index = parent_edge[node]
            edge = edges[index]
            own = 0.0
            if edge[0] == "wire" and wire_length:
                own = wire_capacitance * (abs(edge[2][1] - edge[3][1]) + abs(edge[2][2] - edge[3][2])) / wire_length
            charge[index] = below[node] + own
            parent = edge[2] if edge[3] == node else edge[3]
            below[parent] += charge[index]
        if wire_length == 0 and wire_capacitance > 0:
            below[root] += wire_capacitance

        for index, edge in enumerate(edges):
            capacitance = charge.get(index, total) if index in tree else total
            kind, layer, a, b, value = edge
            q = capacitance * SUPPLY
            place = ((a[1] + b[1]) / 2 / units, (a[2] + b[2]) / 2 / units)
            klass_wire = "clock net" if clock else "signal wire"
            klass_via = "clock net" if clock else "signal via"
            if kind == "wire":
                limit = wire_limit(layer, value, "rms")
                if limit is None:
                    notes[f"{layer} wires, no kit figure"] += 1
                    continue
                current = q * math.sqrt(4 * rate / (3 * slew * 1e-9)) if rate else 0.0
                worst.add(klass_wire, current, limit, name, f"{layer} {value:.2f} um wide", place, "RMS")
            else:
                limit = via_limit(layer, value)
                if limit is None:
                    fail(f"net {name}: via on {layer} has no limit")
                current = q * via_rate
                worst.add(klass_via, current, limit, name, f"{layer} x{value}", place, "average",
                          VIA_TEMPERATURE_FACTOR)

    return worst, notes


# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

def read_shapes(path):
    shapes = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[0] not in ("wire", "via", "pin"):
                fail(f"{path}:{number}: can't read '{line.strip()[:80]}'")
            try:
                box = tuple(float(value) for value in fields[4:8])
                cuts = int(fields[3]) if fields[0] == "via" else 0
            except ValueError:
                fail(f"{path}:{number}: can't read '{line.strip()[:80]}'")
            shapes.append({"kind": fields[0], "layer": fields[1], "layers": set(fields[2].split(",")),
                           "cuts": cuts, "box": box, "owner": fields[8]})
    if not any(shape["kind"] == "wire" for shape in shapes):
        fail(f"{path}: no grid wires")
    return shapes


class ShapeIndex:
    STEP = 20.0

    def __init__(self, shapes):
        self.cells = collections.defaultdict(list)
        for shape in shapes:
            x0, y0, x1, y1 = shape["box"]
            for i in range(int(x0 // self.STEP), int(x1 // self.STEP) + 1):
                for j in range(int(y0 // self.STEP), int(y1 // self.STEP) + 1):
                    self.cells[(i, j)].append(shape)

    def near(self, x, y):
        return self.cells.get((int(x // self.STEP), int(y // self.STEP)), [])

    def along(self, x0, y0, x1, y1):
        found = {}
        steps = int(max(abs(x1 - x0), abs(y1 - y0)) // self.STEP) + 2
        for step in range(steps + 1):
            share = step / steps
            for shape in self.near(x0 + (x1 - x0) * share, y0 + (y1 - y0) * share):
                found[id(shape)] = shape
        return list(found.values())


def segment_width(index, layer, x0, y0, x1, y1):
    """Narrowest cross-section of the shapes that carry a grid segment."""
    tolerance = 1e-3
    horizontal = abs(y1 - y0) < tolerance
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    line = y0 if horizontal else x0
    pieces = []
    for shape in index.along(x0, y0, x1, y1):
        if shape["kind"] == "via" or shape["layer"] != layer:
            continue
        bx0, by0, bx1, by1 = shape["box"]
        if horizontal and by0 - tolerance <= line <= by1 + tolerance and bx1 >= low - tolerance and bx0 <= high + tolerance:
            pieces.append((bx0, bx1, by1 - by0, shape))
        elif not horizontal and bx0 - tolerance <= line <= bx1 + tolerance and by1 >= low - tolerance and by0 <= high + tolerance:
            pieces.append((by0, by1, bx1 - bx0, shape))
    if not pieces:
        return None, None
    pieces.sort(key=lambda piece: piece[0])
    reach, width, owners = low, None, set()
    for start, end, cross, shape in pieces:
        if start > reach + tolerance:
            break
        if end > reach - tolerance or high - low < tolerance:
            width = cross if width is None else min(width, cross)
            owners.add(shape["owner"])
            reach = max(reach, end)
        if reach >= high - tolerance:
            return width, owners
    return None, None


def read_em_file(path):
    rows = []
    with open(path) as table:
        header = table.readline()
        if not header.startswith("Node0 Layer"):
            fail(f"{path}: no header")
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                row = (fields[0], float(fields[1]), float(fields[2]), fields[3], float(fields[4]),
                       float(fields[5]), float(fields[6]))
                if not all(math.isfinite(value) for value in row[1:3] + row[4:]) or row[6] < 0:
                    raise ValueError
                rows.append(row)
            except ValueError:
                fail(f"{path}:{number}: can't read '{line.strip()[:80]}'")
    if not rows:
        fail(f"{path}: no currents")
    return rows


def read_solve_log(path, cases, level):
    """Each solve's EM section: its largest current, by case and net."""
    text = open(path).read()
    if text.count(f"em grid solve: {level}") != len(cases):
        fail(f"{path}: not every solve finished")
    found = collections.defaultdict(list)
    for section in re.split(r"#+ EM analysis #+", text)[1:]:
        body = section.split("######")[0]
        net = re.search(r"^Net\s*:\s*(\S+)\s*$", body, re.M)
        largest = re.search(r"^Maximum current\s*:\s*(\S+) A\s*$", body, re.M)
        if not net or not largest:
            fail(f"{path}: an EM section can't be read")
        try:
            found[net.group(1)].append(float(largest.group(1)))
        except ValueError:
            fail(f"{path}: an EM section can't be read")
    result = {}
    for net in ("vccd1", "vssd1"):
        if len(found[net]) != len(cases):
            fail(f"{path}: {len(found[net])} EM sections for {net}, expected {len(cases)}")
        for index, case in enumerate(cases):
            result[(case, net)] = found[net][index]
    return result


def judge_grid(args):
    worst = Worst()
    notes = collections.Counter()
    sources = read_sources(args.feeds)
    volts = SUPPLY
    expected = {}
    for case in args.cases:
        expected[case] = read_power(os.path.join(args.run, f"power_{case}.tsv")) / volts
    maxima = read_solve_log(args.log, args.cases, args.level)
    feed_cuts = {}
    cut_file = os.path.join(args.feeds, "cuts.tsv")
    if os.path.exists(cut_file):
        with open(cut_file) as table:
            for number, line in enumerate(table, 1):
                try:
                    net, x, y, cut_layer, count = line.split()
                    feed_cuts[(net, float(x), float(y))] = (cut_layer, int(count))
                except ValueError:
                    fail(f"{cut_file}:{number}: can't read '{line.strip()}'")
    feeds = {}
    for net in ("vccd1", "vssd1"):
        shapes = read_shapes(os.path.join(args.run, f"shapes_{net}.tsv"))
        index = ShapeIndex(shapes)
        for case in args.cases:
            path = os.path.join(args.run, f"{case}_{net}.em.csv")
            rows = read_em_file(path)
            largest = max(row[6] for row in rows)
            if abs(largest - maxima[(case, net)]) > 0.02 * maxima[(case, net)]:
                fail(f"{path}: largest current {largest:.3e} A differs from the solver's report")
            feeds[(case, net)] = feed_currents(rows, sources[net], path)
            drawn = sum(feeds[(case, net)].values())
            if abs(drawn - expected[case]) > args.feed_tolerance * expected[case]:
                fail(f"{path}: the feeds give {drawn * 1e3:.3f} mA, the level draws {expected[case] * 1e3:.3f} mA")
            notes[f"{case} {net} feeds, mA"] = round(drawn * 1e3, 3)
            rows = [(l0, x0, y0, l1, x1, y1, current * args.current_scale) for l0, x0, y0, l1, x1, y1, current in rows]
            for layer0, x0, y0, layer1, x1, y1, current in rows:
                if layer0 == layer1:
                    width, owners = segment_width(index, layer0, x0, y0, x1, y1)
                    if width is None:
                        fail(f"{path}: {layer0} segment ({x0}, {y0}) to ({x1}, {y1}) lies on no grid shape")
                    limit = wire_limit(layer0, width, "dc")
                    detail = f"{case}" + (f", pin of {','.join(sorted(o for o in owners if o != '-'))}"
                                          if owners - {"-"} else "")
                    worst.add("grid wire", current, limit, net, f"{layer0} {width:.2f} um wide",
                              ((x0 + x1) / 2, (y0 + y1) / 2), detail)
                else:
                    pair = {layer0, layer1}
                    cuts, cut_layer = 0, None
                    macro_layers = set()
                    for shape in index.near(x0, y0):
                        bx0, by0, bx1, by1 = shape["box"]
                        if not (bx0 - 1e-3 <= x0 <= bx1 + 1e-3 and by0 - 1e-3 <= y0 <= by1 + 1e-3):
                            continue
                        if shape["kind"] == "via" and shape["layers"] == pair:
                            cuts += shape["cuts"]
                            cut_layer = shape["layer"]
                        elif shape["kind"] == "pin":
                            macro_layers.add(shape["layer"])
                    if cuts == 0:
                        if pair <= macro_layers:
                            notes[f"joins inside a macro's pins ({'-'.join(sorted(pair))}), not ours"] += 1
                            worst_macro = notes.get("largest current at a join inside a macro, uA", 0)
                            notes["largest current at a join inside a macro, uA"] = max(worst_macro,
                                                                                          round(current * 1e6))
                            continue
                        fail(f"{path}: via {layer0}-{layer1} at ({x0}, {y0}) has no cut in the layout")
                    worst.add("grid via", current, via_limit(cut_layer, cuts), net, f"{cut_layer} x{cuts}",
                              (x0, y0), case, VIA_TEMPERATURE_FACTOR)
            for (x, y), current in feeds[(case, net)].items():
                current *= args.current_scale
                if (net, x, y) in feed_cuts:
                    cut_layer, count = feed_cuts[(net, x, y)]
                    worst.add("grid via", current, via_limit(cut_layer, count), net, f"{cut_layer} x{count}",
                              (x, y), f"{case}, the top's via on this feed point", VIA_TEMPERATURE_FACTOR)
    return worst, notes, feeds


def read_sources(folder):
    sources = {}
    for net in ("vccd1", "vssd1"):
        points = []
        with open(os.path.join(folder, f"{net}.vsrc")) as table:
            for number, line in enumerate(table, 1):
                try:
                    x, y, size, volts = (float(value) for value in line.split(","))
                except ValueError:
                    fail(f"{folder}/{net}.vsrc:{number}: can't read '{line.strip()}'")
                points.append((x, y, size))
        if not points:
            fail(f"{folder}/{net}.vsrc: no feed points")
        sources[net] = points
    return sources


def read_power(path):
    with open(path) as table:
        for line in table:
            fields = line.split("\t")
            if fields[0] == "total":
                return float(fields[1])
    fail(f"{path}: no total")


def feed_currents(rows, points, path):
    """Current that leaves each feed point's square into the grid."""
    top = max(layer for row in rows for layer in (row[0], row[3]))
    currents = {}
    for x, y, size in points:
        half = size / 2 + 1e-3

        def inside(layer, px, py):
            return layer == top and abs(px - x) <= half and abs(py - y) <= half

        total = 0.0
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            if inside(layer0, x0, y0) != inside(layer1, x1, y1):
                total += current
        currents[(x, y)] = total
    if not any(currents.values()):
        fail(f"{path}: no current leaves any feed point")
    return currents


# --------------------------------------------------------------------------
# Feeds
# --------------------------------------------------------------------------

def write_feeds(args):
    top = open(args.config).read()
    os.makedirs(os.path.join(args.out, "top"), exist_ok=True)
    for net, volts in (("vccd1", SUPPLY), ("vssd1", 0.0)):
        match = re.search(r"^sources\.%s = (\[.*\])$" % net, top, re.M)
        if not match:
            fail(f"{args.config}: no feed points of {net}")
        with open(os.path.join(args.out, "top", f"{net}.vsrc"), "w") as vsrc:
            for layer, x, y in json.loads(match.group(1)):
                vsrc.write(f"{x:.2f}, {y:.2f}, {args.size:.2f}, {volts}\n")

    # The lane's feed is every via4 array of the top on a lane's supply pin
    macros = {}
    with open(os.path.join(args.shapes, "macros.tsv")) as table:
        for line in table:
            name, master, orient, x, y, width, height = line.rstrip("\n").split("\t")
            macros[name] = (master, orient, float(x), float(y), float(width), float(height))
    placements = collections.defaultdict(dict)
    cuts = {}
    for net in ("vccd1", "vssd1"):
        shapes = read_shapes(os.path.join(args.shapes, f"shapes_{net}.tsv"))
        pins = [shape for shape in shapes if shape["kind"] == "pin" and macros[shape["owner"]][0] == args.partition]
        for shape in shapes:
            if shape["kind"] != "via" or shape["layer"] != "via4":
                continue
            x0, y0, x1, y1 = shape["box"]
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            for pin in pins:
                px0, py0, px1, py1 = pin["box"]
                if px0 <= x <= px1 and py0 <= y <= py1:
                    local = to_local(macros[pin["owner"]], x, y)
                    placements[pin["owner"]].setdefault(net, set()).add(local)
                    key = (net, local)
                    cuts[key] = min(cuts.get(key, shape["cuts"]), shape["cuts"])
                    break
    instances = sorted(name for name, macro in macros.items() if macro[0] == args.partition)
    if not instances or any(set(placements[name]) != {"vccd1", "vssd1"} for name in instances):
        fail(f"{args.shapes}: a placement of {args.partition} has no feed on a supply net")
    sets = []
    for name in instances:
        key = {net: tuple(sorted(points)) for net, points in placements[name].items()}
        for entry in sets:
            if entry[0] == key:
                entry[1].append(name)
                break
        else:
            sets.append((key, [name]))
    with open(os.path.join(args.out, "lane_sets.txt"), "w") as listing:
        for number, (key, names) in enumerate(sets, 1):
            folder = os.path.join(args.out, f"lane{number}")
            os.makedirs(folder, exist_ok=True)
            for net, volts in (("vccd1", SUPPLY), ("vssd1", 0.0)):
                with open(os.path.join(folder, f"{net}.vsrc"), "w") as vsrc:
                    for x, y in key[net]:
                        vsrc.write(f"{x:.2f}, {y:.2f}, {args.size:.2f}, {volts}\n")
            with open(os.path.join(folder, "cuts.tsv"), "w") as table:
                for net in ("vccd1", "vssd1"):
                    for x, y in key[net]:
                        table.write(f"{net}\t{x:.2f}\t{y:.2f}\tvia4\t{cuts[(net, (x, y))]}\n")
            listing.write(f"lane{number}\t{' '.join(names)}\t{len(key['vccd1'])}\t{len(key['vssd1'])}\n")
    print(f"em feeds: top {args.config}, {args.partition} {len(sets)} distinct set(s) over {len(instances)} placements")


def to_local(macro, x, y):
    """A point in the macro's own coordinates, from the placement's transform origin."""
    master, orient, ox, oy, width, height = macro
    dx, dy = x - ox, y - oy
    local = {"R0": (dx, dy), "R180": (-dx, -dy), "MY": (-dx, dy), "MX": (dx, -dy)}
    if orient not in local:
        fail(f"orientation {orient} is not handled")
    return (round(local[orient][0], 2), round(local[orient][1], 2))


# --------------------------------------------------------------------------
# Power of the lanes and corners
# --------------------------------------------------------------------------

def macro_power(args):
    """Power entries of the top's macros, for one case."""
    lane = read_power(args.lane_power)
    entries = []
    with open(args.macros) as table:
        for line in table:
            name, master = line.split("\t")[:2]
            if master == args.partition:
                entries.append(f"{name} {lane:.6e}")
            else:
                entries.append(f"{name} {SRAM_POWER * args.volts / SRAM_LOWEST_SUPPLY:.6e}")
    print(" ".join(entries))


def corner_check(args):
    currents = {}
    for item in args.corners:
        corner, volts, path = item.split(":")
        currents[corner] = read_power(path) / float(volts)
    most = max(currents, key=currents.get)
    text = ", ".join(f"{corner} {value * 1e3:.3f} mA" for corner, value in currents.items())
    if most != args.expect:
        fail(f"{most} draws the most current ({text}), not {args.expect}")
    print(f"em corners: {text}; {args.expect} draws the most")


# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

def write_report(path, title, worst, notes, extra=None):
    lines = [f"{title}", ""]
    for klass in CLASSES:
        if klass in worst.worst:
            lines.append(f"worst {format_item(klass, worst.worst[klass])}")
    lines.append("")
    for klass in CLASSES:
        if worst.counts[klass]:
            lines.append(f"judged {klass:12s} {worst.counts[klass]}")
    for key, value in sorted(notes.items()):
        lines.append(f"note   {key}: {value}")
    for line in extra or []:
        lines.append(line)
    lines.append("")
    lines.append(f"over the limit: {len(worst.over)}")
    for item in sorted(worst.over, key=lambda item: -item[1])[:200]:
        lines.append(f"over   {format_item(item[0], item[1:])}")
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(path + ".json", "w") as table:
        json.dump({"worst": {klass: list(item[:5]) + [list(item[5])] + list(item[6:]) for klass, item in worst.worst.items()},
                   "counts": dict(worst.counts), "over": len(worst.over)}, table)
    print("\n".join(line for line in lines if line.startswith("worst") or line.startswith("over")))
    return len(worst.over)


def summary(args):
    rows = []
    over = 0
    overs = collections.Counter()
    for item in args.reports:
        level, path = item.split("=")
        if not os.path.exists(path + ".json"):
            fail(f"{path}.json: no report")
        data = json.load(open(path + ".json"))
        over += data["over"]
        overs[level] += data["over"]
        for klass, entry in data["worst"].items():
            rows.append((level, klass, entry))
    lines = [
        "# Generated by scripts/em/em_check.py summary (make check-em); do not edit by hand.",
        f"# Worst share of each class's limit at 100 C: the kit's Tj = 90 C figures x {TEMPERATURE_FACTOR:.3f} for wires,",
        f"# x {VIA_TEMPERATURE_FACTOR:.3f} for vias; 'kit' is the share of the kit's own figure.",
        f"# {'level':9s} {'class':12s} {'share':>7s} {'kit':>7s} {'current mA':>11s} {'limit mA':>9s}  net, layer, place (um)",
    ]
    missing = []
    for level in sorted({row[0] for row in rows}):
        for klass in CLASSES:
            match = [row for row in rows if row[0] == level and row[1] == klass]
            if not match:
                missing.append(f"{level} {klass}")
                continue
            share, current, limit, net, layer, place, detail, kit = match[0][2]
            lines.append(f"{level:11s} {klass:12s} {share * 100:6.1f}% {kit * 100:6.1f}% "
                         f"{current * 1e3:11.4f} {limit * 1e3:9.4f}  {net}, {layer}, ({place[0]:.2f}, {place[1]:.2f})"
                         f"{', ' + detail if detail else ''}")
    if missing:
        fail("no figure for " + ", ".join(missing))
    lines.append("# segments and vias over their limits: " + ", ".join(f"{level} {count}" for level, count in sorted(overs.items())))
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines[4:]))
    if over:
        fail(f"{over} segments or vias over their limits")


def straps(args):
    """Current into each supply strap of the top, both ends, from its report."""
    feeds = collections.defaultdict(dict)
    pattern = re.compile(r"^feed   (\S+) (\S+) \((\S+), (\S+)\) (\S+) mA$")
    with open(args.report) as report:
        for line in report:
            if line.startswith("feed"):
                match = pattern.match(line.strip())
                if not match:
                    fail(f"{args.report}: can't read '{line.strip()}'")
                case, net, x, y, current = match.groups()
                feeds[(net, float(y))][(case, float(x))] = float(current)
    if not feeds:
        fail(f"{args.report}: no feed currents")
    cases = sorted({case for ends in feeds.values() for case, x in ends})
    lines = [f"# Generated by scripts/em/em_check.py straps from the top's grid report (make check-em); do not edit.",
             "# Current into each met5 supply strap of the top (mA) at its west and east feeds, ff_n40C_1v95, 1.95 V.",
             "# net    y (um)   " + "   ".join(f"{case + ' west':>13s} {case + ' east':>13s} {case + ' total':>14s}"
                                               for case in cases)]
    for (net, y), ends in sorted(feeds.items()):
        cells = []
        for case in cases:
            points = sorted((x, current) for (name, x), current in ends.items() if name == case)
            if len(points) != 2:
                fail(f"{args.report}: strap {net} at y = {y} has {len(points)} feeds in {case}")
            cells.append(f"{points[0][1]:13.3f} {points[1][1]:13.3f} {points[0][1] + points[1][1]:14.3f}")
        lines.append(f"{net:6s} {y:9.2f}   " + "   ".join(cells))
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"em straps: {len(feeds)} straps written to {args.out}")


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Electromigration judge")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("kit")
    command.add_argument("lef")

    command = commands.add_parser("feeds")
    command.add_argument("--config", required=True)
    command.add_argument("--shapes", required=True)
    command.add_argument("--partition", default="mte_lane")
    command.add_argument("--size", type=float, default=1.6)
    command.add_argument("--out", required=True)

    command = commands.add_parser("macro-power")
    command.add_argument("--macros", required=True)
    command.add_argument("--lane-power", required=True)
    command.add_argument("--volts", type=float, default=SUPPLY)
    command.add_argument("--partition", default="mte_lane")

    command = commands.add_parser("corners")
    command.add_argument("--expect", required=True)
    command.add_argument("corners", nargs="+")

    command = commands.add_parser("grid")
    command.add_argument("--level", required=True)
    command.add_argument("--run", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--feeds", required=True)
    command.add_argument("--cases", nargs="+", default=["workload", "shift"])
    command.add_argument("--current-scale", type=float, default=1.0)
    command.add_argument("--feed-tolerance", type=float, default=0.01)
    command.add_argument("--report", required=True)

    command = commands.add_parser("nets")
    command.add_argument("--level", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--activity", required=True)
    command.add_argument("--func", required=True)
    command.add_argument("--shift", required=True)
    command.add_argument("--port-slews", nargs="*")
    command.add_argument("--port-loads", nargs=2, metavar=("TOP_QUERY", "TOP_SPEF"))
    command.add_argument("--partition", default="mte_lane")
    command.add_argument("--clock-rate-scale", type=float, default=1.0)
    command.add_argument("--join-distance", type=float, default=1.0)
    command.add_argument("--report", required=True)

    command = commands.add_parser("straps")
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("summary")
    command.add_argument("--out", required=True)
    command.add_argument("reports", nargs="+")

    args = parser.parse_args()
    for stale in (getattr(args, "report", None) if args.command != "straps" else None,
                  getattr(args, "out", None) if args.command in ("summary", "straps") else None):
        for path in (stale, f"{stale}.json") if stale else ():
            if os.path.exists(path):
                os.remove(path)
    try:
        if args.command == "kit":
            print(f"em kit: {compare_kit(args.lef)} figures equal to {args.lef}")
        elif args.command == "feeds":
            write_feeds(args)
        elif args.command == "macro-power":
            macro_power(args)
        elif args.command == "corners":
            corner_check(args)
        elif args.command == "grid":
            worst, notes, feeds = judge_grid(args)
            extra = []
            for (case, net), currents in sorted(feeds.items()):
                for (x, y), current in sorted(currents.items(), key=lambda item: (item[0][1], item[0][0])):
                    extra.append(f"feed   {case} {net} ({x:.2f}, {y:.2f}) {current * 1e3:.4f} mA")
            over = write_report(args.report, f"em grid {args.level}", worst, notes, extra)
            if over:
                fail(f"{over} grid segments or vias over their limits")
        elif args.command == "nets":
            worst, notes = judge_nets(args)
            over = write_report(args.report, f"em nets {args.level}", worst, notes)
            if over:
                fail(f"{over} signal segments or vias over their limits")
        elif args.command == "summary":
            summary(args)
        elif args.command == "straps":
            straps(args)
    except CheckError as error:
        print(f"em check FAIL: {error}")
        sys.exit(1)
    except (OSError, KeyError, IndexError, ValueError) as error:
        print(f"em check FAIL: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
