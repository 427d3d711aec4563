#!/usr/bin/env python3
# ==========================================================================
# check_held.py : wiring of every held net unchanged by a metal-only change
# ==========================================================================

import argparse
import re
import sys


def nets(path):
    """Each regular net's entry, pins and routes, as its lines without spaces at the ends."""
    found, inside, name, lines = {}, False, None, []
    for line in open(path):
        if line.startswith('NETS '):
            inside = True
            continue
        if line.startswith('END NETS'):
            break
        if not inside:
            continue
        match = re.match(r'\s*-\s+(\S+)', line)
        if match and name is None:
            name, lines = match.group(1).replace('\\', ''), []
        if name is not None:
            lines.append(line.strip())
            if line.rstrip().endswith(';'):
                found[name] = lines
                name = None
    if not found:
        raise SystemExit('held: no NETS section in %s' % path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('release', help='DEF of the release')
    parser.add_argument('changed', help='DEF after the change')
    parser.add_argument('nets', help='nets that the change routes, one a line')
    arguments = parser.parse_args()

    release, changed = nets(arguments.release), nets(arguments.changed)
    routed = set(line.strip().replace('\\', '') for line in open(arguments.nets) if line.strip())
    faults = []
    for name in sorted(set(release) | set(changed)):
        if name in routed:
            continue
        if name not in changed or name not in release:
            faults.append('%s is %s' % (name, 'gone' if name not in changed else 'new'))
        elif release[name] != changed[name]:
            faults.append('%s changed' % name)
    for fault in faults[:20]:
        print('held: ' + fault)
    held = len(set(release) - routed)
    if faults:
        print('held: %d of %d nets outside the change differ: FAIL' % (len(faults), held))
        return 1
    print('held: %d nets outside the change keep their pins and wiring, %d nets routed anew: PASS'
          % (held, len(routed)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
