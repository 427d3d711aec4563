#!/usr/bin/env python3
# ==========================================================================
# plan.py : spare mapping, scan splice and edits of a metal-only change
# ==========================================================================

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import netlist as gates  # noqa: E402

PREFIX = 'sky130_fd_sc_hd__'
SYNCHRONIZER = re.compile(r'u_rst_\w+_sync\.')

# Longest wire that each spare meets the slew limit with at ss (specification,
# section 15.2), less a fifth for detours. A load within NEAR stays on the driver.
REACH = {'a21oi_2': 100.0, 'xor2_2': 100.0, 'o21ai_2': 104.0, 'nor2_2': 104.0, 'nand2_2': 132.0,
         'mux2_1': 152.0, 'sdfxtp_1': 100.0, 'buf_2': 292.0, 'inv_2': 292.0, 'buf_4': 524.0, 'inv_4': 524.0}
NEAR = 30.0


def reach(master):
    """Slew reach of a cell of the base by its kind and strength, in um."""
    master = master.replace(PREFIX, '')
    if master in REACH:
        return REACH[master]
    found = re.search(r'_(\d+)$', master)
    strength = int(found.group(1)) if found else 1
    complex_gate = re.match(r'(a|o)\d', master) is not None
    return {1: 60.0 if complex_gate else 100.0, 2: 200.0}.get(strength, 450.0 if strength <= 4 else 600.0)


# --------------------------------------------------------------------------
# Layout data
# --------------------------------------------------------------------------

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_places(path, sizes):
    """Centre of every placed component, in um."""
    places, units, inside = {}, 1000.0, False
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            found = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
            if found:
                name = found.group(1).replace('\\', '')
                width, height = sizes.get(found.group(2), (0.0, 0.0))
                places[name] = (int(found.group(3)) / units + width / 2, int(found.group(4)) / units + height / 2)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


# --------------------------------------------------------------------------
# Patch cells from the cone comparison
# --------------------------------------------------------------------------

def patch_cells(cones):
    """Cells to place on spares: each with its cell, inputs and output reference."""
    cells, roots = [], {}
    cuts = cones['cuts']

    def reference(net):
        cut = cuts.get(net)
        if cut is None:
            return ('new', net)
        if 'tie' in cut:
            return ('tie', cut['tie'])
        if 'register' in cut:
            return ('register', cut['register'])
        return ('base', cut['base'])

    for gate in cones['gates']:
        owner = None
        cells.append({'id': gate['net'], 'cell': gate['cell'], 'function': 'gate %s of the patch netlist' % gate['name'],
                      'inputs': {pin: reference(net) for pin, net in gate['inputs'].items()}, 'output': gate['output'],
                      'owner': owner})
    for register, root in cones['roots'].items():
        roots[register] = ('new', root)

    # Templates: old | (new and conditions), as nand2, inv, a21oi and inv
    for register, found in sorted(cones['templates'].items()):
        if found['kind'] != 'or':
            raise SystemExit('plan: template %s of %s has no cell mapping' % (found['kind'], register))
        tag = register.split('$')[0].replace('u_regs.', '')
        condition = [('register', name[4:]) if name.startswith('reg:') else ('base', name) for name in found['condition']]
        label = '%s next state: old or %s' % (register.split('$')[0], ' and '.join(
            [found['source'].split('$')[0]] + [name for kind, name in condition]))
        if len(condition) == 1:
            term = condition[0]
        elif len(condition) == 2:
            cells.append({'id': tag + '/nand', 'cell': PREFIX + 'nand2_2', 'function': label + ' (nand of the conditions)',
                          'inputs': {'A': condition[0], 'B': condition[1]}, 'output': 'Y'})
            cells.append({'id': tag + '/and', 'cell': PREFIX + 'inv_2', 'function': label + ' (and of the conditions)',
                          'inputs': {'A': ('new', tag + '/nand')}, 'output': 'Y'})
            term = ('new', tag + '/and')
        else:
            raise SystemExit('plan: template of %s has %d conditions' % (register, len(condition)))
        cells.append({'id': tag + '/sum', 'cell': PREFIX + 'a21oi_2', 'function': label + ' (inverted sum)',
                      'inputs': {'A1': ('register', found['source']), 'A2': term, 'B1': ('base', found['old'])},
                      'output': 'Y'})
        cells.append({'id': tag + '/next', 'cell': PREFIX + 'inv_2', 'function': label,
                      'inputs': {'A': ('new', tag + '/sum')}, 'output': 'Y'})
        roots[register] = ('new', tag + '/next')
    return cells, roots


# --------------------------------------------------------------------------
# Plan
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--cones', required=True)
    parser.add_argument('--netlist', required=True, help='netlist of the release layout')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--clock', default='clk_core', help='clock of the new registers')
    parser.add_argument('--prefix', default='eco15_', help='names of new nets')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--chains-out', required=True)
    arguments = parser.parse_args()

    cones = json.load(open(arguments.cones))
    libraries = {}
    for path in arguments.liberty:
        libraries.update(gates.read_liberty(path))
    base = gates.read_verilog(arguments.netlist)
    gates.connect(base, libraries)
    places = read_places(arguments.def_file, read_sizes(arguments.lef))
    original_pins = {(name, pin): net for name, instance in base.instances.items() for pin, net in instance.pins.items()}

    def position(instance_name):
        if instance_name not in places:
            raise SystemExit('plan: %s has no place in the layout' % instance_name)
        return places[instance_name]

    def driver_place(net):
        driver = base.driver.get(net)
        if driver is None or driver[0] == 'port':
            return None
        return position(driver[0])

    # Free spares by cluster and cell
    spares, ties = {}, {}
    for name, instance in base.instances.items():
        found = re.match(r'spare_(\d+)_(.+)_(\d+)$', name)
        if not found:
            continue
        cluster, kind = int(found.group(1)), found.group(2)
        if kind == 'tie':
            ties.setdefault(cluster, []).append(name)
            continue
        cell = libraries[instance.cell]
        if any(pin in instance.pins for pin in cell.outputs):
            raise SystemExit('plan: spare %s already drives a net' % name)
        spares.setdefault((cluster, instance.cell), []).append(name)
    for key in spares:
        spares[key].sort()
    centres = {}
    for (cluster, _cell), names in spares.items():
        centres.setdefault(cluster, []).extend(position(name) for name in names)
    centres = {cluster: centroid(points) for cluster, points in centres.items()}

    cells, roots = patch_cells(cones)
    by_id = {cell['id']: cell for cell in cells}
    registers = {register['name']: register for register in cones.get('registers', [])}

    edits, table, used = [], [], {}
    net_names, count = {}, [0]

    def new_net(key, name=None):
        if key not in net_names:
            if name is None:
                count[0] += 1
                name = '%s%d' % (arguments.prefix, count[0])
            net_names[key] = name
            edits.append(('net', name))
        return net_names[key]

    # New registers on spare flops of their clock, beside what they connect to
    def register_anchor(name):
        points = []
        for cell in cells:
            if ('register', name) in cell['inputs'].values():
                points += [driver_place(reference[1]) for reference in cell['inputs'].values() if reference[0] == 'base']
        for register, found in cones['templates'].items():
            if found['source'] == name:
                points.append(position(found['load'][0]))
        return centroid(points)

    flop_cell = PREFIX + 'sdfxtp_1'
    for name in sorted(registers):
        anchor = register_anchor(name)
        choices = []
        for (cluster, cell), names in spares.items():
            if cell != flop_cell:
                continue
            for spare in names:
                clock = base.instances[spare].pins.get('CLK', '')
                if arguments.clock in clock and spare not in used:
                    choices.append((distance(position(spare), anchor), spare, cluster))
        if not choices:
            raise SystemExit('plan: no free spare flop on %s' % arguments.clock)
        _distance, spare, cluster = min(choices)
        used[spare] = {'cluster': cluster, 'cell': flop_cell, 'function': 'register %s' % name.split('$')[0],
                       'register': name}
        registers[name]['spare'] = spare
        new_net(('register', name), registers[name]['q'])

    # Gates from each root towards its sources, each on the nearest free spare of its cell
    order, seen = [], set()

    def visit(reference):
        if reference[0] != 'new' or reference[1] in seen:
            return
        seen.add(reference[1])
        order.append(reference[1])
        for input_reference in by_id[reference[1]]['inputs'].values():
            visit(input_reference)

    for register in sorted(roots):
        visit(roots[register])
    loads_of = {}
    for register, reference in roots.items():
        point = cones['points'].get(register)
        load = point[1][0] if point else registers[register]['spare']
        loads_of.setdefault(reference[1], []).append(load)
    for cell in cells:
        for reference in cell['inputs'].values():
            if reference[0] == 'new':
                loads_of.setdefault(reference[1], []).append(('cell', cell['id']))
    placed_at = {}

    def reference_place(reference):
        if reference[0] == 'base':
            return driver_place(reference[1])
        if reference[0] == 'register':
            return position(registers[reference[1]]['spare'])
        if reference[0] == 'new' and reference[1] in placed_at:
            return placed_at[reference[1]]
        return None

    def load_place(load):
        if isinstance(load, tuple):
            return placed_at.get(load[1])
        return position(load)

    # A register's gates go to one cluster where one has them all free
    groups, owner = {}, {}
    for register in sorted(roots):
        stack = [roots[register]]
        while stack:
            reference = stack.pop()
            if reference[0] != 'new' or reference[1] in owner:
                continue
            owner[reference[1]] = register
            groups.setdefault(register, []).append(reference[1])
            stack.extend(by_id[reference[1]]['inputs'].values())
    for register in sorted(groups):
        members = groups[register]
        # Each pin weighs by its driver's slew reach, so that weak sources
        # of the base pull the cluster towards them
        points = []
        for identifier in members:
            for reference in by_id[identifier]['inputs'].values():
                if reference[0] == 'base':
                    driver = base.driver.get(reference[1])
                    if driver and driver[0] != 'port':
                        points.append((position(driver[0]), 100.0 / reach(base.instances[driver[0]].cell)))
                elif reference[0] == 'register':
                    points.append((reference_place(reference), 100.0 / REACH['sdfxtp_1']))
            for load in loads_of.get(identifier, []):
                if not isinstance(load, tuple):
                    points.append((load_place(load), 100.0 / REACH['inv_2']))
        need = {}
        for identifier in members:
            need[by_id[identifier]['cell']] = need.get(by_id[identifier]['cell'], 0) + 1
        best = None
        for cluster, centre in centres.items():
            free = {cell: len([name for name in spares.get((cluster, cell), []) if name not in used]) for cell in need}
            if all(free[cell] >= count for cell, count in need.items()):
                cost = sum(weight * distance(centre, point) for point, weight in points)
                if best is None or cost < best[0]:
                    best = (cost, cluster)
        if best is None:
            continue
        for identifier in members:
            cell = by_id[identifier]
            spare = [name for name in spares[(best[1], cell['cell'])] if name not in used][0]
            used[spare] = {'cluster': best[1], 'cell': cell['cell'], 'function': cell['function'], 'id': identifier}
            cell['spare'] = spare
            placed_at[identifier] = position(spare)

    for identifier in order:
        cell = by_id[identifier]
        if 'spare' in cell:
            continue
        anchor = centroid([reference_place(reference) for reference in cell['inputs'].values()]
                          + [load_place(load) for load in loads_of.get(identifier, [])])
        choices = []
        for (cluster, master), names in spares.items():
            if master != cell['cell']:
                continue
            free = [name for name in names if name not in used]
            if free:
                choices.append((distance(centres[cluster], anchor), cluster, free[0]))
        if not choices:
            raise SystemExit('plan: no free spare %s' % cell['cell'])
        _distance, cluster, spare = min(choices)
        used[spare] = {'cluster': cluster, 'cell': cell['cell'], 'function': cell['function'], 'id': identifier}
        cell['spare'] = spare
        placed_at[identifier] = position(spare)

    # Connections
    def tie_net(cluster, value):
        for tie in sorted(ties.get(cluster, [])):
            pin = 'HI' if value else 'LO'
            net = base.instances[tie].pins.get(pin)
            if net is None:
                net = new_net(('tie', tie, pin), '%s_%s' % (tie, pin.lower()))
                edits.append(('connect', tie, pin, net))
                base.instances[tie].pins[pin] = net
            return net
        raise SystemExit('plan: cluster %d has no tie' % cluster)

    def net_of(reference, cluster):
        kind, value = reference
        if kind == 'base':
            return value
        if kind == 'tie':
            return tie_net(cluster, value)
        if kind == 'register':
            return net_names[('register', value)]
        return new_net(('new', value))

    for identifier in order:
        cell = by_id[identifier]
        spare, cluster = cell['spare'], used[cell['spare']]['cluster']
        for pin, reference in sorted(cell['inputs'].items()):
            edits.append(('disconnect', spare, pin))
            edits.append(('connect', spare, pin, net_of(reference, cluster)))
        edits.append(('connect', spare, cell['output'], new_net(('new', identifier))))
    for name, register in sorted(registers.items()):
        spare = register['spare']
        reference = roots[name]
        edits.append(('disconnect', spare, 'D'))
        edits.append(('connect', spare, 'D', net_of(reference, used[spare]['cluster'])))
        edits.append(('connect', spare, 'Q', net_names[('register', name)]))

    # Changed registers take the new next state at their D point
    removed_loads = []
    for register, reference in sorted(roots.items()):
        if register in registers:
            continue
        old_net, (instance, pin) = cones['points'][register]
        edits.append(('disconnect', instance, pin))
        edits.append(('connect', instance, pin, net_of(reference, None)))
        removed_loads.append((old_net, instance, pin))

    # Revision: the tie's two outputs swap their nets
    for step in cones['revision']:
        other = base.instances[step['instance']].pins.get(step['to'])
        edits.append(('disconnect', step['instance'], step['from']))
        if other is not None:
            edits.append(('disconnect', step['instance'], step['to']))
            edits.append(('connect', step['instance'], step['from'], other))
        edits.append(('connect', step['instance'], step['to'], step['net']))

    # Scan splice: between two flops of the clock that follow each other
    chains = []
    for line in open(arguments.chains):
        words = line.split()
        if words:
            chains.append(words)
    for name, register in sorted(registers.items()):
        spare = register['spare']
        best = None
        for chain in chains:
            flops = chain[3:]
            for index in range(len(flops) - 1):
                first, second = flops[index], flops[index + 1]
                if '/' in first or '/' in second or SYNCHRONIZER.search(first) or SYNCHRONIZER.search(second):
                    continue
                if first not in base.instances or second not in base.instances:
                    continue
                first_instance, second_instance = base.instances[first], base.instances[second]
                if arguments.clock not in first_instance.pins.get('CLK', '') or \
                        arguments.clock not in second_instance.pins.get('CLK', ''):
                    continue
                link = first_instance.pins.get('Q')
                if link is None or second_instance.pins.get('SCD') != link:
                    continue
                cost = distance(position(first), position(spare)) + distance(position(spare), position(second)) \
                    - distance(position(first), position(second))
                if best is None or cost < best[0]:
                    best = (cost, chain, index, first, second, link)
        if best is None:
            raise SystemExit('plan: no place in a chain for %s' % spare)
        cost, chain, index, first, second, link = best
        enable = base.instances[first].pins['SCE']
        if enable != base.instances[second].pins.get('SCE') and not second.startswith('spare_'):
            enable = base.instances[second].pins['SCE']
        if re.match(r'spare_\d+_tie', base.driver.get(enable, ('', ''))[0]):
            raise SystemExit('plan: the scan enable of %s would come from a tie' % spare)
        edits.append(('disconnect', spare, 'SCD'))
        edits.append(('connect', spare, 'SCD', link))
        edits.append(('disconnect', spare, 'SCE'))
        edits.append(('connect', spare, 'SCE', enable))
        base.instances[spare].pins['SCD'] = link
        base.instances[spare].pins['SCE'] = enable
        edits.append(('disconnect', second, 'SCD'))
        edits.append(('connect', second, 'SCD', net_names[('register', name)]))
        removed_loads.append((link, second, 'SCD'))
        chain.insert(3 + index + 1, spare)
        base.instances[spare].pins['Q'] = net_names[('register', name)]
        base.instances[second].pins['SCD'] = net_names[('register', name)]
        register['splice'] = {'chain': chain[0], 'after': first, 'before': second, 'added_wire_um': round(cost, 1)}

    # Freed gates: a gate whose output lost every load
    added = {}
    for edit in edits:
        if edit[0] == 'connect':
            added.setdefault(edit[3], 0)
            added[edit[3]] += 1
    freed, pending = [], list(removed_loads)
    while pending:
        net, instance, pin = pending.pop()
        loads = [load for load in base.loads.get(net, []) if load != (instance, pin)]
        base.loads[net] = loads
        if loads or added.get(net) or net in base.outputs:
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == 'port':
            continue
        gate = base.instances[driver[0]]
        library = libraries[gate.cell]
        if library.sequential or gate.name.startswith('spare_'):
            continue
        freed.append(gate.name)
        place = position(gate.name)
        cluster = min(ties, key=lambda number: distance(centres[number], place))
        edits.append(('disconnect', gate.name, driver[1]))
        for input_pin in library.inputs:
            if input_pin in gate.pins:
                pending.append((gate.pins[input_pin], gate.name, input_pin))
                edits.append(('disconnect', gate.name, input_pin))
                edits.append(('connect', gate.name, input_pin, tie_net(cluster, 0)))

    # A new net longer than its driver's slew reach ends in a spare buffer of
    # the driver's cluster, which takes the loads beyond 30 um
    drivers = {}
    for edit in edits:
        if edit[0] == 'connect' and edit[2] in ('Q', 'Y', 'X'):
            drivers[edit[3]] = edit[1]
    for net, driver in sorted(drivers.items()):
        loads = [edit for edit in edits if edit[0] == 'connect' and edit[3] == net and edit[1] != driver
                 and edit[2] not in ('Q', 'Y', 'X')]
        here = position(driver)
        length = sum(distance(here, position(edit[1])) for edit in loads)
        master = base.instances[driver].cell.replace(PREFIX, '')
        if length <= REACH.get(master, 100.0):
            continue
        cluster = int(driver.split('_')[1])
        free = [name for name in spares.get((cluster, PREFIX + 'buf_4'), []) + spares.get((cluster, PREFIX + 'buf_2'), [])
                if name not in used]
        if not free:
            raise SystemExit('plan: net %s needs a buffer and cluster %d has none free' % (net, cluster))
        buffer = free[0]
        far = [edit for edit in loads if distance(here, position(edit[1])) > NEAR]
        buffered = new_net(('buffered', net))
        for edit in far:
            edits[edits.index(edit)] = ('connect', edit[1], edit[2], buffered)
        edits.append(('disconnect', buffer, 'A'))
        edits.append(('connect', buffer, 'A', net))
        edits.append(('connect', buffer, 'X', buffered))
        used[buffer] = {'cluster': cluster, 'cell': base.instances[buffer].cell,
                        'function': 'repeater of %s (%.0f um of loads from %s)' % (net, length, master)}
        print('plan: %s from %s reaches %.0f um of loads, over its %.0f um; %d loads move behind %s'
              % (net, master, length, REACH.get(master, 100.0), len(far), buffer))

    # Edits and the spare table
    with open(arguments.edits, 'w') as channel:
        channel.write('# Generated by scripts/eco/plan.py: edits of the metal-only change, in order\n')
        for edit in [edit for edit in edits if edit[0] == 'net'] + [edit for edit in edits if edit[0] != 'net']:
            channel.write(' '.join(edit) + '\n')
    with open(arguments.chains_out, 'w') as channel:
        for chain in chains:
            channel.write(' '.join(chain) + '\n')

    connected = {}
    for edit in edits:
        if edit[0] == 'connect':
            connected.setdefault(edit[3], []).append((edit[1], edit[2]))
    for spare, entry in sorted(used.items(), key=lambda item: (item[1]['cluster'], item[0])):
        instance = base.instances[spare]
        here = position(spare)
        sources, loads = [], []
        for edit in edits:
            if edit[0] == 'connect' and edit[1] == spare:
                pin, net = edit[2], edit[3]
                if pin in ('Q', 'Y', 'X'):
                    for load_instance, _load_pin in connected.get(net, []):
                        if load_instance != spare:
                            loads.append(round(distance(here, position(load_instance)), 1))
                    for load_instance, _load_pin in base.loads.get(net, []):
                        if load_instance not in ('port', spare):
                            loads.append(round(distance(here, position(load_instance)), 1))
                else:
                    driver = base.driver.get(net)
                    if driver and driver[0] != 'port':
                        sources.append(round(distance(here, position(driver[0])), 1))
                    else:
                        for other, other_pin in connected.get(net, []):
                            if other_pin in ('Q', 'Y', 'X', 'HI', 'LO'):
                                sources.append(round(distance(here, position(other)), 1))
        table.append({'spare': spare, 'cluster': entry['cluster'], 'cell': instance.cell.replace(PREFIX, ''),
                      'function': entry['function'], 'from_sources_um': sources, 'to_loads_um': loads})
    # Every net that an edit connects or disconnects is routed anew
    touched = set()
    for edit in edits:
        if edit[0] == 'connect':
            touched.add(edit[3])
        elif edit[0] == 'disconnect' and (edit[1], edit[2]) in original_pins:
            touched.add(original_pins[(edit[1], edit[2])])
    plan = {'used': table, 'registers': registers, 'freed': freed, 'revision': cones['revision'],
            'nets': sorted(touched),
            'edits': len(edits)}
    json.dump(plan, open(arguments.table, 'w'), indent=1, sort_keys=True)
    print('plan: %d spares used, %d freed gates, %d edits, %d nets touched'
          % (len(used), len(freed), len(edits), len(plan['nets'])))
    for row in table:
        print('plan: cluster %2d %-10s %-22s from %s to %s: %s' % (row['cluster'], row['cell'], row['spare'],
                                                                   row['from_sources_um'], row['to_loads_um'],
                                                                   row['function']))
    for name, register in sorted(registers.items()):
        print('plan: %s on %s, chain %s between %s and %s (%.1f um more)'
              % (name, register['spare'], register['splice']['chain'], register['splice']['after'],
                 register['splice']['before'], register['splice']['added_wire_um']))


if __name__ == '__main__':
    main()
