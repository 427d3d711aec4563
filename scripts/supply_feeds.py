#!/usr/bin/env python3
# ==========================================================================
# supply_feeds.py : supply feed points of both levels for the IR check
# ==========================================================================

import argparse
import re
import sys


def supply_straps(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    straps = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(vccd1|vssd1)\b", entry)
        if not match:
            continue
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", entry)
        if not place:
            raise ValueError(f"{path}: supply pin {match.group(1)} is not placed in orientation N")
        x0, y0 = int(place.group(1)), int(place.group(2))
        for layer, *box in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            xa, ya, xb, yb = (int(v) for v in box)
            straps.setdefault(match.group(2), []).append(
                (layer, (x0 + xa) / units, (y0 + ya) / units, (x0 + xb) / units, (y0 + yb) / units))
    if set(straps) != {"vccd1", "vssd1"}:
        raise ValueError(f"{path}: supply straps missing")
    return straps


def instance_origin(path, name):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    place = re.search(r"\n\s*-\s+" + re.escape(name) + r"\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\b", text)
    if not place:
        raise ValueError(f"{path}: {name} is not placed in orientation N")
    return int(place.group(1)) / units, int(place.group(2)) / units


def toml_list(points):
    return "[" + ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points) + "]"


def main():
    parser = argparse.ArgumentParser(description="feed points of the top's and the lanes' supply straps")
    parser.add_argument("top_def")
    parser.add_argument("lane_def")
    parser.add_argument("--lane", required=True, help="a lane's instance name in the top")
    args = parser.parse_args()

    top = supply_straps(args.top_def)
    lane = supply_straps(args.lane_def)

    # The chip joins the top's met5 straps at both ends, on the west and east
    # edges of the core
    print("# Top: both ends of every met5 strap")
    for net in ("vccd1", "vssd1"):
        points = []
        for layer, xa, ya, xb, yb in top[net]:
            y = (ya + yb) / 2
            points += [(layer, xa + 0.8, y), (layer, xb - 0.8, y)]
        print(f"sources.{net} = {toml_list(points)}")

    # A lane is fed where the top's met5 straps cross its met4 straps
    ox, oy = instance_origin(args.top_def, args.lane)
    print("# Lane: crossings of the top's met5 straps with the lane's met4 straps")
    for net in ("vccd1", "vssd1"):
        points = []
        for _, ta, tya, tb, tyb in top[net]:
            y = (tya + tyb) / 2 - oy
            for layer, xa, ya, xb, yb in lane[net]:
                if ya <= y <= yb:
                    points.append((layer, (xa + xb) / 2, y))
        if not points:
            raise ValueError(f"no crossing on {net}")
        print(f"sources.{net} = {toml_list(points)}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"supply_feeds: {error}", file=sys.stderr)
        sys.exit(1)
