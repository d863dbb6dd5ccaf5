"""Nets of a flat gate-level netlist found by their logic function.

The netlist is simulated on many random patterns at once, one bit of a Python integer a pattern. A set of
source registers and ports gets patterns chosen by the caller, every other register, macro output and port
gets random ones, and a net whose value equals the wanted function on every pattern (or its complement) is a
candidate. A net that also depended on a random source would differ on some pattern, so with a few thousand
patterns a match is the function of the chosen sources alone. The equivalence proof of the finished change
decides in the end.
"""

import random
import re

# Parsing

INSTANCE = re.compile(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)')
STATE_OUTPUTS = {'Q', 'Q_N', 'GCLK'}


def plain(net):
    net = net.strip()
    return net[1:] if net.startswith('\\') else net


def read_liberty_functions(path):
    """{cell: {output pin: function}} from a Liberty file"""
    functions = {}
    cell = pin = None
    text = open(path).read()
    pattern = r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"'
    for match in re.finditer(pattern, text):
        if match.group(1):
            cell = match.group(1)
            functions[cell] = {}
            pin = None
        elif match.group(2):
            pin = match.group(2)
        elif cell and pin:
            functions[cell][pin] = match.group(3)
    return functions


def read_ports(path):
    """Port bits of the netlist's module, as nets"""
    ports = set()
    text = open(path).read()
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for name in names.split(','):
            name = plain(name)
            if width:
                high, low = (int(x) for x in width[1:-1].split(':'))
                ports.update(f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def read_netlist(path):
    """[(cell, instance, {pin: net})] of a flat netlist written by the router"""
    text = open(path).read()
    instances = []
    for match in INSTANCE.finditer(text):
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3))}
        instances.append((match.group(1), plain(match.group(2)), connections))
    return instances


class Netlist:
    def __init__(self, netlist_path, liberty_path):
        self.instances = read_netlist(netlist_path)
        self.functions = read_liberty_functions(liberty_path)
        self.ports = read_ports(netlist_path)
        self.by_name = {}
        self.driver = {}
        self.loads = {}
        for index, (cell, name, pins) in enumerate(self.instances):
            self.by_name[name] = index
            outputs = self.outputs(cell, pins)
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def outputs(self, cell, pins):
        if cell.startswith('RM_'):
            return {pin for pin in pins if pin.startswith(('A_DOUT', 'B_DOUT'))}
        return {pin for pin in pins if pin in self.functions.get(cell, {}) or pin in STATE_OUTPUTS}

    def is_state(self, cell):
        if cell.startswith('RM_'):
            return True
        return any('IQ' in function or 'int_' in function for function in self.functions.get(cell, {}).values())

    def register(self, name):
        """The instance of a register bit as synthesis named it (name$cell type)"""
        matches = [instance for instance in self.by_name if instance.split('$')[0] == name and '$' in instance
                   and 'Q' in self.instances[self.by_name[instance]][2]]
        if len(matches) != 1:
            raise KeyError(f'register {name}: {len(matches)} instances')
        return matches[0]

    def register_output(self, name):
        """(net, inverted) of a register bit's Q. A register that resets to 1 is a reset-to-0 flop with its
        data and output inverted by synthesis, so its Q carries the complement."""
        instance = self.register(name)
        cell, _, pins = self.instances[self.by_name[instance]]
        return pins['Q'], instance.endswith('PN1_') or '_PN1P_' in instance

    def pin_net(self, instance, pin):
        return self.instances[self.by_name[instance]][2][pin]

    def load_count(self, net):
        return len(self.loads.get(net, []))

    # Simulation

    def simulate(self, fixed, patterns, seed=1):
        """Values of every net with the given source values fixed and all other sources random"""
        generator = random.Random(seed)
        mask = (1 << patterns) - 1
        value = {"1'b0": 0, "1'b1": mask}
        value.update(fixed)
        combinational = []
        for index, (cell, name, pins) in enumerate(self.instances):
            if self.is_state(cell) or any(pin in STATE_OUTPUTS for pin in pins):
                for pin in self.outputs(cell, pins):
                    value.setdefault(pins[pin], generator.getrandbits(patterns))
            else:
                combinational.append(index)
        compiled = {}
        for index in self.levelize(combinational, set(value)):
            cell, name, pins = self.instances[index]
            cell_functions = self.functions[cell]
            inputs = {}
            for pin, net in pins.items():
                if pin not in cell_functions:
                    if net not in value:
                        value[net] = generator.getrandbits(patterns)
                    inputs[pin] = value[net]
            for pin, function in cell_functions.items():
                if pin not in pins or pins[pin] in fixed:
                    continue
                key = (cell, pin)
                if key not in compiled:
                    expression = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
                    compiled[key] = compile(expression.strip(), cell, 'eval')
                value[pins[pin]] = eval(compiled[key], {}, inputs) & mask
        return value

    def levelize(self, combinational, known):
        waiting = {}
        pending = {}
        ready = []
        for index in combinational:
            cell, name, pins = self.instances[index]
            cell_functions = self.functions[cell]
            inputs = {net for pin, net in pins.items() if pin not in cell_functions}
            unknown = [net for net in inputs if net in self.driver and net not in known and
                       self.driver[net][0] != name]
            pending[index] = len(unknown)
            for net in unknown:
                waiting.setdefault(net, []).append(index)
            if not unknown:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            cell, name, pins = self.instances[index]
            for pin, net in pins.items():
                if pin in self.functions[cell]:
                    for later in waiting.pop(net, []):
                        pending[later] -= 1
                        if pending[later] == 0:
                            ready.append(later)
        return order


class Search:
    """Patterns for named source buses, and the nets that carry a function of them"""

    def __init__(self, netlist, patterns=4096, seed=7):
        self.netlist = netlist
        self.patterns = patterns
        self.generator = random.Random(seed)
        self.values = {}
        self.fixed = {}
        self.result = None

    def samples(self, choose):
        """A value for each pattern: choose(generator), or a list of them"""
        if callable(choose):
            return [choose(self.generator) for _ in range(self.patterns)]
        if len(choose) != self.patterns:
            raise ValueError(f'{len(choose)} values for {self.patterns} patterns')
        return list(choose)

    def register_bus(self, name, width, choose):
        """Bits name[0] .. name[width-1] (or name alone for width 0) take the values that choose gives"""
        samples = self.samples(choose)
        self.values[name] = samples
        for bit in range(max(width, 1)):
            net, inverted = self.netlist.register_output(f'{name}[{bit}]' if width else name)
            self.fixed[net] = self.bits(samples, bit, inverted)

    def port_bus(self, name, width, choose):
        samples = self.samples(choose)
        self.values[name] = samples
        for bit in range(max(width, 1)):
            self.fixed[f'{name}[{bit}]' if width else name] = self.bits(samples, bit, False)

    def bits(self, samples, bit, inverted):
        signature = 0
        for index, sample in enumerate(samples):
            if ((int(sample) >> bit) & 1) != inverted:
                signature |= 1 << index
        return signature

    def run(self):
        self.result = self.netlist.simulate(self.fixed, self.patterns)

    def nets(self, function):
        """[(net, polarity)] whose value is function(values of pattern) (+) or its complement (-)"""
        if self.result is None:
            self.run()
        signature = 0
        for index in range(self.patterns):
            sample = {name: samples[index] for name, samples in self.values.items()}
            if function(sample):
                signature |= 1 << index
        mask = (1 << self.patterns) - 1
        if signature in (0, mask):
            raise ValueError('the function is constant on the patterns')
        found = []
        for net, value in self.result.items():
            if net in self.fixed:
                continue
            if value == signature:
                found.append((net, '+'))
            elif value == (~signature & mask):
                found.append((net, '-'))
        return sorted(found)
