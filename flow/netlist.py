import gzip
import re
from collections import defaultdict

PORT = re.compile(r'^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$', re.S)
INSTANCE = re.compile(r'^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)', re.S)


def read_pin_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        macro = None
        pin = None
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1].rstrip(';').upper()
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        return text.split()[0]
    return text.replace(' ', '')


def statements(text):
    """Statements of a structural netlist, split at semicolons outside escaped names."""
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    current = []
    position = 0
    while position < len(text):
        character = text[position]
        if character == '\\':
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[position:end] + ' ')
            position = end
            continue
        if character == ';':
            yield ''.join(current).strip()
            current = []
        else:
            current.append(character)
        position += 1


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        for statement in statements(open(path).read()):
            words = statement.split(None, 1)
            if not words or words[0] in ('module', 'wire', 'endmodule', 'supply0', 'supply1'):
                if words and words[0] == 'endmodule' and len(words) > 1:
                    self.parse_instance(words[1], path)
                continue
            if words[0] == 'assign':
                raise ValueError(f'{path}: assign statements are not handled: {statement[:80]}')
            port = PORT.match(statement)
            if port:
                kind, high, low, names = port.groups()
                for name in [net_name(n) for n in names.split(',')]:
                    bits = [name] if high is None else [f'{name}[{i}]' for i in range(int(low), int(high) + 1)]
                    if kind == 'input':
                        self.inputs.extend(bits)
                    elif kind == 'output':
                        self.outputs.extend(bits)
                continue
            self.parse_instance(statement, path)

    def parse_instance(self, statement, path):
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f'{path}: unparsed statement: {statement[:120]}')
        master, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net.startswith('{'):
                bits = [net_name(bit) for bit in net.strip('{} ').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins[f'{pin}[{index}]'] = bit
            elif net:
                pins[pin] = net_name(net)
        self.cells[name.strip()] = (master, pins)
