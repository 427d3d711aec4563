#!/usr/bin/env python3
# ==========================================================================
# model_compare.py : a timing model's slack at each pin against flat timing
# ==========================================================================
"""Compares the two sessions of the model check.

For every port and clock, the model's worst setup and hold slack may not
exceed the flat slack by more than TOLERANCE ns. A check that one session
times and the other does not also fails, and so does a port that either
table lacks. The table printed gives, for each pin group (a bus, or a
single pin) and clock, the worst flat slack, the worst model slack and the
largest optimism of the model over flat timing, which is the margin that a
chip timing the block through this model would have to add.

usage: model_compare.py LABEL FLAT.tsv MODEL.tsv TOLERANCE [TABLE]
"""

import re
import sys


def fail(label, message):
    print(f"model check {label}: FAIL, {message}")
    sys.exit(1)


def read(label, path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(label, f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(label, f"{path} line {number} is not port, clock, direction, setup, hold")
        port, clock, direction, setup, hold = fields
        values = []
        for value in (setup, hold):
            if value == "NA":
                values.append(None)
                continue
            try:
                values.append(float(value))
            except ValueError:
                fail(label, f"{path} line {number}: '{value}' is not a slack")
        rows[(port, clock)] = (direction, values)
    if not rows:
        fail(label, f"{path} holds no port")
    return rows


def main():
    if len(sys.argv) not in (5, 6):
        print(__doc__.strip().splitlines()[-1])
        sys.exit(2)
    label, flat_path, model_path, tolerance = sys.argv[1:5]
    tolerance = float(tolerance)
    flat = read(label, flat_path)
    model = read(label, model_path)
    if set(flat) != set(model):
        missing = sorted(set(flat) ^ set(model))
        fail(label, f"the sessions time different ports: {', '.join(p for p, _ in missing[:5])}")

    groups = {}
    misses = []
    untimed = []
    compared = 0
    for key in sorted(flat):
        port, clock = key
        direction, flat_values = flat[key]
        _, model_values = model[key]
        group = groups.setdefault((re.sub(r"\[\d+\]$", "", port), clock, direction),
                                  {"pins": set(), "setup": [None, None, None], "hold": [None, None, None]})
        group["pins"].add(port)
        for kind, flat_slack, model_slack in zip(("setup", "hold"), flat_values, model_values):
            if flat_slack is None and model_slack is None:
                untimed.append(f"{port} {kind}")
                continue
            if flat_slack is None or model_slack is None:
                misses.append(f"{port} {kind} against {clock} is timed "
                              f"{'flat' if model_slack is None else 'through the model'} only")
                continue
            compared += 1
            optimism = model_slack - flat_slack
            entry = group[kind]
            entry[0] = flat_slack if entry[0] is None else min(entry[0], flat_slack)
            entry[1] = model_slack if entry[1] is None else min(entry[1], model_slack)
            entry[2] = optimism if entry[2] is None else max(entry[2], optimism)
            if optimism > tolerance:
                misses.append(f"{port} {kind} against {clock}: model {model_slack:+.4f} ns, "
                              f"flat {flat_slack:+.4f} ns ({optimism:+.4f} optimistic)")

    def cell(value):
        return "-" if value is None else f"{value:+.3f}"

    table = [f"{'group':<18} {'clock':<9} {'dir':<4} {'pins':>4}  "
             f"{'setup flat':>10} {'model':>7} {'optim.':>7}  {'hold flat':>9} {'model':>7} {'optim.':>7}"]
    for (name, clock, direction), group in sorted(groups.items()):
        setup, hold = group["setup"], group["hold"]
        if setup == [None] * 3 and hold == [None] * 3:
            continue
        table.append(f"{name:<18} {clock:<9} {direction[:3]:<4} {len(group['pins']):>4}  "
                     f"{cell(setup[0]):>10} {cell(setup[1]):>7} {cell(setup[2]):>7}  "
                     f"{cell(hold[0]):>9} {cell(hold[1]):>7} {cell(hold[2]):>7}")
    print("\n".join(f"model check {label}: {row}" for row in table))
    if len(sys.argv) == 6:
        with open(sys.argv[5], "w") as handle:
            handle.write("\n".join(table) + "\n")
    if compared == 0:
        fail(label, "no check is timed in both sessions")
    if untimed:
        print(f"model check {label}: note: {len(untimed)} checks timed in neither session "
              f"(ports held by case analysis or read by nothing), such as {', '.join(untimed[:3])}")
    if misses:
        for miss in misses[:10]:
            print(f"model check {label}: {miss}")
        fail(label, f"{len(misses)} of {compared} checks are more optimistic through the model "
                    f"than flat by over {tolerance} ns, or timed in one session only")
    print(f"model check {label}: {compared} checks, none more optimistic through the model "
          f"than flat by over {tolerance} ns, PASS")


if __name__ == "__main__":
    main()
