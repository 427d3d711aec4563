#!/usr/bin/env python3
# ==========================================================================
# lef_antenna.py : one antenna entry of each kind per abstract pin
# ==========================================================================
"""Usage: lef_antenna.py ABSTRACT.lef

Every pin of a macro abstract may give each antenna area at most once for
each layer and oxide model, and may not give one kind both with and without
a layer. Exits
1 and names the pins otherwise.
"""

import re
import sys
from collections import Counter

ENTRY = re.compile(r"^\s*(ANTENNA\w+)\s+([0-9.eE+-]+)(?:\s+LAYER\s+(\S+))?\s*;\s*$")
MODEL = re.compile(r"^\s*ANTENNAMODEL\s+(OXIDE\d)\s*;\s*$")


def main(path):
    pins = 0
    bad = []
    entries = 0
    pin = None
    counts = Counter()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
            model = "OXIDE1"
            counts = Counter()
            pins += 1
            continue
        if pin is None:
            continue
        if words[:1] == ["END"] and words[1:2] == [pin]:
            for (kind, oxide, layer), count in sorted(counts.items()):
                if count > 1:
                    bad.append(f"{pin}: {count} {kind} entries on {layer or 'no layer'} ({oxide})")
            for kind, oxide in sorted({key[:2] for key in counts}):
                layers = {key[2] for key in counts if key[:2] == (kind, oxide)}
                if "" in layers and len(layers) > 1:
                    bad.append(f"{pin}: {kind} both with and without a layer ({oxide})")
            pin = None
            continue
        oxide = MODEL.match(line)
        if oxide:
            model = oxide.group(1)
            continue
        match = ENTRY.match(line)
        if match:
            counts[(match.group(1), model, match.group(3) or "")] += 1
            entries += 1
        elif line.strip().startswith("ANTENNA") and not match:
            sys.exit(f"{path}:{number}: unparsed antenna line: {line.strip()}")
    if pins == 0:
        sys.exit(f"{path}: no pins")
    if bad:
        print(f"FAIL {path}: {len(bad)} repeated antenna entries")
        for item in bad:
            print("  " + item)
        return 1
    print(f"PASS {path}: {pins} pins, {entries} antenna entries, none repeated")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
