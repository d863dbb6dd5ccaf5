"""Revision 3's ECO netlist: the base's synthesized netlist with the changed logic taken from revision 3's.

Usage: eco_netlist.py BASE.v NEW.v LIBERTY OUT.v REPORT.txt

BASE.v is release 1.3's synthesized netlist and NEW.v revision 3's, both flat and from the same synthesis
script. Their registers, macros and ports pair by name. Every state element's next value is compared on random
patterns: each register's data as it reaches the register through any clock gates (the gate's enable choosing
between the data and the held value), its reset and its clock's root, each macro input and each output port.
The same random value goes to a paired register's output, macro output or input port in both netlists, so a
sink that differs on any pattern has a changed function.

The output is BASE.v with each changed or new register, and each changed output port, driven by its cone
copied from NEW.v back to the registers, macros and ports (renamed with the prefix eco_, leaves joined to the
base's nets of the same registers), and the base cells that only fed what was replaced swept. The rest of the
base, its arithmetic among it, stays gate for gate: the release's layout keeps those cells, and synthesis of
revision 3 built them anew in another form (a wider carry tree in one product) that a proof of the layout
against it cannot decide.

Everything that is compared and copied is listed in REPORT.txt. The script stops with an error on what it
cannot pair or parse: a register in BASE.v but not in NEW.v, a changed macro input, a connection it cannot read.
"""

import hashlib
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist_function import read_liberty_functions  # noqa: E402

PATTERNS = 2048
MASK = (1 << PATTERNS) - 1


def swept(function, bit):
    """A source that runs through every value: bit BIT of function(pattern index) on each pattern"""
    value = 0
    for index in range(PATTERNS):
        value |= ((function(index) >> bit) & 1) << index
    return value


# Sources that decode to rare conditions run through all their values: the read and write addresses (one
# register word a value) and the frame count of the estimate records. The rest are random.
SWEPT = {}
for _bit in range(10):
    SWEPT[f's_axil_araddr[{_bit + 2}]'] = swept(lambda index: index, _bit)
    SWEPT[f's_axil_awaddr[{_bit + 2}]'] = swept(lambda index: (index * 389) % 1024, _bit)
    SWEPT[f'u_registers.write_word[{_bit}].Q[0]'] = swept(lambda index: (index * 613) % 1024, _bit)
for _bit in range(4):
    SWEPT[f'u_sequencer.est_count[{_bit}].Q[0]'] = swept(lambda index: (index * 7) % 16, _bit)
INSTANCE = re.compile(r'^  (sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\n  \);\n', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(')
NET = re.compile(r"\\\S+\s|1'b[01]|[A-Za-z_][\w$]*(?:\[\d+\])?")
FLOP_OUTPUTS = {'Q', 'Q_N'}


def plain(net):
    net = net.strip()
    return net[1:] if net.startswith('\\') else net


def written(net, ports):
    """A net as a netlist writes it"""
    if net in ports or re.fullmatch(r"[A-Za-z_][\w]*|1'b[01]", net):
        return net
    return '\\' + net + ' '


class Instance:
    def __init__(self, cell, name, body, text):
        self.cell = cell
        self.name = name
        self.text = text
        self.pins = {}
        position = 0
        while True:
            match = PIN.search(body, position)
            if not match:
                break
            depth, index = 1, match.end()
            while depth:
                if body[index] == '(':
                    depth += 1
                elif body[index] == ')':
                    depth -= 1
                index += 1
            expression = body[match.end():index - 1].strip()
            if expression.startswith('{'):
                nets = [plain(net) for net in NET.findall(expression[1:-1] + ' ')]
                if len(nets) != expression.count(',') + 1:
                    raise SystemExit(f'cannot read {name}.{match.group(1)}: {expression[:80]}')
                self.pins[match.group(1)] = nets
            else:
                nets = NET.findall(expression + ' ')
                if len(nets) != 1 or plain(nets[0]) != plain(expression + ' '):
                    raise SystemExit(f'cannot read {name}.{match.group(1)}: {expression[:80]}')
                self.pins[match.group(1)] = [plain(nets[0])]
            position = index

    @property
    def key(self):
        """The name that pairs the two netlists: a register bit without synthesis's cell-type suffix"""
        return self.name.split('$')[0]


class Netlist:
    def __init__(self, path, functions):
        text = open(path).read()
        self.functions = functions
        start = text.index('module ')
        self.header = text[start:text.index(';', start) + 1]
        self.declarations = re.findall(r'^  (?:input|output|inout)\b[^;]*;', text, re.M)
        self.ports = set()
        self.outputs_ports = set()
        for line in self.declarations:
            direction, width, names = re.match(r'\s*(\w+)\s*(\[\d+:\d+\])?\s*(.*);', line).groups()
            bits = []
            for name in names.split(','):
                name = name.strip()
                if width:
                    high, low = (int(x) for x in width[1:-1].split(':'))
                    bits += [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits.append(name)
            self.ports.update(bits)
            if direction == 'output':
                self.outputs_ports.update(bits)
        self.instances = {}
        self.order = []
        for match in INSTANCE.finditer(text):
            instance = Instance(match.group(1), plain(match.group(2)), match.group(3), match.group(0))
            self.instances[instance.name] = instance
            self.order.append(instance.name)
        count = len(re.findall(r'^  (?:sg13g2_|RM_)', text, re.M))
        if count != len(self.instances):
            raise SystemExit(f'{path}: read {len(self.instances)} of {count} instances')
        self.driver = {}
        for instance in self.instances.values():
            for pin in self.output_pins(instance):
                for bit, net in enumerate(reversed(instance.pins[pin])):
                    self.driver[net] = (instance.name, pin, bit)

    def output_pins(self, instance):
        if instance.cell.startswith('RM_'):
            return [pin for pin in instance.pins if pin.startswith(('A_DOUT', 'B_DOUT'))]
        return [pin for pin in instance.pins if pin in self.functions[instance.cell] or pin in FLOP_OUTPUTS
                or pin == 'GCLK']

    def is_flop(self, instance):
        return any(pin in FLOP_OUTPUTS for pin in instance.pins) and 'D' in instance.pins

    def is_gate(self, instance):
        return 'GCLK' in instance.pins

    def is_state(self, instance):
        return instance.cell.startswith('RM_') or self.is_flop(instance) or self.is_gate(instance)

    def simulate(self, seed):
        """Values of every net; state outputs and input ports get values drawn from their names"""
        def draw(label):
            if label in SWEPT:
                return SWEPT[label]
            digest = hashlib.sha256(f'{seed}:{label}'.encode()).digest()
            value = int.from_bytes(digest, 'big')
            while value.bit_length() < PATTERNS:
                digest = hashlib.sha256(digest).digest()
                value = (value << 256) | int.from_bytes(digest, 'big')
            return value & MASK
        value = {"1'b0": 0, "1'b1": MASK}
        for port in self.ports - self.outputs_ports:
            value[port] = draw(port)
        combinational = []
        for instance in self.instances.values():
            if self.is_state(instance):
                for pin in self.output_pins(instance):
                    for bit, net in enumerate(reversed(instance.pins[pin])):
                        value[net] = draw(f'{instance.key}.{pin}[{bit}]')
            else:
                combinational.append(instance)
        compiled = {}
        waiting = {}
        pending = {}
        ready = []
        for instance in combinational:
            inputs = {net for pin, nets in instance.pins.items() if pin not in self.functions[instance.cell]
                      for net in nets}
            unknown = [net for net in inputs if net not in value and net in self.driver]
            pending[instance.name] = len(unknown)
            for net in unknown:
                waiting.setdefault(net, []).append(instance)
            if not unknown:
                ready.append(instance)
        done = 0
        while ready:
            instance = ready.pop()
            done += 1
            functions = self.functions[instance.cell]
            inputs = {}
            for pin, nets in instance.pins.items():
                if pin not in functions:
                    if nets[0] not in value:
                        raise SystemExit(f'undriven input {instance.name}.{pin} ({nets[0]})')
                    inputs[pin] = value[nets[0]]
            for pin, function in functions.items():
                if pin not in instance.pins:
                    continue
                key = (instance.cell, pin)
                if key not in compiled:
                    expression = function.replace('!', '~').replace('*', ' & ').replace('+', ' | ')
                    compiled[key] = compile(expression.strip(), instance.cell, 'eval')
                net = instance.pins[pin][0]
                value[net] = eval(compiled[key], {}, inputs) & MASK
                for later in waiting.pop(net, []):
                    pending[later.name] -= 1
                    if pending[later.name] == 0:
                        ready.append(later)
        if done != len(combinational):
            raise SystemExit(f'combinational loop: {len(combinational) - done} cells not evaluated')
        return value

    def clock_path(self, net):
        """The clock gates from a clock pin to its root, and the root net"""
        gates = []
        while net in self.driver:
            name, pin, _ = self.driver[net]
            instance = self.instances[name]
            if self.is_gate(instance):
                gates.append(instance)
                net = instance.pins['CLK'][0]
            elif not self.is_state(instance) and len(instance.pins) == 2:
                net = [nets[0] for pin, nets in instance.pins.items() if pin not in self.functions[instance.cell]][0]
            else:
                break
        return gates, net

    def sinks(self, value):
        """{sink: value} for every register's next value, reset and clock root, macro input and output port"""
        result = {}
        for instance in self.instances.values():
            if self.is_flop(instance):
                gates, root = self.clock_path(instance.pins['CLK'][0])
                held = value[instance.pins['Q'][0]] if 'Q' in instance.pins else ~value[instance.pins['Q_N'][0]]
                next_value = value[instance.pins['D'][0]]
                for gate in gates:
                    enable = value[gate.pins['GATE'][0]] | value[gate.pins['SCE'][0]]
                    next_value = (enable & next_value) | (~enable & held & MASK)
                result[(instance.key, 'next')] = next_value
                result[(instance.key, 'root')] = root
                for pin in instance.pins:
                    if pin not in ('D', 'CLK', 'Q', 'Q_N'):
                        result[(instance.key, pin)] = value[instance.pins[pin][0]]
            elif instance.cell.startswith('RM_'):
                for pin, nets in instance.pins.items():
                    if pin not in self.output_pins(instance):
                        for bit, net in enumerate(reversed(nets)):
                            result[(instance.key, f'{pin}[{bit}]')] = value[net]
        for port in self.outputs_ports:
            result[(port, 'port')] = value.get(port)
        return result


def main():
    base_path, new_path, liberty_path, out_path, report_path = sys.argv[1:6]
    functions = read_liberty_functions(liberty_path)
    base = Netlist(base_path, functions)
    new = Netlist(new_path, functions)
    if base.ports != new.ports or base.outputs_ports != new.outputs_ports:
        raise SystemExit('the two netlists have different ports')
    base_keys = {i.key: i for i in base.instances.values() if base.is_flop(i) or i.cell.startswith('RM_')}
    new_keys = {i.key: i for i in new.instances.values() if new.is_flop(i) or i.cell.startswith('RM_')}
    lost = sorted(set(base_keys) - set(new_keys))
    if lost:
        raise SystemExit(f'registers of the base missing in the new netlist: {lost[:10]}')
    added = sorted(set(new_keys) - set(base_keys))

    changed = set()
    for seed in range(1, 17):
        base_sinks = base.sinks(base.simulate(seed))
        new_sinks = new.sinks(new.simulate(seed))
        for sink, value in new_sinks.items():
            if sink[0] in added:
                continue
            if sink not in base_sinks:
                raise SystemExit(f'sink {sink} is not in the base')
            if base_sinks[sink] != value:
                changed.add(sink)
    changed_registers = sorted({key for key, what in changed if what != 'port'})
    changed_ports = sorted({key for key, what in changed if what == 'port'})
    for key in changed_registers:
        if base_keys[key].cell.startswith('RM_'):
            raise SystemExit(f'a macro input changed: {key}')

    # Copy the cones of the changed and new registers and the changed ports from the new netlist
    replaced = set(changed_registers) | set(added)
    copied = {}        # new instance name -> copied instance name
    net_map = {}       # new net -> net in the patched netlist
    base_by_key = {i.key: i for i in base.instances.values() if base.is_state(i)}

    def leaf(net):
        """The patched netlist's net for a net of the new netlist outside the copied logic, or None"""
        if net in ("1'b0", "1'b1") or net in new.ports and net not in new.outputs_ports:
            return net
        if net in new.outputs_ports and net not in changed_ports:
            return net
        name, pin, bit = new.driver[net]
        instance = new.instances[name]
        if instance.key in replaced:
            return None
        if instance.cell.startswith('RM_') or new.is_flop(instance):
            source = base_by_key[instance.key]
            return list(reversed(source.pins[pin]))[bit]
        return None

    stack = []
    for key in replaced:
        stack.append(new_keys[key].name)
    for port in changed_ports:
        name, _, _ = new.driver[port]
        stack.append(name)
    while stack:
        name = stack.pop()
        if name in copied:
            continue
        instance = new.instances[name]
        copied[name] = 'eco_' + name
        for pin, nets in instance.pins.items():
            outputs = pin in new.output_pins(instance)
            for net in nets:
                if net in net_map:
                    continue
                if outputs:
                    if net in new.outputs_ports:
                        net_map[net] = net
                    elif new.is_flop(instance) and instance.key in base_keys:
                        net_map[net] = base_keys[instance.key].pins[pin][0]
                    else:
                        net_map[net] = 'eco_' + net
                    continue
                mapped = leaf(net)
                if mapped is not None:
                    net_map[net] = mapped
                else:
                    net_map[net] = 'eco_' + net if net not in new.outputs_ports else net
                    stack.append(new.driver[net][0])

    # The base without the replaced registers and with the changed ports' old drivers cut off
    removed = {base_keys[key].name for key in changed_registers}
    cut_ports = set(changed_ports)
    kept = [name for name in base.order if name not in removed]
    loads = {}
    for name in kept:
        instance = base.instances[name]
        for pin, nets in instance.pins.items():
            if pin not in base.output_pins(instance):
                for net in nets:
                    loads.setdefault(net, set()).add(name)
    for name, new_name in copied.items():
        instance = new.instances[name]
        for pin, nets in instance.pins.items():
            if pin not in new.output_pins(instance):
                for net in nets:
                    loads.setdefault(net_map[net], set()).add(new_name)
    live_ports = base.outputs_ports - cut_ports
    # Sweep: a base cell is live when a kept state element, a copied cell or a kept output port reads its output
    live = set()
    # (a clock gate is live only when a live register's clock pin reads it)
    stack = [name for name in kept if base.is_state(base.instances[name]) and not base.is_gate(base.instances[name])]
    for port in live_ports:
        if port in base.driver:
            stack.append(base.driver[port][0])
    for name, new_name in copied.items():
        instance = new.instances[name]
        for pin, nets in instance.pins.items():
            if pin not in new.output_pins(instance):
                for net in nets:
                    if net_map[net] in base.driver:
                        stack.append(base.driver[net_map[net]][0])
    while stack:
        name = stack.pop()
        if name in live or name in removed:
            continue
        live.add(name)
        instance = base.instances[name]
        for pin, nets in instance.pins.items():
            if pin not in base.output_pins(instance):
                for net in nets:
                    if net in base.driver:
                        stack.append(base.driver[net][0])
    swept = [name for name in kept if name not in live]
    swept_set = set(swept)

    # Write
    lines = ['/* Generated by scripts/eco_netlist.py: release 1.3\'s synthesized netlist with revision 3\'s',
             '   changed cones copied from revision 3\'s synthesized netlist. Do not edit. */',
             base.header]
    lines += ['  ' + line.strip() for line in base.declarations]
    wires = set()
    body = []
    for name in kept:
        if name in swept_set:
            continue
        instance = base.instances[name]
        text = instance.text
        if any(net in cut_ports for pin in base.output_pins(instance) for net in instance.pins[pin]):
            raise SystemExit(f'{name} drives a changed port and is live')
        body.append(text.rstrip('\n'))
        for nets in instance.pins.values():
            wires.update(nets)
    for name in sorted(copied):
        instance = new.instances[name]
        connections = []
        for pin, nets in instance.pins.items():
            mapped = [written(net_map[net], base.ports) for net in nets]
            wires.update(net_map[net] for net in nets)
            if len(nets) == 1 and not instance.cell.startswith('RM_'):
                connections.append(f'    .{pin}({mapped[0]})')
            else:
                connections.append(f'    .{pin}({{ {", ".join(mapped)} }})')
        body.append(f'  {instance.cell} {written(copied[name], set())} (\n' + ',\n'.join(connections) + '\n  );')
    lines += [f'  wire {written(net, set())};' for net in sorted(wires - base.ports - {"1'b0", "1'b1"})]
    lines += body
    lines.append('endmodule')
    open(out_path, 'w').write('\n'.join(lines) + '\n')

    with open(report_path, 'w') as report:
        report.write('# Generated by scripts/eco_netlist.py: what revision 3\'s ECO netlist changes in the base\n')
        report.write(f'registers added {len(added)}\n')
        for key in added:
            report.write(f'  added {key}\n')
        report.write(f'registers changed {len(changed_registers)}\n')
        for key in changed_registers:
            report.write(f'  changed {key}\n')
        report.write(f'output ports changed {len(changed_ports)}\n')
        for port in changed_ports:
            report.write(f'  port {port}\n')
        report.write(f'cells copied from revision 3 {len(copied)}\n')
        report.write(f'base cells removed {len(removed) + len(swept)} ({len(removed)} registers, '
                     f'{len(swept)} swept)\n')
    print(f'eco netlist: {len(added)} registers added, {len(changed_registers)} changed, {len(changed_ports)} '
          f'ports changed, {len(copied)} cells copied, {len(removed) + len(swept)} removed')


if __name__ == '__main__':
    main()
