#!/usr/bin/env python3
# ==========================================================================
# swap_first_cell.py : replace one cell of a netlist by another
# ==========================================================================

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: swap_first_cell.py CELL NEW_CELL NETLIST")
    cell, new_cell, path = sys.argv[1:]
    text = open(path).read()
    text, count = re.subn(r"^(\s*)" + re.escape(cell) + r"(\s)", r"\g<1>" + new_cell + r"\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"swap_first_cell.py: no {cell} in {path}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
