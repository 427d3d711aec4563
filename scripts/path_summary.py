#!/usr/bin/env python3
# ==========================================================================
# path_summary.py : short form of timing reports' worst paths
# ==========================================================================

import argparse
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def summary(block):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    kind = re.search(r"Path Type: (\w+)", block).group(1)
    slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
    if not slack:
        raise ValueError(f"no slack in the path from {start} to {end}")
    lines = block.splitlines()
    arrival_at = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch = capture = None
    stages = []
    for line in lines[:arrival_at]:
        match = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            continue
        delay, time, pin, cell = float(match.group(1)), float(match.group(2)), match.group(3), match.group(4)
        if pin.endswith(("/CLK", "/clk0", "/clk1", "/clk_core", "/clk_axi")) and launch is None and stages == []:
            launch = time
            continue
        if launch is not None:
            stages.append((delay, pin, cell))
    for line in lines[arrival_at:]:
        match = re.match(r"\s*(?:[\d.]+\s+)*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
        if match and capture is None and match.group(3).endswith(("/CLK", "/clk0", "/clk1", "/clk_core", "/clk_axi", "/GATE")):
            capture = float(match.group(2))
    data = sum(delay for delay, _, _ in stages)
    cells = {}
    for _, _, cell in stages:
        name = re.sub(r"^sky130_fd_sc_hd__", "", cell)
        cells[name] = cells.get(name, 0) + 1
    common = sorted(cells.items(), key=lambda item: -item[1])[:3]
    worst = max(stages, key=lambda stage: stage[0]) if stages else (0.0, "-", "-")
    head = f"{kind:3s} slack {float(slack.group(1)):7.3f} ns  {start} -> {end}\n"
    clocks = (f"launch clock {launch:.3f} ns, " if launch is not None else "launched at an input port, ")
    clocks += (f"capture clock {capture:.3f} ns" if capture is not None else "no capture clock (maximum delay)")
    if not stages:
        return head + "      " + clocks
    return (head + "      " + clocks + f", data {data:.3f} ns in {len(stages)} stages; most used: "
            + ", ".join(f"{name} x{count}" for name, count in common)
            + f"; slowest stage {worst[0]:.3f} ns at {worst[1]} ({re.sub(r'^sky130_fd_sc_hd__', '', worst[2])})")


def main():
    parser = argparse.ArgumentParser(description="one paragraph for each path of OpenSTA reports")
    parser.add_argument("--title", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    print(args.title)
    for report in args.reports:
        text = open(report).read()
        found = list(paths(text))
        if not found:
            raise ValueError(f"{report}: no path")
        print(f"\n{report}")
        for block in found:
            print(summary(block))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, StopIteration) as error:
        print(f"path_summary: {error}", file=sys.stderr)
        sys.exit(1)
