#!/usr/bin/env python3
# ==========================================================================
# cones.py : changed registers and their new gates
# ==========================================================================

import argparse
import hashlib
import json
import sys

import numpy

sys.path.insert(0, __file__.rsplit('/', 1)[0])
import netlist as gates  # noqa: E402

WORDS = 256

# Nets behind a changed register's D that a one-term patch may take, and
# how many such patches are kept for the plan to choose from
POINT_DEPTH = 3
POINT_OPTIONS = 6
TIE_CELL = 'sky130_fd_sc_hd__conb_1'


def seed_of(key):
    return int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')


def signature(value):
    return value.tobytes()


def registers(netlist, cells):
    return sorted(name for name, instance in netlist.instances.items()
                  if instance.cell in cells and cells[instance.cell].next_state)


def revision_step(base, patch, prefix):
    """Tie cells of the revision whose bit net moves to the other output."""
    steps = []
    for name, instance in sorted(patch.instances.items()):
        if not name.startswith(prefix) or instance.cell != TIE_CELL:
            continue
        old = base.instances.get(name)
        if old is None:
            raise SystemExit('cones: revision tie %s is missing from the base' % name)
        new_pin = [pin for pin in ('HI', 'LO') if pin in instance.pins and patch.loads.get(instance.pins[pin])]
        old_pin = [pin for pin in ('HI', 'LO') if pin in old.pins and base.loads.get(old.pins[pin])]
        if len(new_pin) != 1 or len(old_pin) != 1:
            raise SystemExit('cones: revision tie %s drives %s in the base and %s in the patch' % (name, old_pin, new_pin))
        if new_pin != old_pin:
            net = old.pins[old_pin[0]]
            steps.append({'instance': name, 'net': net, 'from': old_pin[0], 'to': new_pin[0]})
    return steps


def apply_revision(base, steps):
    for step in steps:
        instance = base.instances[step['instance']]
        net = instance.pins.pop(step['from'])
        other = instance.pins.pop(step['to'], None)
        instance.pins[step['to']] = net
        if other is not None:
            instance.pins[step['from']] = other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist of the release layout')
    parser.add_argument('--patch', required=True, help='netlist synthesized from the new RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=VALUE held in both')
    parser.add_argument('--revision', default='u_regs.u_revision.')
    parser.add_argument('--prove', nargs='*', default=['u_regs.'],
                        help='prefixes of registers whose next state is proved, not only simulated')
    parser.add_argument('--timeout', type=int, default=60000, help='solver time-out a query, ms')
    parser.add_argument('--def', dest='def_file', help='layout of the base, to take the nearest of equal nets')
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(gates.read_liberty(path))
    base = gates.read_verilog(arguments.base)
    patch = gates.read_verilog(arguments.patch)
    gates.connect(base, cells)
    gates.connect(patch, cells)

    held = {}
    for item in arguments.hold:
        port, value = item.split('=')
        held['port:' + port] = int(value)

    # Revision first, so that the read data of ID compares equal
    steps = revision_step(base, patch, arguments.revision)
    apply_revision(base, steps)
    gates.connect(base, cells)

    prover = gates.Prover(arguments.timeout, held)
    base_simulation = gates.Simulator(base, cells, WORDS, held, seed_of)
    patch_simulation = gates.Simulator(patch, cells, WORDS, held, seed_of)

    # Registers by name
    base_registers = set(registers(base, cells))
    patch_registers = registers(patch, cells)
    changed, new = [], []
    for name in patch_registers:
        if name not in base_registers:
            new.append(name)
            continue
        if signature(base_simulation.next_state(name)) != signature(patch_simulation.next_state(name)):
            changed.append(name)
            continue
        if any(name.startswith(prefix) for prefix in arguments.prove):
            proved = prover.equal(prover.next_state('b', base, cells, name), prover.next_state('p', patch, cells, name))
            if proved is None:
                raise SystemExit('cones: the next state of %s is undecided' % name)
            if not proved:
                changed.append(name)
    lost = sorted(base_registers - set(patch_registers))

    # Every driven net of the base by its values
    by_signature = {}
    for net in base.driver:
        value = base_simulation.net(net)
        by_signature.setdefault(signature(value), []).append(net)
    zero = signature(base_simulation.constant(0))
    one = signature(base_simulation.constant(1))

    # Of equal base nets, a cut takes the one driven nearest the changed registers
    places, anchor = {}, None
    if arguments.def_file:
        import plan as layout
        places = layout.read_places(arguments.def_file, layout.read_sizes(arguments.lef))
        anchor = layout.centroid([places.get(name) for name in changed])

    def preference(net):
        instance_name = base.driver[net][0]
        if instance_name == 'port' or anchor is None or instance_name not in places:
            return (0.0, net)
        place = places[instance_name]
        return (abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]), net)

    # Other base nets proved equal to a chosen one, for the plan to take the
    # one whose driver reaches the spare best
    uniform = {}
    for value, nets in by_signature.items():
        for net in nets:
            uniform[net] = value

    def alternatives(net, most=12):
        """Equal nets, and complementary ones marked with a leading '!'."""
        found = [net]
        chosen = prover.term('b', base, cells, net)
        for other in sorted(by_signature.get(uniform[net], []), key=preference):
            if other == net or len(found) >= most:
                continue
            if prover.equal(chosen, prover.term('b', base, cells, other)):
                found.append(other)
        complement = signature(~base_simulation.net(net))
        count = 0
        for other in sorted(by_signature.get(complement, []), key=preference):
            if count >= most // 2:
                break
            if prover.equal('(not %s)' % chosen, prover.term('b', base, cells, other)):
                found.append('!' + other)
                count += 1
        return found

    # Walk each changed register's cone in the patch netlist
    new_gates, cuts, order = {}, {}, []

    def walk(net):
        if net in cuts or net in new_gates:
            return
        if net.startswith("1'b"):
            cuts[net] = {'tie': int(net == "1'b1")}
            return
        driver = patch.driver.get(net)
        if driver is None:
            raise SystemExit('cones: net %s of the patch has no driver' % net)
        instance_name, pin = driver
        if instance_name == 'port':
            cuts[net] = {'base': net, 'kind': 'port'}
            return
        instance = patch.instances[instance_name]
        cell = cells[instance.cell]
        if cell.sequential or cell.outputs.get(pin.split('[')[0]) is None:
            if instance_name in new:
                cuts[net] = {'register': instance_name}
                return
            old = base.instances.get(instance_name)
            if old is None or pin not in old.pins:
                raise SystemExit('cones: source %s/%s of the patch is not in the base' % (instance_name, pin))
            cuts[net] = {'base': old.pins[pin], 'kind': 'register' if cell.next_state else 'macro'}
            if old.pins[pin] in uniform:
                cuts[net]['alternatives'] = alternatives(old.pins[pin])
            return
        value = signature(patch_simulation.net(net))
        patch_term = prover.term('p', patch, cells, net)
        if value in (zero, one):
            if prover.equal(patch_term, 'true' if value == one else 'false'):
                cuts[net] = {'tie': int(value == one)}
                return
        for candidate in sorted(by_signature.get(value, []), key=preference):
            if prover.equal(patch_term, prover.term('b', base, cells, candidate)):
                cuts[net] = {'base': candidate, 'kind': 'equal', 'alternatives': alternatives(candidate)}
                return
        new_gates[net] = instance_name
        for input_pin in sorted(cell.inputs):
            input_net = instance.pins.get(input_pin)
            if input_net is not None:
                walk(input_net)
        order.append(net)

    def new_sources(net):
        found, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("1'b"):
                continue
            seen.add(current)
            driver = patch.driver.get(current)
            if driver is None or driver[0] == 'port':
                continue
            instance = patch.instances[driver[0]]
            if cells[instance.cell].sequential:
                if driver[0] in new:
                    found.add(driver[0])
                continue
            stack.extend(net for pin, net in instance.pins.items() if pin in cells[instance.cell].inputs)
        return sorted(found)

    def template(name, source, others):
        """Points of the old cone where one new term gives the new next state:
        p | (new & c) or p & !(new & c), p a net with one load on the way to
        D, and c one or two nets of the base (or another new register)."""
        new_state = prover.next_state('p', patch, cells, name)
        old_state = prover.next_state('b', base, cells, name)
        variable = prover.source('reg:' + source)
        if not prover.equal(new_state, old_state, ['(not %s)' % variable]):
            return []
        centre = prover.model([variable, '(not (= %s %s))' % (new_state, old_state)])
        if centre is None:
            return []
        base_centred = gates.Simulator(base, cells, WORDS, held, seed_of, centre)
        patch_centred = gates.Simulator(patch, cells, WORDS, held, seed_of, centre)
        new_value = patch_centred.next_state(name)
        old_value = base_centred.next_state(name)
        source_value = patch_centred.source('reg:' + source)
        nets = sorted(base.driver, key=preference)
        values = {net: base_centred.net(net) for net in nets}
        for other in others:
            nets.insert(0, 'reg:' + other)
            values['reg:' + other] = patch_centred.source('reg:' + other)

        # Points: the D point and nets behind it, each with one load
        start, start_load = old_d_point(name)
        points, frontier = [(start, start_load)], [start]
        for _depth in range(POINT_DEPTH):
            following = []
            for net in frontier:
                driver = base.driver.get(net)
                if driver is None or driver[0] == 'port':
                    continue
                instance = base.instances[driver[0]]
                cell = cells[instance.cell]
                if cell.sequential:
                    continue
                for pin in cell.inputs:
                    input_net = instance.pins.get(pin)
                    if input_net is None or input_net.startswith("1'b") or len(base.loads.get(input_net, [])) != 1:
                        continue
                    input_driver = base.driver.get(input_net)
                    if input_driver is None or input_driver[0] == 'port' or \
                            cells[base.instances[input_driver[0]].cell].sequential:
                        continue
                    points.append((input_net, (driver[0], pin)))
                    following.append(input_net)
            frontier = following

        def substituted(net, point, point_term, on_path, memo):
            if net == point:
                return point_term
            if net not in on_path:
                return prover.term('b', base, cells, net)
            if net in memo:
                return memo[net]
            instance_name, pin = base.driver[net]
            instance = base.instances[instance_name]
            function = cells[instance.cell].outputs[pin]

            def operand(variable_name):
                input_net = instance.pins.get(variable_name)
                if input_net is None or input_net == "1'b0":
                    return 'false'
                if input_net == "1'b1":
                    return 'true'
                return substituted(input_net, point, point_term, on_path, memo)

            memo[net] = gates.liberty_to_smt(function, operand)
            return memo[net]

        found = []
        for point, point_load in points:
            # Nets between the point and D, whose function the point changes
            on_path, stack = set(), [start]
            parents = {}
            while stack:
                net = stack.pop()
                driver = base.driver.get(net)
                if driver is None or driver[0] == 'port' or net == point:
                    continue
                instance = base.instances[driver[0]]
                for pin in cells[instance.cell].inputs:
                    input_net = instance.pins.get(pin)
                    if input_net is not None and input_net not in parents and not input_net.startswith("1'b"):
                        parents[input_net] = net
                        stack.append(input_net)
            net = point
            while net != start and net in parents:
                net = parents[net]
                on_path.add(net)
            on_path.add(start)
            if point != start and point not in parents:
                continue
            forced_high = gates.Simulator(base, cells, WORDS, held, seed_of, centre, {point: 1}).net(start)
            forced_low = gates.Simulator(base, cells, WORDS, held, seed_of, centre, {point: 0}).net(start)
            for kind in ('or', 'andnot'):
                changed_to = forced_high if kind == 'or' else forced_low
                need = source_value & (new_value ^ old_value)
                broken = need & (changed_to ^ new_value)
                avoid = source_value & ~(new_value ^ old_value) & (changed_to ^ new_value)
                if broken.any() or not need.any():
                    continue
                covering = [net for net in nets if numpy.array_equal(values[net] & need, need)]
                single = [net for net in covering if not (values[net] & avoid).any()]
                choices = [(net,) for net in single[:20]]
                if not choices:
                    masks = numpy.array([values[net] & avoid for net in covering[:400]])
                    for index in range(len(masks)):
                        clear = ~(masks & masks[index]).any(axis=1)
                        choices += [(covering[index], covering[other]) for other in numpy.nonzero(clear)[0]
                                    if other > index]
                    choices.sort(key=lambda pair: sum(preference(net)[0] if not net.startswith('reg:') else 0.0
                                                      for net in pair))
                    choices = choices[:30]
                point_term = prover.term('b', base, cells, point)
                for choice in choices:
                    condition = ' '.join([variable] + [prover.source(net) if net.startswith('reg:') else
                                                       prover.term('b', base, cells, net) for net in choice])
                    term = '(and %s)' % condition
                    patched = '(or %s %s)' % (point_term, term) if kind == 'or' else \
                        '(and %s (not %s))' % (point_term, term)
                    candidate = substituted(start, point, patched, on_path, {})
                    if prover.equal(candidate, new_state):
                        found.append({'kind': kind, 'condition': list(choice), 'old': point, 'load': list(point_load)})
                        break
                if len(found) >= POINT_OPTIONS:
                    return found
        return found

    def old_d_point(name):
        """The net that feeds the register's D, ahead of any delay cells that hold repair put there."""
        instance = base.instances[name]
        net, load = instance.pins['D'], (name, 'D')
        while True:
            driver = base.driver.get(net)
            if driver is None or driver[0] == 'port' or len(base.loads.get(net, [])) != 1:
                return net, load
            cell = base.instances[driver[0]].cell
            if not any(word in cell for word in ('__dlygate', '__dlymetal', '__clkdlybuf')):
                return net, load
            load = (driver[0], 'A')
            net = base.instances[driver[0]].pins['A']

    roots, templates = {}, {}
    for name in changed + new:
        instance = patch.instances[name]
        d_net = instance.pins['D']
        sources = new_sources(d_net)
        found = []
        for source in sources if name in changed else []:
            found = template(name, source, [other for other in sources if other != source])
            if found:
                for option in found:
                    option['alternatives'] = {net: alternatives(net) for net in option['condition']
                                              if not net.startswith('reg:')}
                templates[name] = {'source': source, 'options': found}
                break
        if found:
            continue
        roots[name] = d_net
        walk(d_net)

    # Report
    result = {
        'revision': steps,
        'changed': changed,
        'new': new,
        'lost': lost,
        'roots': roots,
        'templates': templates,
        'points': {name: list(old_d_point(name)) for name in changed},
        'gates': [],
        'cuts': cuts,
    }
    for net in order:
        instance = patch.instances[new_gates[net]]
        cell = cells[instance.cell]
        output_pin = [pin for pin in instance.pins if pin.split('[')[0] in cell.outputs][0]
        result['gates'].append({'name': instance.name, 'cell': instance.cell, 'output': output_pin, 'net': net,
                                'inputs': {pin: instance.pins[pin] for pin in cell.inputs if pin in instance.pins}})
    for name in new:
        instance = patch.instances[name]
        result.setdefault('registers', []).append({'name': name, 'cell': instance.cell,
                                                   'q': instance.pins.get('Q'), 'd': instance.pins['D']})
    prover.close()
    json.dump(result, open(arguments.out, 'w'), indent=1, sort_keys=True)
    print('cones: revision steps %d, changed registers %d (%s), new registers %d (%s), lost %d, gates from the walk %d, '
          'templates %d, proofs %d'
          % (len(steps), len(changed), ' '.join(changed), len(new), ' '.join(new), len(lost), len(order),
             len(templates), prover.count))
    for name, found in sorted(templates.items()):
        for option in found['options']:
            print('cones: %s: at %s, %s %s %s and %s' % (name, option['old'], option['old'],
                                                         'or' if option['kind'] == 'or' else 'and not',
                                                         found['source'].split('$')[0],
                                                         ' and '.join(option['condition'])))


if __name__ == '__main__':
    main()
