#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ==========================================================================

import argparse
import fnmatch
import os
import re
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LEF = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"

# Flops that must all have become scan flops
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(dfxtp|dfxbp|dfrtp|dfrbp|dfstp|dfsbp|dfbbp|dfrtn|edfxtp|dfbbn)_\d+$")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdfxtp|sdfxbp|sdfrtp|sdfrbp|sdfstp|sdfsbp|sdfbbp|sdfrtn|sedfxtp|sdfbbn)_\d+$")
ROW_HEIGHT = 2.72

# The lane outline that the top's lane row is planned around
LANE_OUTLINE = (594.32, 614.72)
NOT_LOGIC = re.compile(r"^sky130_fd_sc_hd__(tapvpwrvgnd|fill|decap|diode|tap)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def ok(message):
    print(f"ok    {message}")


# --------------------------------------------------------------------------
# Readers
# --------------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = []
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        })

    pins = []
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError("no PINS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        special = "+ SPECIAL" in rest or "USE POWER" in rest or "USE GROUND" in rest
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins.append({
            "name": name.replace("\\", ""),
            "special": special,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        })

    rows = []
    for match in re.finditer(r"\nROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + int(count_x) * int(step_x) / units, y + max(int(count_y) * int(step_y), 0) / units))
    core = None
    if rows:
        core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
                max(r[1] for r in rows) + ROW_HEIGHT]

    return {"die": die, "core": core, "components": components, "pins": pins}


def side_of(pin, die, tolerance=1.0):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    return "inside"


# --------------------------------------------------------------------------
# Common checks
# --------------------------------------------------------------------------

def check_placed(layout, level):
    unplaced = [c["name"] for c in layout["components"] if not c["placed"]]
    if unplaced:
        fail(f"{level}: {len(unplaced)} components unplaced, first {unplaced[0]}")
    else:
        ok(f"{level}: all {len(layout['components'])} components placed")


def check_scan_flops(layout, level):
    plain = [c for c in layout["components"] if PLAIN_FLOP.match(c["master"])]
    scan = [c for c in layout["components"] if SCAN_FLOP.match(c["master"])]
    if plain:
        fail(f"{level}: {len(plain)} flops are not scan flops, first {plain[0]['name']} ({plain[0]['master']})")
    elif not scan:
        fail(f"{level}: no scan flop found")
    else:
        ok(f"{level}: {len(scan)} flops, all scan flops")


def check_utilization(layout, sizes, level, low, high):
    x0, y0, x1, y1 = layout["die"]
    area = 0.0
    macro_area = 0.0
    for component in layout["components"]:
        master = component["master"]
        if master not in sizes:
            fail(f"{level}: no LEF size for {master}")
            return
        width, height = sizes[master]
        if master.startswith("sky130_fd_sc_hd__"):
            if not NOT_LOGIC.match(master):
                area += width * height
        else:
            macro_area += width * height
    free = (x1 - x0) * (y1 - y0) - macro_area
    utilization = area / free
    line = f"{level}: cell utilization {100 * utilization:.1f}% of {free:.0f} um2 outside macros"
    if low <= utilization <= high:
        ok(line)
    else:
        fail(f"{line}, outside {100 * low:.0f}% to {100 * high:.0f}%")


# --------------------------------------------------------------------------
# Lane
# --------------------------------------------------------------------------

def check_lane(layout, sizes, flow_dir):
    check_placed(layout, "lane")
    check_scan_flops(layout, "lane")

    x0, y0, x1, y1 = layout["die"]
    width, height = x1 - x0, y1 - y0
    if abs(width - LANE_OUTLINE[0]) > 0.005 or abs(height - LANE_OUTLINE[1]) > 0.005:
        fail(f"lane: outline {width:.2f} x {height:.2f} um, not {LANE_OUTLINE[0]:.2f} x {LANE_OUTLINE[1]:.2f} um")
    else:
        ok(f"lane: outline {width:.2f} x {height:.2f} um")
    check_utilization(layout, sizes, "lane", 0.45, 0.62)

    signal_pins = [p for p in layout["pins"] if not p["special"]]
    wrong = [p for p in signal_pins if side_of(p, layout["die"]) != "south"]
    if not signal_pins:
        fail("lane: no signal pins")
    elif wrong:
        fail(f"lane: {len(wrong)} pins off the south edge, first {wrong[0]['name']} ({side_of(wrong[0], layout['die'])})")
    else:
        ok(f"lane: all {len(signal_pins)} signal pins on the south edge")

    high_pins = [p for p in signal_pins if p["layer"] not in ("met1", "met2", "met3", "met4")]
    if high_pins:
        fail(f"lane: pin {high_pins[0]['name']} on {high_pins[0]['layer']}, above met4")
    else:
        ok("lane: signal pins on met1 to met4")

    supply_pins = [p for p in layout["pins"] if p["special"]]
    if not supply_pins:
        fail("lane: no supply pins")
    elif any(p["layer"] not in (None, "met4") for p in supply_pins):
        fail("lane: supply pins off met4")
    else:
        ok("lane: supply pins on met4")

    check_layers(flow_dir, "lane", "met4")


def check_layers(flow_dir, level, top_layer):
    found = False
    for script in sorted(os.listdir(flow_dir)):
        if not script.endswith(".tcl"):
            continue
        with open(os.path.join(flow_dir, script)) as text:
            for line in text:
                match = re.search(r"set_routing_layers\s+.*-signal\s+met1-(met\d)", line)
                if match and not line.lstrip().startswith("#"):
                    found = True
                    if match.group(1) != top_layer:
                        fail(f"{level}: {script} routes signals up to {match.group(1)}, not {top_layer}")
                        return
    if found:
        ok(f"{level}: signal routing layers met1 to {top_layer}")
    else:
        fail(f"{level}: no set_routing_layers setting in {flow_dir}")


# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------

def check_top(layout, sizes, flow_dir):
    check_placed(layout, "top")
    check_scan_flops(layout, "top")
    x0, y0, x1, y1 = layout["die"]

    width, height = x1 - x0, y1 - y0
    if abs(width / height - 1.5) <= 0.01:
        ok(f"top: die {width:.1f} x {height:.1f} um, 3:2")
    else:
        fail(f"top: die {width:.1f} x {height:.1f} um is not 3:2")

    srams = [c for c in layout["components"] if c["master"].startswith("sky130_sram_")]
    if len(srams) != 5:
        fail(f"top: {len(srams)} SRAM macros, not 5")
    for sram in srams:
        if sram["orient"] != "FS":
            fail(f"top: {sram['name']} has orientation {sram['orient']}, not FS")
    if srams and all(s["orient"] == "FS" for s in srams):
        ok("top: SRAM macros in orientation FS")

    lanes = sorted((c for c in layout["components"] if c["master"] == "mte_lane"), key=lambda c: c["x"])
    if len(lanes) != 4:
        fail(f"top: {len(lanes)} lane instances, not 4")
    else:
        lane_width = sizes["mte_lane"][0]
        gaps = [lanes[i + 1]["x"] - lanes[i]["x"] - lane_width for i in range(3)]
        if all(0 <= gap <= 40.0 for gap in gaps):
            ok(f"top: channels between lanes {', '.join(f'{g:.1f}' for g in gaps)} um")
        else:
            fail(f"top: channels between lanes {gaps} um, outside 0 to 40 um")

    check_keepouts(layout, sizes, srams + lanes, 5.0)
    report_top_utilization(layout, sizes)

    sides = {
        "west": re.compile(r"^smp_"),
        "south": re.compile(r"^(axi_|irq$|scan_|rst_)"),
    }
    for pin in layout["pins"]:
        if pin["special"]:
            continue
        side = side_of(pin, layout["die"])
        name = pin["name"]
        if name.startswith("clk_"):
            near = (side == "south" and pin["x"] - x0 <= 120.0) or (side == "west" and pin["y"] - y0 <= 477.0)
            if not near:
                fail(f"top: clock pin {name} is not at the southwest corner")
            continue
        for wanted, pattern in sides.items():
            if pattern.match(name) and side != wanted:
                fail(f"top: pin {name} on the {side} side, not {wanted}")
    ok("top: pin sides checked")

    check_layers(flow_dir, "top", "met5")


# An area's corner is a number (um) or an edge of a placed macro or of the
# core, such as u_cnt0.u_macro:north or core:west, so that the table follows
# the floorplan
def macro_edges(layout, sizes):
    edges = {}
    for component in layout["components"]:
        master = component["master"]
        if component["x"] is None or master.startswith("sky130_fd_sc_hd__") or master not in sizes:
            continue
        width, height = sizes[master]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        edges[component["name"]] = {"west": component["x"], "south": component["y"],
                                    "east": component["x"] + width, "north": component["y"] + height}
    if layout["core"]:
        x0, y0, x1, y1 = layout["core"]
        edges["core"] = {"west": x0, "south": y0, "east": x1, "north": y1}
    return edges


def area_corner(word, edges, path, number):
    if ":" not in word:
        return float(word)
    name, edge = word.rsplit(":", 1)
    if name not in edges or edge not in edges[name]:
        raise ValueError(f"{path}:{number}: no edge {word} in the layout")
    return edges[name][edge]


def read_units(path, edges):
    areas, units = {}, []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "area" and len(words) == 6:
                x0, y0, x1, y1 = (area_corner(word, edges, path, number) for word in words[2:])
                if x1 <= x0 or y1 <= y0:
                    raise ValueError(f"{path}:{number}: area {words[1]} is empty")
                areas[words[1]] = (x0, y0, x1, y1)
            elif words[0] == "unit" and len(words) >= 4:
                units.append((words[1], words[2], words[3:]))
            else:
                raise ValueError(f"{path}:{number}: unreadable line")
    for name, pattern, wanted in units:
        for area in wanted:
            if area not in areas:
                raise ValueError(f"{path}: unit {name} names no area {area}")
    if not units:
        raise ValueError(f"{path}: no units")
    return areas, units


# A unit's cells are those that carry its hierarchical name: synthesis
# flattens the logic between registers, and only registers and clock gates
# keep the name of their module
def check_units(layout, sizes, path, least=0.95):
    areas, units = read_units(path, macro_edges(layout, sizes))
    for name, (x0, y0, x1, y1) in areas.items():
        print(f"info  top: area {name:<10} {x0:8.2f} {y0:8.2f} {x1:8.2f} {y1:8.2f}")
    totals = {name: [0.0, 0.0, 0] for name, _, _ in units}
    for component in layout["components"]:
        if component["x"] is None or component["master"] not in sizes:
            continue
        for name, pattern, wanted in units:
            if fnmatch.fnmatchcase(component["name"], pattern):
                width, height = sizes[component["master"]]
                x = component["x"] + width / 2
                y = component["y"] + height / 2
                inside = any(areas[a][0] <= x <= areas[a][2] and areas[a][1] <= y <= areas[a][3] for a in wanted)
                totals[name][0] += width * height
                totals[name][1] += width * height if inside else 0.0
                totals[name][2] += 1
                break
    for name, pattern, wanted in units:
        area, inside, count = totals[name]
        if count == 0:
            fail(f"top: unit {name} ({pattern}) has no cells")
            continue
        share = inside / area
        message = f"top: unit {name}, {count} cells, {100 * share:.1f}% of their area in {' '.join(wanted)}"
        if share >= least:
            ok(message)
        else:
            fail(message + f", under {100 * least:.0f}%")


# Cells other than taps, fill, decaps and diodes, over the core less the
# macros and their halos
def report_top_utilization(layout, sizes, halo=10.0):
    if not layout["core"]:
        fail("top: no rows, so no core area")
        return
    cx0, cy0, cx1, cy1 = layout["core"]
    blocked = 0.0
    area = 0.0
    for component in layout["components"]:
        master = component["master"]
        if component["x"] is None:
            continue
        width, height = sizes[master]
        if master.startswith("sky130_fd_sc_hd__"):
            if not NOT_LOGIC.match(master):
                area += width * height
            continue
        x0, y0 = max(cx0, component["x"] - halo), max(cy0, component["y"] - halo)
        x1, y1 = min(cx1, component["x"] + width + halo), min(cy1, component["y"] + height + halo)
        blocked += max(0.0, x1 - x0) * max(0.0, y1 - y0)
    free = (cx1 - cx0) * (cy1 - cy0) - blocked
    print(f"info  top: core {cx1 - cx0:.2f} x {cy1 - cy0:.2f} um, {free:.0f} um2 outside the macros and "
          f"their {halo:.0f} um halos, cells {area:.0f} um2, utilization {100 * area / free:.1f}%")


def check_keepouts(layout, sizes, macros, keepout):
    boxes = []
    for macro in macros:
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((macro["name"], macro["x"] - keepout, macro["y"] - keepout,
                      macro["x"] + width + keepout, macro["y"] + height + keepout))
    intruders = 0
    first = None
    for component in layout["components"]:
        master = component["master"]
        if not master.startswith("sky130_fd_sc_hd__") or component["x"] is None:
            continue
        width, height = sizes[master]
        for name, x0, y0, x1, y1 in boxes:
            if component["x"] < x1 and component["x"] + width > x0 and component["y"] < y1 and component["y"] + height > y0:
                intruders += 1
                first = first or (component["name"], name)
                break
    if intruders:
        fail(f"top: {intruders} cells within {keepout:.0f} um of a macro, first {first[0]} by {first[1]}")
    else:
        ok(f"top: no cell within {keepout:.0f} um of a macro")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="hold a placed layout to the floorplan and scan targets")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--flow", required=True, help="the level's flow script folder")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files (macros, lane abstract)")
    parser.add_argument("--units", help="the top's table of areas and units")
    args = parser.parse_args()

    try:
        sizes = read_lef_sizes([CELL_LEF] + args.lef)
        layout = read_def(args.def_file)
        if args.level == "lane":
            check_lane(layout, sizes, args.flow)
        else:
            check_top(layout, sizes, args.flow)
            if not args.units:
                raise ValueError("the top needs --units")
            check_units(layout, sizes, args.units)
    except (OSError, ValueError, AttributeError, KeyError) as error:
        fail(f"{args.level}: could not be checked: {error}")

    print(f"floorplan check {args.level}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
