#!/usr/bin/env python3
# ==========================================================================
# check_register_spares.py : spare clusters at the register block
# ==========================================================================

import re
import sys

REGISTER = re.compile(r"^u_regs\.(ack_rdata\\?\[\d+\\?\]|irq)\$")


def fail(message):
    print(f"register spares: {message}: FAIL")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def clusters(path):
    centres = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("clusters "):
            continue
        match = re.match(r"^cluster (\d+) (-?[0-9.]+) (-?[0-9.]+) \S+( \S+)?$", line)
        if not match:
            fail(f"{path} line {number} cannot be read")
        centres[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not centres:
        fail(f"{path} lists no cluster")
    return centres


def sizes(paths):
    cells = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", read(path), re.M | re.S):
            cells[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return cells


def registers(path, cells):
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M):
        name, master = match.group(1), match.group(2)
        if not REGISTER.match(name):
            continue
        if master not in cells:
            fail(f"no size for {master}")
        width, height = cells[master]
        places[name] = (int(match.group(3)) / scale + width / 2, int(match.group(4)) / scale + height / 2)
    return places


def main():
    if len(sys.argv) < 5 or sys.argv[3] != "--":
        print("usage: check_register_spares.py SPARES_RECORD FINAL_DEF -- LEF...")
        sys.exit(2)
    reach = 100.0
    centres = clusters(sys.argv[1])
    places = registers(sys.argv[2], sizes(sys.argv[4:]))
    if len(places) != 33:
        fail(f"found {len(places)} read data and irq registers, not 33")
    xs = [x for x, y in places.values()]
    ys = [y for x, y in places.values()]
    middle = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    distance, number = min((abs(middle[0] - cx) + abs(middle[1] - cy), number) for number, (cx, cy) in centres.items())
    cx, cy = centres[number]
    farthest = max(abs(x - cx) + abs(y - cy) for x, y in places.values())
    verdict = "PASS" if distance <= reach else "FAIL"
    print(f"register spares: cluster {number} lies {distance:.1f} um from the middle of the 33 read data and irq "
          f"registers (limit {reach:.0f}), the farthest of them {farthest:.1f} um from it, {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
