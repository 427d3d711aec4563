# ==========================================================================
# netlist.py : gate netlist reader and bit-parallel simulator
# ==========================================================================

import re

import numpy


# --------------------------------------------------------------------------
# Cell functions from Liberty
# --------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.capacitance = {}
        self.transitions = {}
        self.delays = {}
        self.next_state = None
        self.state_pins = {}
        self.sequential = False


def read_liberty(path, wanted=None):
    """Cells by name, with each output's function and a flop's next state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if wanted is not None and name not in wanted:
            continue
        start = match.end()
        depth, index = 1, start
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        cells[name] = parse_cell(name, body)
    return cells


def blocks(body, keyword):
    for match in re.finditer(r'\b%s\s*\(([^)]*)\)\s*\{' % keyword, body):
        start = match.end()
        depth, index = 1, start
        while depth:
            if body[index] == '{':
                depth += 1
            elif body[index] == '}':
                depth -= 1
            index += 1
        yield match.group(1).replace('"', '').strip(), body[start:index]


def parse_cell(name, body):
    cell = Cell(name)
    # A scan flop repeats its pins in a test_cell group, which is left out
    body = re.sub(r'\btest_cell\s*\(\s*\)\s*\{', 'test_cell_', body)
    test = body.find('test_cell_')
    if test >= 0:
        depth, index = 1, test + len('test_cell_')
        while depth:
            if body[index] == '{':
                depth += 1
            elif body[index] == '}':
                depth -= 1
            index += 1
        body = body[:test] + body[index:]
    for kind in ('ff', 'latch'):
        for names, group in blocks(body, kind):
            cell.sequential = True
            state, state_inverse = [part.strip() for part in names.split(',')]
            found = re.search(r'next_state\s*:\s*"([^"]*)"', group)
            if found:
                cell.next_state = found.group(1)
            cell.state_pins = {state: False, state_inverse: True}
    if 'clock_gating_integrated_cell' in body:
        cell.sequential = True
    groups = list(blocks(body, 'pin')) + list(blocks(body, 'bus'))
    for pin, group in groups:
        if '[' in pin:
            continue
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', group)
        if not direction:
            continue
        if direction.group(1) == 'input':
            cell.inputs.append(pin)
            found = re.search(r'\bcapacitance\s*:\s*([0-9.eE+-]+)', group)
            if found:
                cell.capacitance[pin] = float(found.group(1))
        elif direction.group(1) == 'output':
            function = re.search(r'function\s*:\s*"([^"]*)"', group)
            cell.outputs[pin] = function.group(1) if function else None
            for kinds, store in ((('rise_transition', 'fall_transition'), cell.transitions),
                                 (('cell_rise', 'cell_fall'), cell.delays)):
                store[pin] = read_tables(group, kinds)
    return cell


def read_tables(group, kinds):
    tables = []
    if True:
            for kind in kinds:
                for _template, table in blocks(group, kind):
                    first = re.search(r'index_1\s*\(\s*"([^"]*)"', table)
                    second = re.search(r'index_2\s*\(\s*"([^"]*)"', table)
                    values = re.search(r'values\s*\((.*?)\)\s*;', table, re.S)
                    if not (first and second and values):
                        continue
                    rows = [[float(value) for value in row.split(',')]
                            for row in re.findall(r'"([^"]*)"', values.group(1))]
                    tables.append(([float(value) for value in first.group(1).split(',')],
                                   [float(value) for value in second.group(1).split(',')], rows))
    return tables


# --------------------------------------------------------------------------
# Boolean expressions of Liberty
# --------------------------------------------------------------------------

def compile_function(text):
    """A Liberty function as a Python expression over a dict v of numpy words."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[()!&|^*+']|\d", text)
    output = []
    for token in tokens:
        if token in ('&', '*'):
            output.append(' & ')
        elif token in ('|', '+'):
            output.append(' | ')
        elif token == '^':
            output.append(' ^ ')
        elif token == '!':
            output.append(' ~')
        elif token == "'":
            raise ValueError('postfix complement in %r' % text)
        elif token in ('(', ')'):
            output.append(token)
        elif token == '0':
            output.append('ZERO')
        elif token == '1':
            output.append('ONE')
        else:
            output.append('v[%r]' % token)
    # Liberty allows a space for AND between operands
    expression = ''.join(output)
    expression = re.sub(r"(\)|\])\s*(v\[|~|\()", r"\1 & \2", expression)
    return compile(expression, text, 'eval')


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.strip()


def split_top(text):
    """Splits at commas outside braces and parentheses."""
    parts, depth, current = [], 0, []
    for character in text:
        if character in '({':
            depth += 1
        elif character in ')}':
            depth -= 1
        if character == ',' and depth == 0:
            parts.append(''.join(current))
            current = []
        else:
            current.append(character)
    if ''.join(current).strip():
        parts.append(''.join(current))
    return parts


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    netlist = Netlist()
    statements = text.split(';')
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == 'module':
            netlist.module = statement.split()[1].split('(')[0]
            continue
        if head == 'endmodule':
            continue
        if head in ('input', 'output', 'wire', 'inout'):
            rest = statement[len(head):].strip()
            width = None
            found = re.match(r'\[(\d+):(\d+)\]\s*(.*)', rest, re.S)
            if found:
                width = (int(found.group(1)), int(found.group(2)))
                rest = found.group(3)
            for name in re.split(r',\s*(?=[\\A-Za-z_])', rest):
                name = clean(name)
                if not name:
                    continue
                if width:
                    netlist.widths[name] = width
                bits = expand_bus(name, width)
                if head == 'input':
                    netlist.inputs += bits
                elif head == 'output':
                    netlist.outputs += bits
            continue
        if head == 'assign':
            raise ValueError('assign statements are not read: %s' % statement[:80])
        found = re.match(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not found:
            raise ValueError('unparsed statement: %s' % statement[:120])
        cell, name, body = found.group(1), clean(found.group(2)), found.group(3)
        instance = Instance(name, cell)
        for connection in split_top(body):
            connection = connection.strip()
            if not connection:
                continue
            pin_match = re.match(r'\.(\w+)\s*\((.*)\)\s*$', connection, re.S)
            if not pin_match:
                raise ValueError('unparsed connection in %s: %s' % (name, connection[:80]))
            pin, value = pin_match.group(1), pin_match.group(2).strip()
            if not value:
                continue
            if value.startswith('{'):
                elements = [clean(element) for element in split_top(value.strip('{} \n'))]
                bits = []
                for element in elements:
                    bits += expand_element(element, netlist.widths)
                count = len(bits)
                for index, bit in enumerate(bits):
                    instance.pins['%s[%d]' % (pin, count - 1 - index)] = bit
            else:
                bits = expand_element(clean(value), netlist.widths)
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    count = len(bits)
                    for index, bit in enumerate(bits):
                        instance.pins['%s[%d]' % (pin, count - 1 - index)] = bit
        netlist.instances[name] = instance
    return netlist


def expand_bus(name, width):
    if not width:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ['%s[%d]' % (name, index) for index in range(high, low + step, step)]


def expand_element(element, widths):
    found = re.match(r"(\d+)'b([01]+)$", element)
    if found:
        return ["1'b" + bit for bit in found.group(2)]
    found = re.match(r'(.+)\[(\d+):(\d+)\]$', element)
    if found:
        return expand_bus(found.group(1), (int(found.group(2)), int(found.group(3))))
    if element in widths:
        return expand_bus(element, widths[element])
    return [element]


def connect(netlist, cells):
    """Drivers and loads of every net, by pin direction from Liberty."""
    netlist.driver, netlist.loads = {}, {}
    for name in netlist.inputs:
        netlist.driver[name] = ('port', name)
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        for pin, net in instance.pins.items():
            if net.startswith("1'b"):
                continue
            base = pin.split('[')[0]
            if cell is None:
                raise ValueError('no Liberty view of cell %s' % instance.cell)
            if base in cell.outputs:
                if net in netlist.driver:
                    raise ValueError('net %s has two drivers' % net)
                netlist.driver[net] = (instance.name, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance.name, pin))
    for name in netlist.outputs:
        netlist.loads.setdefault(name, []).append(('port', name))


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

class Simulator:
    """Evaluates every net on random values of the sources, 64 values a word."""

    def __init__(self, netlist, cells, words, held, seed_of, centre=None, forced=None):
        self.centre = centre or {}
        self.forced = forced or {}
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.held = held
        self.seed_of = seed_of
        self.values = {}
        self.compiled = {}

    def source(self, key):
        if key in self.held:
            return self.constant(self.held[key])
        generator = numpy.random.default_rng(self.seed_of(key))

        def draw():
            return generator.integers(0, 2 ** 63, size=self.words, dtype=numpy.uint64) * numpy.uint64(2) + \
                generator.integers(0, 2, size=self.words, dtype=numpy.uint64)

        value = draw()
        if key in self.centre:
            # Around a model: each bit keeps the model's value seven times in eight
            keep = draw() | draw() | draw()
            value = (self.constant(self.centre[key]) & keep) | (value & ~keep)
        return value

    def constant(self, bit):
        return numpy.full(self.words, numpy.uint64(0xFFFFFFFFFFFFFFFF) if bit else numpy.uint64(0))

    def function(self, text):
        if text not in self.compiled:
            self.compiled[text] = compile_function(text)
        return self.compiled[text]

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack, active = [name], set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                active.discard(current)
                continue
            value, missing = self.try_net(current)
            if missing:
                if current in active:
                    raise ValueError('combinational loop through %s' % current)
                active.add(current)
                stack.extend(missing)
                continue
            self.values[current] = value
            active.discard(current)
            stack.pop()
        return self.values[name]

    def try_net(self, name):
        if name in self.forced:
            return self.constant(self.forced[name]), None
        if name == "1'b0":
            return self.constant(0), None
        if name == "1'b1":
            return self.constant(1), None
        driver = self.netlist.driver.get(name)
        if driver is None:
            return self.constant(0), None
        instance_name, pin = driver
        if instance_name == 'port':
            return self.source('port:' + name), None
        instance = self.netlist.instances[instance_name]
        cell = self.cells.get(instance.cell)
        function = cell.outputs.get(pin.split('[')[0])
        if cell.sequential or function is None:
            if function is not None and function.strip() in cell.state_pins:
                value = self.source('reg:' + instance_name)
                return (~value if cell.state_pins[function.strip()] else value), None
            return self.source('pin:%s/%s' % (instance_name, pin)), None
        inputs, missing = {}, []
        for input_pin in self.variables(function):
            net = instance.pins.get(input_pin)
            if net is None:
                inputs[input_pin] = self.constant(0)
            elif net in self.values:
                inputs[input_pin] = self.values[net]
            elif net.startswith("1'b"):
                inputs[input_pin] = self.constant(net == "1'b1")
            else:
                missing.append(net)
        if missing:
            return None, missing
        return self.evaluate(function, inputs), None

    def variables(self, text):
        return sorted(set(re.findall(r'[A-Za-z_]\w*', text)))

    def evaluate(self, text, inputs):
        return eval(self.function(text), {'ZERO': self.constant(0), 'ONE': self.constant(1)}, {'v': inputs})

    def next_state(self, instance_name):
        """A register's next state, from the D side of its cell."""
        instance = self.netlist.instances[instance_name]
        cell = self.cells[instance.cell]
        inputs = {}
        for name in self.variables(cell.next_state):
            if name in cell.state_pins:
                value = self.source('reg:' + instance_name)
                inputs[name] = ~value if cell.state_pins[name] else value
                continue
            net = instance.pins.get(name)
            inputs[name] = self.constant(0) if net is None else self.net(net)
        return self.evaluate(cell.next_state, inputs)


# --------------------------------------------------------------------------
# Proofs by an SMT solver
# --------------------------------------------------------------------------

def liberty_to_smt(text, operand):
    """A Liberty function as an SMT-LIB term; operand(name) gives each input's term."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!&|^*+]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            return '(not %s)' % primary()
        if token == '(':
            value = either()
            if take() != ')':
                raise ValueError('unbalanced function %r' % text)
            return value
        if token == '0':
            return 'false'
        if token == '1':
            return 'true'
        return operand(token)

    def product():
        terms = [primary()]
        while peek() is not None and peek() not in ('|', '+', '^', ')'):
            if peek() in ('&', '*'):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else '(and %s)' % ' '.join(terms)

    def exclusive():
        terms = [product()]
        while peek() == '^':
            take()
            terms.append(product())
        value = terms[0]
        for term in terms[1:]:
            value = '(xor %s %s)' % (value, term)
        return value

    def either():
        terms = [exclusive()]
        while peek() in ('|', '+'):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else '(or %s)' % ' '.join(terms)

    value = either()
    if peek() is not None:
        raise ValueError('unparsed function %r' % text)
    return value


class Prover:
    """Nets of two netlists as SMT terms over shared sources, in one solver session."""

    def __init__(self, timeout_ms, held):
        import subprocess
        self.process = subprocess.Popen(['z3', '-in'], stdin=subprocess.PIPE, stdout=subprocess.PIPE, text=True)
        self.defined = set()
        self.held = held
        self.count = 0
        self.send('(set-option :produce-models true)')
        self.send('(set-option :timeout %d)' % timeout_ms)
        self.sources = {}

    def send(self, line):
        self.process.stdin.write(line + '\n')

    def source(self, key):
        if key in self.held:
            return 'true' if self.held[key] else 'false'
        name = '|s:%s|' % key.replace('|', '_')
        if name not in self.defined:
            self.send('(declare-const %s Bool)' % name)
            self.defined.add(name)
            self.sources[name] = key
        return name

    def model(self, assertions):
        """Source values of one solution of the assertions, or None."""
        self.send('(push 1)')
        for assertion in assertions:
            self.send('(assert %s)' % assertion)
        self.send('(check-sat)')
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        values = None
        if answer == 'sat':
            names = sorted(self.sources)
            self.send('(get-value (%s))' % ' '.join(names))
            self.process.stdin.flush()
            text, depth = '', 0
            while True:
                line = self.process.stdout.readline()
                text += line
                depth += line.count('(') - line.count(')')
                if depth <= 0 and text.strip():
                    break
            values = {}
            for name, value in re.findall(r'\((\|[^|]*\|)\s+(true|false)\)', text):
                values[self.sources[name]] = int(value == 'true')
        elif answer not in ('unsat', 'unknown'):
            raise RuntimeError('solver answered %r' % answer)
        self.send('(pop 1)')
        return values

    def term(self, side, netlist, cells, net):
        """Defines the net and its cone, and returns its name."""
        if net == "1'b0":
            return 'false'
        if net == "1'b1":
            return 'true'
        stack = [net]
        while stack:
            current = stack[-1]
            name = '|%s:%s|' % (side, current.replace('|', '_'))
            if name in self.defined:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.send('(define-fun %s () Bool false)' % name)
                self.defined.add(name)
                stack.pop()
                continue
            instance_name, pin = driver
            if instance_name == 'port':
                self.send('(define-fun %s () Bool %s)' % (name, self.source('port:' + current)))
                self.defined.add(name)
                stack.pop()
                continue
            instance = netlist.instances[instance_name]
            cell = cells[instance.cell]
            function = cell.outputs.get(pin.split('[')[0])
            if cell.sequential or function is None:
                if function is not None and function.strip() in cell.state_pins:
                    value = self.source('reg:' + instance_name)
                    if cell.state_pins[function.strip()]:
                        value = '(not %s)' % value
                else:
                    value = self.source('pin:%s/%s' % (instance_name, pin))
                self.send('(define-fun %s () Bool %s)' % (name, value))
                self.defined.add(name)
                stack.pop()
                continue
            missing = []
            for variable in set(re.findall(r'[A-Za-z_]\w*', function)):
                input_net = instance.pins.get(variable)
                if input_net is None or input_net.startswith("1'b"):
                    continue
                input_name = '|%s:%s|' % (side, input_net.replace('|', '_'))
                if input_name not in self.defined:
                    missing.append(input_net)
            if missing:
                stack.extend(missing)
                continue

            def operand(variable):
                input_net = instance.pins.get(variable)
                if input_net is None or input_net == "1'b0":
                    return 'false'
                if input_net == "1'b1":
                    return 'true'
                return '|%s:%s|' % (side, input_net.replace('|', '_'))

            self.send('(define-fun %s () Bool %s)' % (name, liberty_to_smt(function, operand)))
            self.defined.add(name)
            stack.pop()
        return '|%s:%s|' % (side, net.replace('|', '_'))

    def next_state(self, side, netlist, cells, instance_name):
        instance = netlist.instances[instance_name]
        cell = cells[instance.cell]

        def operand(variable):
            if variable in cell.state_pins:
                value = self.source('reg:' + instance_name)
                return '(not %s)' % value if cell.state_pins[variable] else value
            net = instance.pins.get(variable)
            if net is None:
                return 'false'
            return self.term(side, netlist, cells, net)

        return liberty_to_smt(cell.next_state, operand)

    def equal(self, first, second, assumptions=()):
        """True if proved equal, False if a difference exists, None if undecided."""
        self.count += 1
        self.send('(push 1)')
        for assumption in assumptions:
            self.send('(assert %s)' % assumption)
        self.send('(assert (not (= %s %s)))' % (first, second))
        self.send('(check-sat)')
        self.send('(pop 1)')
        self.process.stdin.flush()
        answer = self.process.stdout.readline().strip()
        if answer == 'unsat':
            return True
        if answer == 'sat':
            return False
        if answer == 'unknown':
            return None
        raise RuntimeError('solver answered %r' % answer)

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def interpolate(axis, value):
    """Index and weight of a value between two points of a table axis, extended linearly."""
    if len(axis) == 1:
        return 0, 0.0
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def transition(cell, pin, input_slew, load, tables=None):
    """Worst output transition of a cell's pin from Liberty, in the library's units."""
    worst = 0.0
    for first, second, rows in (cell.transitions if tables is None else tables).get(pin, []):
        row, row_weight = interpolate(first, input_slew)
        column, column_weight = interpolate(second, load)
        if len(first) == 1:
            values = [rows[0][column], rows[0][column], rows[0][column + 1], rows[0][column + 1]]
            row_weight = 0.0
        else:
            values = [rows[row][column], rows[row + 1][column], rows[row][column + 1], rows[row + 1][column + 1]]
        low = values[0] + (values[1] - values[0]) * row_weight
        high = values[2] + (values[3] - values[2]) * row_weight
        worst = max(worst, low + (high - low) * column_weight)
    return worst


def delay(cell, pin, input_slew, load):
    """Worst delay to a cell's output pin from Liberty, in the library's units."""
    return transition(cell, pin, input_slew, load, cell.delays)
