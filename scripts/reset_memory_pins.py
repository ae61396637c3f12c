#!/usr/bin/env python3
"""Trace every asynchronous reset through the logic to the input pins of the memories that keep
their contents through a reset.

An address, data, mask or delay pin must not depend, through logic alone, on a register that a
reset clears or sets asynchronously, or on a reset pin. An enable pin may depend on such a
register only where the register's asynchronous value can never raise it, for every value of
every other input of its logic. The netlist is read in the functional mode (scan_en and
test_mode 0). Exit 0 only when every pin of every named memory passes.
"""

import argparse
import re
import sys
from collections import defaultdict

MAX_SUPPORT = 24


# liberty

def parse_liberty(path):
    """cells: name -> {'inputs', 'outputs': {pin: function}, 'seq': {...} or None, 'gate': bool}"""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        cell = {'inputs': set(), 'outputs': {}, 'seq': None, 'gate': 'clock_gating_integrated_cell' in body}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_name = pin.group(1)
            tail = body[pin.end():]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', tail).group(1)
            next_pin = re.search(r'\bpin\s*\(', tail)
            scope = tail[:next_pin.start()] if next_pin else tail
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', scope)
            if direction == 'input':
                cell['inputs'].add(pin_name)
            elif direction == 'output':
                cell['outputs'][pin_name] = function.group(1) if function else None
        storage = re.search(r'\b(ff|latch)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}', body)
        if storage:
            fields = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', storage.group(4)))
            cell['seq'] = {'state': storage.group(2), 'state_n': storage.group(3),
                           'clear': fields.get('clear'), 'preset': fields.get('preset')}
        cells[name] = cell
    return cells


def tokens_of(expression):
    return re.findall(r"\w+|[!'*&+|^()]", expression)


def compile_function(expression):
    """liberty function -> callable(env) on integers used as bit vectors, with a mask for NOT"""
    position = [0]
    tokens = tokens_of(expression)

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == '!':
            inner = primary()
            node = ('not', inner)
        elif token == '(':
            node = expr_or()
            if take() != ')':
                raise ValueError(f'unbalanced function {expression!r}')
        elif token in ('0', '1'):
            node = ('const', int(token))
        elif re.fullmatch(r'\w+', token):
            node = ('var', token)
        else:
            raise ValueError(f'cannot read function {expression!r}')
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def expr_xor():
        node = primary()
        while peek() == '^':
            take()
            node = ('xor', node, primary())
        return node

    def expr_and():
        node = expr_xor()
        while peek() in ('*', '&') or (peek() is not None and (peek() in ('!', '(') or re.fullmatch(r'\w+', peek()))):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, expr_xor())
        return node

    def expr_or():
        node = expr_and()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, expr_and())
        return node

    tree = expr_or()
    if position[0] != len(tokens):
        raise ValueError(f'cannot read function {expression!r}')

    def evaluate(node, env, mask):
        kind = node[0]
        if kind == 'var':
            return env[node[1]]
        if kind == 'const':
            return mask if node[1] else 0
        if kind == 'not':
            return mask & ~evaluate(node[1], env, mask)
        left = evaluate(node[1], env, mask)
        right = evaluate(node[2], env, mask)
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    return lambda env, mask: evaluate(tree, env, mask)


# netlist

def parse_netlist(path, top):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    match = re.search(r'\bmodule\s+' + re.escape(top) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise ValueError(f'no module {top} in {path}')
    body = match.group(1)
    statements = split_statements(body)
    widths = {}
    ports = {}
    assigns = []
    instances = []
    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
            rest = words[1] if len(words) > 1 else ''
            vector = re.match(r'\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*(.*)', rest, re.S)
            bounds = None
            if vector:
                bounds = (int(vector.group(1)), int(vector.group(2)))
                rest = vector.group(3)
            for name in split_names(rest):
                widths[name] = bounds
                if keyword in ('input', 'output', 'inout'):
                    ports[name] = keyword
            continue
        if keyword == 'assign':
            left, right = words[1].split('=', 1)
            assigns.append((left.strip(), right.strip()))
            continue
        if statement.startswith('(') or keyword in ('timescale',):
            continue
        instance = re.match(r'(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
        if not instance:
            raise ValueError(f'cannot read statement: {statement[:120]!r}')
        connections = {}
        for pin in re.finditer(r'\.(\w+)\s*\(', instance.group(3)):
            start = pin.end()
            depth = 1
            index = start
            while depth:
                if instance.group(3)[index] == '(':
                    depth += 1
                elif instance.group(3)[index] == ')':
                    depth -= 1
                index += 1
            connections[pin.group(1)] = instance.group(3)[start:index - 1].strip()
        instances.append((instance.group(1), clean(instance.group(2)), connections))
    return widths, ports, assigns, instances


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
            current.append(character)
            continue
        if character == ';':
            statements.append(''.join(current).strip())
            current = []
        else:
            current.append(character)
    tail = ''.join(current).strip()
    if tail and not tail.startswith('('):
        statements.append(tail)
    return statements


def split_names(text):
    names = []
    for part in re.findall(r'\\\S+|[\w$]+', text):
        names.append(clean(part))
    return names


def clean(name):
    return name[1:] if name.startswith('\\') else name


def expand(expression, widths):
    """bits of a connection expression, most significant first; constants as '0' or '1'"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith('{'):
        inner = expression[1:expression.rindex('}')]
        bits = []
        for part in split_top_level(inner):
            bits.extend(expand(part, widths))
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ_]+)", expression)
    if constant:
        digits = constant.group(2).replace('_', '')
        width = int(constant.group(1))
        digits = digits.rjust(width, '0')[-width:]
        return [digit if digit in '01' else 'x' for digit in digits]
    constant = re.fullmatch(r"(\d+)'[hH]([0-9a-fA-F_]+)", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(2).replace('_', ''), 16)
        return [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    select = re.fullmatch(r'(\\\S+|[\w$]+)\s*\[\s*(\d+)\s*\]', expression)
    if select:
        return [f'{clean(select.group(1))}[{select.group(2)}]']
    part = re.fullmatch(r'(\\\S+|[\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]', expression)
    if part:
        name = clean(part.group(1))
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
    name = clean(expression)
    if name in widths and widths[name] is not None:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
    if re.fullmatch(r'\S+', expression):
        return [name]
    raise ValueError(f'cannot read connection {expression!r}')


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == '\\':
            escaped = True
        elif character == '{':
            depth += 1
        elif character == '}':
            depth -= 1
        elif character == ',' and depth == 0:
            parts.append(''.join(current))
            current = []
            continue
        current.append(character)
    parts.append(''.join(current))
    return [part.strip() for part in parts if part.strip()]


# the design as a graph of single-output functions

class Design:
    def __init__(self, netlist, top, cells, constants):
        widths, ports, assigns, instances = parse_netlist(netlist, top)
        self.drivers = {}
        self.registers = {}
        self.macros = {}
        self.constants = dict(constants)
        self.ports = ports
        for name, direction in ports.items():
            if direction == 'input':
                for bit in expand(name, widths):
                    self.drivers[bit] = ('input', bit)
        for left, right in assigns:
            left_bits = expand(left, widths)
            right_bits = expand(right, widths)
            if len(left_bits) != len(right_bits):
                raise ValueError(f'assign widths differ: {left} = {right}')
            for target, source in zip(left_bits, right_bits):
                self.drivers[target] = ('buffer', source)
        for master, name, connections in instances:
            if master not in cells:
                self.macros[name] = (master, {pin: expand(expression, widths) for pin, expression in connections.items()})
                continue
            cell = cells[master]
            bits = {}
            for pin, expression in connections.items():
                expanded = expand(expression, widths)
                if len(expanded) > 1:
                    raise ValueError(f'{name}.{pin} connects {len(expanded)} bits')
                bits[pin] = expanded[0] if expanded else None
            for pin in cell['inputs']:
                if pin not in bits:
                    raise ValueError(f'{name} ({master}) leaves input {pin} open')
            if cell['gate']:
                for pin in cell['outputs']:
                    if bits.get(pin):
                        self.drivers[bits[pin]] = ('clock', name)
                continue
            if cell['seq']:
                sequence = cell['seq']
                for pin, function in cell['outputs'].items():
                    if not bits.get(pin):
                        continue
                    inverted = function == sequence['state_n']
                    if function not in (sequence['state'], sequence['state_n']):
                        raise ValueError(f'{master}.{pin}: output {function!r} not read')
                    self.drivers[bits[pin]] = ('register', name, inverted)
                self.registers[name] = (master, bits, sequence)
                continue
            for pin, function in cell['outputs'].items():
                if not bits.get(pin):
                    continue
                if function is None:
                    raise ValueError(f'{master}.{pin} has no function')
                inputs = [(token, bits[token]) for token in dict.fromkeys(tokens_of(function))
                          if token in cell['inputs']]
                self.drivers[bits[pin]] = ('gate', name, compile_function(function), inputs)
        self.async_cache = {}

    def value(self, net):
        """constant value of a net in the mode, or None"""
        if net in ('0', '1'):
            return int(net)
        if net in ('x', None):
            return None
        driver = self.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == 'input':
            return self.constants.get(net)
        if driver[0] == 'buffer':
            return self.value(driver[1])
        if driver[0] == 'gate':
            return self.gate_constant(net)
        return None

    def gate_constant(self, net):
        cache = self.__dict__.setdefault('constant_cache', {})
        if net in cache:
            return cache[net]
        cache[net] = None
        _, _, function, inputs = self.drivers[net]
        known = {token: self.value(source) for token, source in inputs}
        free = [token for token in known if known[token] is None]
        size = 1 << len(free)
        mask = (1 << size) - 1
        env = {}
        for index, token in enumerate(free):
            env[token] = sum(1 << row for row in range(size) if (row >> index) & 1)
        for token, value in known.items():
            if value is not None:
                env[token] = mask if value else 0
        result = function(env, mask) & mask
        cache[net] = 0 if result == 0 else 1 if result == mask else None
        return cache[net]

    def live_inputs(self, net):
        """(token, source net) of a gate's inputs that can change its output in the mode"""
        _, _, function, inputs = self.drivers[net]
        known = {token: self.value(source) for token, source in inputs}
        free = [token for token in known if known[token] is None]
        size = 1 << len(free)
        mask = (1 << size) - 1
        live = []
        for token, source in inputs:
            if known[token] is not None:
                continue
            env = {}
            for index, other in enumerate(free):
                env[other] = sum(1 << row for row in range(size) if (row >> index) & 1)
            for other, value in known.items():
                if value is not None:
                    env[other] = mask if value else 0
            low = dict(env)
            low[token] = 0
            high = dict(env)
            high[token] = mask
            if (function(low, mask) ^ function(high, mask)) & mask:
                live.append((token, source))
        return live

    def support(self, net):
        """start points of a net's logic: ('input', port bit), ('register', name, inverted),
        ('clock', name), ('open', net); constants fall away"""
        starts = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.value(current) is not None:
                continue
            driver = self.drivers.get(current)
            if driver is None:
                starts[current] = ('open', current)
            elif driver[0] == 'input':
                starts[current] = driver
            elif driver[0] == 'buffer':
                stack.append(driver[1])
            elif driver[0] in ('register', 'clock'):
                starts[current] = driver
            else:
                for _, source in self.live_inputs(current):
                    stack.append(source)
        return starts

    def asynchronous(self, register):
        """the reset value of a register whose clear or preset can act in the mode, else None"""
        if register in self.async_cache:
            return self.async_cache[register]
        master, bits, sequence = self.registers[register]
        result = None
        for kind, value in (('clear', 0), ('preset', 1)):
            expression = sequence[kind]
            if not expression:
                continue
            pin = re.match(r'!?\(?(\w+)', expression).group(1)
            if self.value(bits.get(pin)) is None:
                result = value
        self.async_cache[register] = result
        return result

    def evaluate(self, net, env, mask, cache):
        if net in cache:
            return cache[net]
        constant = self.value(net)
        if constant is not None:
            result = mask if constant else 0
        elif net in env:
            result = env[net]
        else:
            driver = self.drivers[net]
            if driver[0] == 'buffer':
                result = self.evaluate(driver[1], env, mask, cache)
            elif driver[0] == 'gate':
                _, _, function, inputs = driver
                result = function({token: self.evaluate(source, env, mask, cache) for token, source in inputs}, mask)
            else:
                raise ValueError(f'net {net} reached without a value')
        cache[net] = result
        return result


def check_enable(design, net, starts, reset_sources):
    """'' when no reset source can raise the pin, else the reason"""
    names = sorted(starts)
    labels = {name: start[1] for name, start in starts.items()}
    if len(names) > MAX_SUPPORT:
        return f'undecided: {len(names)} inputs in its logic, more than {MAX_SUPPORT}'
    size = 1 << len(names)
    mask = (1 << size) - 1
    columns = {}
    for index, name in enumerate(names):
        columns[name] = sum(1 << row for row in range(size) if (row >> index) & 1)

    def output(env):
        return design.evaluate(net, env, mask, {})

    base = output(columns)
    for name, reset_value in reset_sources.items():
        forced = dict(columns)
        forced[name] = mask if reset_value else 0
        raised = output(forced) & ~base & mask
        if raised:
            row = (raised & -raised).bit_length() - 1
            state = ', '.join(f'{labels[other]}={(row >> index) & 1}' for index, other in enumerate(names))
            return f'{labels[name]} at its reset value {reset_value} raises the pin from 0 ({state})'
    return ''


ENABLE_PINS = re.compile(r'^[AB]_(MEN|WEN|REN)$')
CLOCK_PINS = re.compile(r'^[AB]_(BIST_)?CLK$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='che')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--memory', action='append', required=True,
                        help='instance, or instance:port (A or B), whose input pins are checked')
    parser.add_argument('--reset', action='append', required=True, help='asynchronous reset port')
    parser.add_argument('--constant', action='append', default=[], help='PORT=VALUE held in the mode')
    arguments = parser.parse_args()

    cells = parse_liberty(arguments.liberty)
    constants = {}
    for item in arguments.constant:
        port, value = item.split('=')
        constants[port] = int(value)
    try:
        design = Design(arguments.netlist, arguments.top, cells, constants)
    except (ValueError, IndexError, AttributeError) as error:
        print(f'reset_memory_pins: FAIL cannot read the netlist: {error}')
        return 1

    checked = 0
    failures = []
    for item in arguments.memory:
        instance, _, port = item.partition(':')
        if instance not in design.macros:
            print(f'reset_memory_pins: FAIL no memory instance {instance}')
            return 1
        master, pins = design.macros[instance]
        for pin, bits in sorted(pins.items()):
            if CLOCK_PINS.match(pin) or pin.endswith('_DOUT'):
                continue
            if port and not pin.startswith(port + '_'):
                continue
            for position, net in enumerate(bits):
                label = f'{instance}.{pin}[{len(bits) - 1 - position}]' if len(bits) > 1 else f'{instance}.{pin}'
                checked += 1
                try:
                    starts = design.support(net)
                except (KeyError, ValueError) as error:
                    failures.append((label, f'cannot trace: {error}'))
                    continue
                opens = [name for name, start in starts.items() if start[0] == 'open']
                resets = [name for name, start in starts.items() if start[0] == 'input' and name in arguments.reset]
                clocks = [start[1] for start in starts.values() if start[0] == 'clock']
                cleared = {}
                for name, start in starts.items():
                    if start[0] == 'register':
                        value = design.asynchronous(start[1])
                        if value is not None:
                            cleared[name] = (value ^ 1) if start[2] else value
                if opens:
                    failures.append((label, f'undriven nets in its logic: {", ".join(opens[:4])}'))
                elif clocks:
                    failures.append((label, f'a gated clock in its logic: {", ".join(clocks[:4])}'))
                elif resets:
                    failures.append((label, f'reset pin {", ".join(resets)} reaches it through logic'))
                elif cleared and not ENABLE_PINS.match(pin):
                    registers = sorted(start[1] for name, start in starts.items() if name in cleared)
                    failures.append((label, f'{len(registers)} asynchronously reset registers in its logic: '
                                            + ', '.join(registers[:6]) + (' ...' if len(registers) > 6 else '')))
                elif cleared:
                    reason = check_enable(design, net, starts, cleared)
                    if reason:
                        failures.append((label, reason))

    for label, reason in failures:
        print(f'reset_memory_pins: {label}: {reason}')
    if not checked:
        print('reset_memory_pins: FAIL no pin checked')
        return 1
    if failures:
        print(f'reset_memory_pins: FAIL {len(failures)} of {checked} memory input pins')
        return 1
    print(f'reset_memory_pins: PASS {checked} memory input pins, no asynchronous reset moves an address, '
          'data or mask pin or raises an enable')
    return 0


if __name__ == '__main__':
    sys.exit(main())
