#!/usr/bin/env python3
"""Find the nets of one gate-level netlist that carry the same logic function as named nets of another."""
import argparse
import gzip
import hashlib
import random
import re
import sys

WIDTH = 1024
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body_start = match.end()
            depth = 1
            position = body_start
            while depth:
                character = text[position]
                if character == '{':
                    depth += 1
                elif character == '}':
                    depth -= 1
                position += 1
            body = text[body_start:position]
            sequential = re.search(r'\n\s*(ff|latch|statetable)\s*\(', body) is not None
            outputs = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body.split('\n    pin')[0])
                if direction and direction.group(1) == 'output':
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = (sequential, outputs)
    return cells


def compile_function(text):
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b([A-Za-z_]\w*)\b', r'pins["\1"]', expression)
    expression = re.sub(r'(?<![\w"])1(?![\w"])', 'MASK', expression)
    expression = re.sub(r'(?<![\w"])0(?![\w"])', '0', expression)
    return compile('(' + expression.strip() + ')', text, 'eval')


# NETLIST
IDENT = r'(?:\\\S+\s|[A-Za-z_][\w$]*)'


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name.replace(' ', '').replace('\\', '')


def split_bits(expression, widths, scope):
    """A connection expression as a list of net names, most significant bit first."""
    expression = expression.strip()
    if expression.startswith('{'):
        bits = []
        for part in split_concat(expression[1:-1]):
            bits.extend(split_bits(part, widths, scope))
        return bits
    constant = re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace('_', '')
        if re.search('[xXzZ]', digits):
            value = 0
        else:
            value = int(digits, {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
        return ['1' if value >> k & 1 else '0' for k in reversed(range(width))]
    ranged = re.fullmatch(r'(' + IDENT + r')\s*\[(\d+):(\d+)\]', expression + ' ' if expression.startswith('\\') and '[' not in expression else expression)
    if ranged:
        base = clean(ranged.group(1))
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [scope + base + '[%d]' % k for k in range(high, low + step, step)]
    single = re.fullmatch(r'(' + IDENT + r')\s*\[(\d+)\]', expression)
    if single:
        return [scope + clean(single.group(1)) + '[%s]' % single.group(2)]
    base = clean(expression)
    if base in widths:
        high, low = widths[base]
        step = -1 if high >= low else 1
        return [scope + base + '[%d]' % k for k in range(high, low + step, step)]
    return [scope + base]


def split_concat(text):
    parts, depth, current = [], 0, ''
    for character in text:
        if character == ',' and depth == 0:
            parts.append(current)
            current = ''
            continue
        depth += character == '{'
        depth -= character == '}'
        current += character
    parts.append(current)
    return parts


def read_netlist(path):
    """Modules: name -> (ports, widths, instances, assigns)."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'\(\*.*?\*\)', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(' + IDENT + r')\s*\((.*?)\);(.*?)\bendmodule', text, re.S):
        name = clean(match.group(1))
        ports = [clean(p) for p in match.group(2).split(',') if p.strip()]
        body = match.group(3)
        widths = {}
        for declaration in re.finditer(r'\b(?:input|output|inout|wire)\s+\[(\d+):(\d+)\]\s*([^;]+);', body):
            for item in declaration.group(3).split(','):
                widths[clean(item)] = (int(declaration.group(1)), int(declaration.group(2)))
        assigns = [(a.group(1), a.group(2)) for a in re.finditer(r'\bassign\s+(.*?)\s*=\s*(.*?);', body, re.S)]
        instances = []
        for inst in re.finditer(r'(' + IDENT + r')\s+(' + IDENT + r')\s*\((\s*\..*?)\);', body, re.S):
            master = clean(inst.group(1))
            if master in ('module', 'input', 'output', 'wire', 'assign'):
                continue
            pins = {}
            for pin in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)', inst.group(3).strip(), re.S):
                pins[pin.group(1)] = pin.group(2)
            instances.append((master, clean(inst.group(2)), pins))
        modules[name] = (ports, widths, instances, assigns)
    return modules


def flatten(modules, top):
    """Leaf instances with flat names and bit-level connections; hierarchy separator '/'."""
    leaves = []
    aliases = []

    def walk(module_name, prefix, port_map):
        ports, widths, instances, assigns = modules[module_name]
        scope = prefix

        def resolve(net):
            return port_map.get(net, net)

        for left, right in assigns:
            left_bits = split_bits(left, widths, scope)
            right_bits = split_bits(right, widths, scope)
            for a, b in zip(left_bits, right_bits):
                aliases.append((resolve(a), resolve(b)))
        for master, name, pins in instances:
            if master in modules:
                child_ports, child_widths, _, _ = modules[master]
                child_map = {}
                for pin, expression in pins.items():
                    bits = [resolve(b) for b in split_bits(expression, widths, scope)] if expression else []
                    formal = split_bits(pin, child_widths, prefix + name + '/')
                    for f, b in zip(formal, bits):
                        child_map[f] = b
                walk(master, prefix + name + '/', child_map)
            else:
                connections = {}
                for pin, expression in pins.items():
                    bits = split_bits(expression, widths, scope) if expression else []
                    if bits:
                        connections[pin] = resolve(bits[-1])
                leaves.append((master, prefix + name, connections))

    walk(top, '', {})
    return leaves, aliases


class Union:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent.setdefault(name, name)
        if parent != name:
            parent = self.find(parent)
            self.parent[name] = parent
        return parent

    def join(self, a, b):
        self.parent[self.find(a)] = self.find(b)


def register_key(instance):
    return re.sub(r'\$.*$', '', instance.replace('.', '/'))


def simulate(leaves, aliases, cells, seed):
    union = Union()
    for a, b in aliases:
        union.join(a, b)
    values = {union.find('0'): 0, union.find('1'): MASK}
    drivers = {}
    for index, (master, name, connections) in enumerate(leaves):
        sequential, outputs = cells.get(master, (True, {}))
        for pin in outputs:
            if pin in connections:
                drivers[union.find(connections[pin])] = index

    def free(key):
        digest = hashlib.sha256(('%d:%s' % (seed, key)).encode()).digest()
        return random.Random(digest).getrandbits(WIDTH)

    compiled = {}
    state = {}

    def value_of(net, stack):
        root = union.find(net)
        if root in values:
            return values[root]
        if root not in drivers:
            values[root] = free('port:' + root)
            return values[root]
        index = drivers[root]
        master, name, connections = leaves[index]
        sequential, outputs = cells[master]
        for pin, function in outputs.items():
            if pin not in connections or union.find(connections[pin]) != root:
                continue
            if sequential or function is None or master.startswith(('ICG', 'fakeram', 'DFF', 'SDF', 'DHL', 'DLL')):
                key = register_key(name)
                bits = state.setdefault(key, free('reg:' + key))
                values[root] = (~bits & MASK) if pin.startswith('QN') else bits
                if master.startswith('fakeram') or master.startswith('ICG'):
                    values[root] = free('reg:' + key + ':' + pin)
                return values[root]
            code = compiled.setdefault((master, pin), compile_function(function))
            inputs = {}
            for input_pin, input_net in connections.items():
                if input_pin not in outputs:
                    inputs[input_pin] = value_of(input_net, stack + 1)
            for token in re.findall(r'[A-Za-z_]\w*', function):
                inputs.setdefault(token, 0)
            result = eval(code, {'MASK': MASK}, {'pins': inputs}) & MASK
            values[root] = result
            return result
        values[root] = free('port:' + root)
        return values[root]

    return union, value_of


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--old', required=True, help='netlist that names the nets')
    parser.add_argument('--old-top', required=True)
    parser.add_argument('--new', required=True, help='netlist to search')
    parser.add_argument('--new-top', required=True)
    parser.add_argument('--scope', default='', help='search only nets whose name starts with this')
    parser.add_argument('nets', nargs='+')
    arguments = parser.parse_args()
    sys.setrecursionlimit(200000)
    cells = read_liberty(arguments.liberty)
    old_leaves, old_aliases = flatten(read_netlist(arguments.old), arguments.old_top)
    new_leaves, new_aliases = flatten(read_netlist(arguments.new), arguments.new_top)
    old_union, old_value = simulate(old_leaves, old_aliases, cells, 1)
    new_union, new_value = simulate(new_leaves, new_aliases, cells, 1)
    new_nets = set()
    for master, name, connections in new_leaves:
        new_nets.update(connections.values())
    table = {}
    for net in sorted(new_nets):
        if not net.startswith(arguments.scope) or net in ('0', '1'):
            continue
        table.setdefault(new_value(net, 0), []).append(net)
    failed = 0
    for net in arguments.nets:
        signature = old_value(net, 0)
        same = table.get(signature, [])
        inverse = table.get(~signature & MASK, [])
        if signature in (0, MASK):
            print('%s\tCONSTANT' % net)
            failed += 1
        elif not same and not inverse:
            print('%s\tNONE' % net)
            failed += 1
        else:
            print('%s\tsame %s\tinverse %s' % (net, ' '.join(same[:6]) or '-', ' '.join(inverse[:6]) or '-'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
