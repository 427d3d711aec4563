#!/usr/bin/env python3
# ==========================================================================
# em_bounds.py : cell libraries whose output loads keep to the EM limits
# ==========================================================================
#
# The router tapers every wire to the layer's minimum width at a pin, so
# the whole charge of a net passes through a 0.14 um met1 or met2 wire and
# one via at its driver. Specification section 19.3 sets that charge's RMS
# current as Q sqrt(4 f / 3 t), with t the driver's slew at the fast corner,
# and a via's average current as Q N. For each output pin of the cell
# library this script finds the largest load whose current stays within a
# share of the 100 C limit of such a wire and such a via, and writes copies
# of the libraries with that load as the pin's max_capacitance wherever it
# is lower than the kit's. The layout stages read the copies, so that
# placement repair, the clock trees, timing repair and the repair on the
# routed database all keep every driver within its EM load. Sign-off and
# the EM check read the kit's own libraries.
#
# Usage: em_bounds.py --slews FAST.lib --clock-share S --data-share S --out FOLDER LIB...

import argparse
import bisect
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "em"))
import em_check  # noqa: E402

# A pin wire of the minimum width and one single-cut via1 (the lowest
# via limit of the stack from li1 up)
PIN_WIRE_LIMIT = em_check.wire_limit("met1", 0.14, "rms")
PIN_VIA_LIMIT = em_check.via_limit("via", 1)

# The tools' load counts a coupling capacitance once, where the check
# counts it twice, and a driver's slew under a resistive wire is shorter
# than under the same load lumped, as the library tables give it. The
# bounds are therefore a share of the limits (--clock-share for clock
# cells, --data-share for the others) that the Makefile gives.
VIA_SHARE = 0.80

# Input slew at which the output slew is read: the tables' sharpest
INPUT_SLEW_INDEX = 0

CLOCK_CELL = re.compile(r"__clk(buf|inv|dlybuf)")


def fail(message):
    sys.exit(f"em_bounds: {message}")


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    i = min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2)
    return ys[i] + (ys[i + 1] - ys[i]) * (x - xs[i]) / (xs[i + 1] - xs[i])


def groups(text, keyword):
    """(name, body) of each group 'keyword ("name") { ... }' at any depth."""
    found = []
    for match in re.finditer(keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                fail(f"unbalanced group {keyword} {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        found.append((match.group(1), match.start(), index))
    return found


def slew_tables(body):
    tables = []
    for kind in ("rise_transition", "fall_transition"):
        for name, start, end in groups(body, kind):
            table = body[start:end]
            index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
            index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
            values = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
            if not values:
                fail(f"a {kind} table without values")
            if not (index_1 and index_2):
                continue  # a scalar table, as of a tie cell, gives no slew against load
            slews = [float(x) for x in index_1.group(1).split(",")]
            loads = [float(x) for x in index_2.group(1).split(",")]
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', values.group(1))]
            if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
                fail(f"a {kind} table whose values do not match its indices")
            tables.append((slews, loads, rows))
    return tables


def output_slew(tables, load):
    """The sharper of rise and fall (ns) at a load (pF)."""
    best = None
    for slews, loads, rows in tables:
        row = rows[INPUT_SLEW_INDEX]
        value = interpolate(loads, row, load)
        best = value if best is None else min(best, value)
    return best


def bound(tables, rate, share):
    """Largest load (pF) whose pin wire and via keep to their shares."""
    via_load = VIA_SHARE * PIN_VIA_LIMIT / (em_check.SUPPLY * max(rate, em_check.GLITCH_RATE)) * 1e12
    low, high = 0.0, via_load
    for _ in range(50):
        load = (low + high) / 2
        slew = output_slew(tables, load)
        if slew <= 0:
            fail("a slew table with a value of zero or less")
        current = load * 1e-12 * em_check.SUPPLY * math.sqrt(4 * rate / (3 * slew * 1e-9))
        if current > share * PIN_WIRE_LIMIT:
            high = load
        else:
            low = load
    return low


def cell_bounds(path, shares):
    """{(cell, pin): bound} for every output pin with slew tables."""
    text = open(path).read()
    bounds = {}
    for cell, start, end in groups(text, r"\n\s*cell"):
        body = text[start:end]
        clock = CLOCK_CELL.search(cell)
        rate = em_check.CLOCK_RATE if clock else em_check.DATA_RATE
        share = shares[0] if clock else shares[1]
        for pin, pin_start, pin_end in groups(body, r"\n\s*pin"):
            pin_body = body[pin_start:pin_end]
            if not re.search(r'direction\s*:\s*"?output', pin_body):
                continue
            tables = slew_tables(pin_body)
            if tables:
                bounds[(cell, pin)] = bound(tables, rate, share)
    if not bounds:
        fail(f"no output pin with slew tables in {path}")
    return bounds


def write_copy(path, bounds, out):
    text = open(path).read()
    pieces, last, lowered = [], 0, 0
    for cell, start, end in groups(text, r"\n\s*cell"):
        for pin, pin_start, pin_end in groups(text[start:end], r"\n\s*pin"):
            if (cell, pin) not in bounds:
                continue
            begin, finish = start + pin_start, start + pin_end
            body = text[begin:finish]
            limit = bounds[(cell, pin)]
            match = re.search(r"max_capacitance\s*:\s*([0-9.eE+-]+)\s*;", body)
            if match:
                if float(match.group(1)) <= limit:
                    continue
                body = body[:match.start(1)] + f"{limit:.10f}" + body[match.end(1):]
            else:
                direction = re.search(r'direction\s*:\s*"?output"?\s*;', body)
                body = body[:direction.end()] + f"\n            max_capacitance : {limit:.10f};" + body[direction.end():]
            pieces.append(text[last:begin])
            pieces.append(body)
            last = finish
            lowered += 1
    pieces.append(text[last:])
    target = os.path.join(out, os.path.basename(path))
    with open(target + ".new", "w") as copy:
        copy.write("".join(pieces))
    os.replace(target + ".new", target)
    return target, lowered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slews", required=True, help="library of the EM corner, whose slews set the bounds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="file that gets each lowered pin's bound")
    parser.add_argument("--clock-share", type=float, required=True, help="share of the RMS limit for clock cells")
    parser.add_argument("--data-share", type=float, required=True, help="share of the RMS limit for other cells")
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    for share in (args.clock_share, args.data_share):
        if not 0 < share <= 1:
            fail(f"a share of {share} is not above 0 and at most 1")
    bounds = cell_bounds(args.slews, (args.clock_share, args.data_share))
    os.makedirs(args.out, exist_ok=True)
    for path in args.libs:
        target, lowered = write_copy(path, bounds, args.out)
        print(f"em_bounds: {target}, {lowered} output pins lowered to their EM loads")
    if args.table:
        with open(args.table, "w") as table:
            table.write(f"# EM load bounds (pF) at {args.clock_share:.2f} (clock cells) or {args.data_share:.2f} "
                        f"(other cells) of the pin wire's and {VIA_SHARE:.2f} of the pin via's 100 C limit\n")
            for (cell, pin), value in sorted(bounds.items()):
                table.write(f"{cell}\t{pin}\t{value:.4f}\n")


if __name__ == "__main__":
    main()
