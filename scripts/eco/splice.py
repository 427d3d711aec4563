#!/usr/bin/env python3
# ==========================================================================
# splice.py : changed nets' wiring into the release's DEF
# ==========================================================================

import argparse
import re
import sys


def sections(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(name + ' '))
    end = next(index for index, line in enumerate(lines) if line.startswith('END ' + name))
    return start, end


def rule_entries(lines):
    """Rules of a NONDEFAULTRULES section by name, each as its lines."""
    found, name = {}, None
    for line in lines:
        match = re.match(r'\s*-\s+(\S+)', line)
        if match:
            name = match.group(1)
            found[name] = []
        if name is not None:
            found[name].append(line)
    return found


def entries(lines, start, end):
    """Net entries of a NETS section by name: (first line, last line)."""
    found, index = {}, start + 1
    while index < end:
        line = lines[index]
        match = re.match(r'\s*-\s+(\S+)', line)
        if not match:
            raise SystemExit('splice: unparsed line %d: %s' % (index + 1, line.strip()))
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        found[match.group(1).replace('\\', '')] = (first, index)
        index += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('patched', help='DEF of the edited release, changed nets without wiring')
    parser.add_argument('routed', help='DEF of the routing session')
    parser.add_argument('nets', help='changed nets, one a line')
    parser.add_argument('out')
    arguments = parser.parse_args()

    patched = open(arguments.patched).read().split('\n')
    routed = open(arguments.routed).read().split('\n')
    names = [line.strip().replace('\\', '') for line in open(arguments.nets) if line.strip()]

    # Vias of the routing session that the release lacks
    for name in ('VIAS',):
        if any(line.startswith(name + ' ') for line in routed):
            start, end = sections(routed, name)
            if end - start > 1 and not any(line.startswith(name + ' ') for line in patched):
                raise SystemExit('splice: the routing session made vias that the release has no section for')
            if any(line.startswith(name + ' ') for line in patched):
                own_start, own_end = sections(patched, name)
                own = set(re.findall(r'^\s*-\s+(\S+)', '\n'.join(patched[own_start:own_end]), re.M))
                new = set(re.findall(r'^\s*-\s+(\S+)', '\n'.join(routed[start:end]), re.M))
                if new - own:
                    raise SystemExit('splice: vias %s are not in the release' % ' '.join(sorted(new - own)))

    # Rules of the changed nets' wiring that the release lacks
    if any(line.startswith('NONDEFAULTRULES ') for line in routed):
        rule_start, rule_end = sections(routed, 'NONDEFAULTRULES')
        if not any(line.startswith('NONDEFAULTRULES ') for line in patched):
            at = next(index for index, line in enumerate(patched) if line.startswith('COMPONENTS '))
            patched = patched[:at] + routed[rule_start:rule_end + 1] + [''] + patched[at:]
        else:
            own_start, own_end = sections(patched, 'NONDEFAULTRULES')
            own = rule_entries(patched[own_start + 1:own_end])
            theirs = rule_entries(routed[rule_start + 1:rule_end])
            added = [lines for name, lines in theirs.items() if name not in own]
            for name in own:
                if name in theirs and theirs[name] != own[name]:
                    raise SystemExit('splice: rule %s differs between the release and the routes' % name)
            insert = [line for lines in added for line in lines]
            count = len(own) + len(added)
            patched = patched[:own_start] + ['NONDEFAULTRULES %d ;' % count] + patched[own_start + 1:own_end] + \
                insert + patched[own_end:]

    start, end = sections(patched, 'NETS')
    own = entries(patched, start, end)
    start_routed, end_routed = sections(routed, 'NETS')
    theirs = entries(routed, start_routed, end_routed)

    replaced = {}
    for name in names:
        if name not in own or name not in theirs:
            raise SystemExit('splice: net %s is missing from %s' % (name, 'the release' if name not in own else 'the routes'))
        first, last = theirs[name]
        text = routed[first:last + 1]
        if not any('ROUTED' in line for line in text):
            head = ' '.join(text).split('+')[0]
            if len(re.findall(r'\(\s*\S+\s+\S+\s*\)', head)) > 1:
                raise SystemExit('splice: net %s was not routed' % name)
        replaced[own[name][0]] = (own[name][1], text)

    output, index = [], 0
    while index < len(patched):
        if index in replaced:
            last, text = replaced[index]
            output += text
            index = last + 1
            continue
        output.append(patched[index])
        index += 1
    open(arguments.out, 'w').write('\n'.join(output))
    print('splice: %d nets spliced into %s' % (len(replaced), arguments.out))


if __name__ == '__main__':
    sys.exit(main())
