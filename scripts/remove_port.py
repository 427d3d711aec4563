#!/usr/bin/env python3
# ==========================================================================
# remove_port.py : turn one output port of a netlist into a wire
# ==========================================================================

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: remove_port.py PORT NETLIST")
    port, path = sys.argv[1], sys.argv[2]
    text = open(path).read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"remove_port.py: no module header in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"remove_port.py: {port} is not a port of {path}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"remove_port.py: no output declaration of {port} in {path}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
