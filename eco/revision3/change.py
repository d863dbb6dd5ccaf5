#!/usr/bin/env python3
"""Revision 3 (per-frame UNCONVERGED flags) as a change on the spare cells of release 1.3's routed layout.

The change joins the base's logic only at nets that already carry the needed function, found on the base
netlist by simulation, and builds from spares only the new registers and their next-state logic. It writes
the router's edit script, the list of spares in use and a record of every join and spare.

    change.py --netlist 7_eco.v --def 7_eco.def --liberty LIB --out FOLDER
"""

import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))
import netlist_function  # noqa: E402

FANOUT_LIMIT = 8
CLOCK_SLOTS = 8
SPARE_REACH = 250.0

# Spare kinds: master, inputs, output
KINDS = {
    'flop': ('sg13g2_sdfrbpq_1', ['CLK', 'D', 'RESET_B'], 'Q'),
    'nand2': ('sg13g2_nand2_1', ['A', 'B'], 'Y'),
    'nor2': ('sg13g2_nor2_1', ['A', 'B'], 'Y'),
    'inv': ('sg13g2_inv_2', ['A'], 'Y'),
    'mux2': ('sg13g2_mux2_1', ['A0', 'A1', 'S'], 'X'),
    'nand3': ('sg13g2_nand3_1', ['A', 'B', 'C'], 'Y'),
    'aoi21': ('sg13g2_a21oi_1', ['A1', 'A2', 'B1'], 'Y'),
    'aoi22': ('sg13g2_a22oi_1', ['A1', 'A2', 'B1', 'B2'], 'Y'),
    'buf': ('sg13g2_buf_8', ['A'], 'X'),
    'delay': ('sg13g2_dlygate4sd3_1', ['A'], 'X'),
    'clock': ('sg13g2_buf_8', ['A'], 'X'),
    'axclock': ('sg13g2_buf_8', ['A'], 'X'),
    'reset': ('sg13g2_buf_4', ['A'], 'X'),
    'axreset': ('sg13g2_buf_4', ['A'], 'X'),
}


def read_places(def_path):
    """{instance: (x, y)} in um from a DEF's COMPONENTS"""
    places = {}
    units = 1000.0
    inside = False
    with open(def_path) as source:
        for line in source:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(2)) / units,
                                                                int(match.group(3)) / units)
    return places


class Change:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.cells = []           # dicts: tag, kind, inputs {pin: net}, output net, near, cluster
        self.sink_moves = []      # (instance, pin, old net, new net)
        self.joins = []           # (what, net, polarity, evidence)
        self.spare_free = self.free_spares()
        self.extra_loads = {}

    # Spares of the base that are free: every input on a tie net and the output open
    def free_spares(self):
        free = {}
        for cell, name, pins in self.netlist.instances:
            match = re.match(r'spare_(c\d+)_([a-z0-9]+)_(\d+)$', name)
            if not match or match.group(2) not in KINDS:
                continue
            kind = match.group(2)
            inputs = [net for pin, net in pins.items() if pin not in KINDS[kind][2]]
            if kind in ('clock', 'axclock', 'reset', 'axreset'):
                if not re.match(r'spare_c\d+_tie_', pins.get('A', 'spare_tie')) and KINDS[kind][2] not in pins:
                    free.setdefault(kind, []).append(name)
                continue
            if all(re.match(r'spare_c\d+_tie_', net) for net in inputs) and KINDS[kind][2] not in pins:
                free.setdefault(kind, []).append(name)
        return free

    def cluster_of(self, name):
        return re.match(r'spare_(c\d+)_', name).group(1)

    def place(self, name):
        return self.places[name]

    def join(self, what, candidates, evidence, want='+'):
        """The candidate net of the wanted polarity with the fewest loads"""
        usable = [net for net, polarity in candidates if polarity == want and net not in self.netlist.ports]
        if not usable:
            raise SystemExit(f'change: no net of the base carries {what} ({want}); found {candidates}')
        usable.sort(key=lambda net: (self.loads(net), net))
        net = usable[0]
        self.joins.append((what, net, want, evidence))
        return net

    def loads(self, net):
        return self.netlist.load_count(net) + self.extra_loads.get(net, 0)

    def gate(self, tag, kind, near=None, **inputs):
        output = f'rev3_{tag}'
        self.cells.append({'tag': tag, 'kind': kind, 'inputs': inputs, 'output': output, 'near': near})
        for net in inputs.values():
            self.extra_loads[net] = self.extra_loads.get(net, 0) + 1
        return output

    def move_sink(self, instance, pin, new_net):
        old = self.netlist.pin_net(instance, pin)
        self.sink_moves.append((instance, pin, old, new_net))
        return old

    # Spare choice: the nearest free spare of the kind to the cell's base neighbours, or to its new ones
    def assign(self):
        by_output = {cell['output']: cell for cell in self.cells}
        pending = list(self.cells)
        for _ in range(len(pending) + 1):
            later = []
            for cell in pending:
                if cell.get('spare'):
                    continue
                anchor = self.anchor(cell, by_output)
                if anchor is None:
                    later.append(cell)
                    continue
                self.take(cell, anchor)
            if not later:
                return
            pending = later
        raise SystemExit('change: cells without a place to anchor: ' + ', '.join(c['tag'] for c in pending))

    def anchor(self, cell, by_output):
        if cell.get('cluster_place'):
            return cell['cluster_place']
        points = []
        nets = list(cell['inputs'].values()) + [cell['output']]
        for net in nets:
            if net in by_output:
                other = by_output[net]
                if other is not cell and other.get('spare'):
                    points.append(self.place(other['spare']))
                continue
            driver = self.netlist.driver.get(net)
            if driver and driver[0] in self.places:
                points.append(self.places[driver[0]])
        for other in self.cells:
            if other is not cell and other.get('spare') and cell['output'] in other['inputs'].values():
                points.append(self.place(other['spare']))
        for instance, pin, old, new in self.sink_moves:
            if new == cell['output']:
                points.append(self.places[instance])
        if cell['near']:
            points.extend(self.places[name] for name in cell['near'])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    def take(self, cell, anchor, cluster=None):
        kind = cell['kind']
        choices = [name for name in self.spare_free.get(kind, [])
                   if cluster is None or self.cluster_of(name) == cluster]
        if not choices:
            raise SystemExit(f"change: no free spare {kind} for {cell['tag']}" +
                             (f' in {cluster}' if cluster else ''))
        best = min(choices, key=lambda name: (math.dist(self.place(name), anchor), name))
        self.spare_free[kind].remove(best)
        cell['spare'] = best
        cell['distance'] = math.dist(self.place(best), anchor)

    # Banks of flops, each on one cluster's clock and reset buffers. Every bank takes a cluster of its own,
    # chosen together so that the sum of the distances from each bank's base registers to its cluster is least.
    def plan_banks(self, banks):
        """banks: [(name, size, domain, near instances)] -> {name: cluster}"""
        import itertools
        anchors = {}
        for name, size, domain, near in banks:
            anchors[name] = (sum(self.places[n][0] for n in near) / len(near),
                             sum(self.places[n][1] for n in near) / len(near))
        clusters = sorted({self.cluster_of(n) for n in self.spare_free['flop']})

        def fits(cluster, size, domain):
            clock_kind, reset_kind = ('clock', 'reset') if domain == 'clk' else ('axclock', 'axreset')
            count = lambda kind: len([n for n in self.spare_free.get(kind, []) if self.cluster_of(n) == cluster])
            return count('flop') >= size and count(clock_kind) and count(reset_kind) and size <= CLOCK_SLOTS

        near_clusters = sorted(clusters, key=lambda c: min(math.dist(self.cluster_place(c), a)
                                                           for a in anchors.values()))[:10]
        best = None
        for choice in itertools.permutations(near_clusters, len(banks)):
            if not all(fits(cluster, size, domain) for cluster, (name, size, domain, near) in zip(choice, banks)):
                continue
            cost = sum(math.dist(self.cluster_place(cluster), anchors[name])
                       for cluster, (name, size, domain, near) in zip(choice, banks))
            if best is None or cost < best[0]:
                best = (cost, choice)
        if best is None:
            raise SystemExit('change: no set of clusters holds the flop banks')
        self.bank_anchor = anchors
        return {name: cluster for cluster, (name, size, domain, near) in zip(best[1], banks)}

    def flop_bank(self, bank, tags, domain, cluster):
        clock_kind, reset_kind = ('clock', 'reset') if domain == 'clk' else ('axclock', 'axreset')
        anchor = self.bank_anchor[bank]
        clock_buffer = {'tag': f'{bank}_clock', 'kind': clock_kind, 'inputs': {}, 'output':
                        f'rev3_{bank}_clock', 'near': None}
        reset_buffer = {'tag': f'{bank}_reset', 'kind': reset_kind, 'inputs': {}, 'output':
                        f'rev3_{bank}_reset', 'near': None}
        for buffer in (clock_buffer, reset_buffer):
            self.take(buffer, self.cluster_place(cluster), cluster)
            buffer['domain'] = domain
            self.cells.append(buffer)
        outputs = []
        for tag in tags:
            cell = {'tag': tag, 'kind': 'flop', 'inputs': {'CLK': clock_buffer['output'],
                    'RESET_B': reset_buffer['output'], 'D': "1'b0"}, 'output': f'rev3_{tag}', 'near': None,
                    'domain': domain}
            self.take(cell, anchor, cluster)
            self.cells.append(cell)
            outputs.append(cell['output'])
        return outputs

    def cluster_place(self, cluster):
        names = [n for n in self.places if n.startswith(f'spare_{cluster}_')]
        return (sum(self.places[n][0] for n in names) / len(names), sum(self.places[n][1] for n in names) / len(names))

    def set_flop_data(self, output, net):
        for cell in self.cells:
            if cell['output'] == output:
                cell['inputs']['D'] = net
                self.extra_loads[net] = self.extra_loads.get(net, 0) + 1
                return
        raise KeyError(output)

    # Outputs

    def check_fanout(self):
        counts = {}
        for net in set(self.extra_loads):
            counts[net] = self.loads(net)
        for instance, pin, old, new in self.sink_moves:
            counts[old] = counts.get(old, self.loads(old)) - 1
        over = {net: count for net, count in counts.items() if count > FANOUT_LIMIT}
        if over:
            raise SystemExit(f'change: nets over the fanout limit of {FANOUT_LIMIT}: {over}')

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, 'edit.tcl'), 'w') as edit:
            edit.write('# Generated by eco/revision3/change.py from the base netlist and DEF\n')
            for cell in self.cells:
                edit.write(f"eco_net {cell['output']}\n")
            for cell in self.cells:
                master, pins, output = KINDS[cell['kind']]
                edit.write(f"eco_cell {cell['spare']} {master}\n")
                for pin, net in cell['inputs'].items():
                    edit.write(f"eco_connect {cell['spare']} {pin} {{{net}}}\n")
                edit.write(f"eco_connect {cell['spare']} {output} {{{cell['output']}}}\n")
            for instance, pin, old, new in self.sink_moves:
                edit.write(f'eco_move {{{instance}}} {pin} {{{old}}} {{{new}}}\n')
        with open(os.path.join(folder, 'spares_used.csv'), 'w', newline='') as listing:
            writer = csv.writer(listing)
            writer.writerow(['instance', 'cluster', 'kind', 'domain', 'stands_for'])
            for cell in sorted(self.cells, key=lambda c: c['spare']):
                stands_for = cell.get('stands_for', '')
                writer.writerow([cell['spare'], self.cluster_of(cell['spare']), cell['kind'],
                                 cell.get('domain', ''), stands_for])
        with open(os.path.join(folder, 'mapping.txt'), 'w') as record:
            record.write('Generated by eco/revision3/change.py\n\nJoins in the base\n')
            for what, net, polarity, evidence in self.joins:
                record.write(f'  {what:28s} {net:16s} {polarity} loads {self.netlist.load_count(net)}  {evidence}\n')
            record.write('\nSink pins moved to a new net\n')
            for instance, pin, old, new in self.sink_moves:
                record.write(f'  {instance}/{pin}: {old} -> {new}\n')
            record.write('\nSpares in use\n')
            for cell in self.cells:
                inputs = ' '.join(f'{pin}={net}' for pin, net in cell['inputs'].items())
                distance = cell.get('distance', 0.0)
                record.write(f"  {cell['spare']:22s} {cell['kind']:7s} -> {cell['output']:30s} {inputs}"
                             f"  ({distance:.0f} um from its anchor)\n")
            record.write('\nBase cells left unread by the change\n')
            unread = []
            for instance, pin, old, new in self.sink_moves:
                if self.netlist.load_count(old) - 1 + self.extra_loads.get(old, 0) == 0:
                    unread.append(f'{self.netlist.driver[old][0]} (net {old})')
            record.write(''.join(f'  {name}\n' for name in unread) or '  none\n')
            record.write('\nTie nets of the clusters in use, at most 8 loads each\n')
            freed = {}
            for cell in self.cells:
                pins = self.netlist.instances[self.netlist.by_name[cell['spare']]][2]
                for pin in cell['inputs']:
                    net = pins.get(pin)
                    if net and re.match(r'spare_c\d+_tie_', net):
                        freed[net] = freed.get(net, 0) + 1
            clusters = sorted({self.cluster_of(c['spare']) for c in self.cells})
            for cluster in clusters:
                ties = sorted(n for n in self.netlist.loads if n.startswith(f'spare_{cluster}_tie_'))
                slots = 0
                for net in ties:
                    after = self.netlist.load_count(net) - freed.get(net, 0)
                    slots += FANOUT_LIMIT - after
                record.write(f'  {cluster}: {len(ties)} tie nets, {sum(freed.get(n, 0) for n in ties)} spare inputs '
                             f'taken off them, {slots} free slots after the change\n')
            record.write('\nSpares in use by kind and cluster\n')
            table = {}
            for cell in self.cells:
                key = (self.cluster_of(cell['spare']), cell['kind'])
                table[key] = table.get(key, 0) + 1
            for (cluster, kind), count in sorted(table.items()):
                left = len([n for n in self.spare_free.get(kind, []) if self.cluster_of(n) == cluster])
                record.write(f'  {cluster} {kind:8s} used {count:2d} left {left}\n')


def build(change, netlist):
    # A base net may carry the wanted function only where revision 2 reads it (a decode that is wrong for
    # an address whose read value was 0 anyway), so every address and word takes part: the 16,384 patterns
    # run through all values of s_axil_araddr, write_word and est_count, each several times.
    patterns = 16384
    search = netlist_function.Search(netlist, patterns=patterns)
    every_address = [index % 4096 for index in range(patterns)]
    every_word = [(index * 613) % 1024 for index in range(patterns)]
    search.register_bus('u_solver.dpx', 12, lambda g: near_threshold(g))
    search.register_bus('u_solver.dpy', 12, lambda g: near_threshold(g))
    search.register_bus('u_sequencer.tile_threshold', 8, lambda g: g.choice([0, g.randrange(256), g.randrange(4)]))
    search.register_bus('u_solver.iterations', 3, lambda g: g.randrange(8))
    search.register_bus('u_sequencer.est_count', 4, [(index * 7) % 16 for index in range(patterns)])
    search.register_bus('u_registers.write_word', 10, every_word)
    search.register_bus('u_registers.write_strobe', 4, lambda g: g.randrange(16) | (g.random() < 0.5))
    search.register_bus('u_registers.address_held', 0, lambda g: g.random() < 0.9)
    search.register_bus('u_registers.data_held', 0, lambda g: g.random() < 0.9)
    search.register_bus('u_registers.warmup', 2, lambda g: g.choice([3, 3, g.randrange(4)]))
    search.register_bus('u_registers.core_reset_sampled', 0, lambda g: g.random() < 0.3)
    search.register_bus('u_registers.done_sampled', 0, lambda g: g.random() < 0.5)
    search.register_bus('u_registers.done_previous', 0, lambda g: g.random() < 0.5)
    search.port_bus('s_axil_arvalid', 0, lambda g: g.random() < 0.6)
    search.register_bus('u_registers.port_active', 0, lambda g: g.random() < 0.8)
    search.register_bus('u_registers.s_axil_rvalid', 0, lambda g: g.random() < 0.3)
    search.port_bus('s_axil_araddr', 12, every_address)
    search.run()

    def signed(value):
        value = int(value) & 0xfff
        return value - 4096 if value & 0x800 else value

    def converged(v):
        threshold = int(v['u_sequencer.tile_threshold'])
        return threshold != 0 and abs(signed(v['u_solver.dpx'])) <= threshold \
            and abs(signed(v['u_solver.dpy'])) <= threshold

    def commit(v):
        return v['u_registers.address_held'] and v['u_registers.data_held']

    def register(name):
        return netlist.register_output(name)

    def q(name):
        net, inverted = register(name)
        if inverted:
            raise SystemExit(f'change: {name} is stored inverted')
        return net

    # Solver: the stop test of the fourth update failed with THRESHOLD not 0
    conv = change.join('converged', search.nets(converged), 'stop test of the solver')
    threshold = [q(f'u_sequencer.tile_threshold[{bit}]') for bit in range(8)]
    iterations = [q(f'u_solver.iterations[{bit}]') for bit in range(3)]
    solver_near = [netlist.driver[conv][0]]
    low = [change.gate(f'threshold_nor_{pair}', 'nor2', solver_near, A=threshold[2 * pair], B=threshold[2 * pair + 1])
           for pair in range(4)]
    low_half = change.gate('threshold_any_low', 'nand2', A=low[0], B=low[1])
    high_half = change.gate('threshold_any_high', 'nand2', A=low[2], B=low[3])
    threshold_zero = change.gate('threshold_zero', 'nor2', A=low_half, B=high_half)
    low_iterations = change.gate('iterations_low_zero', 'nor2', solver_near, A=iterations[0], B=iterations[1])
    open_test = change.gate('stop_test_failed', 'nor2', solver_near, A=threshold_zero, B=conv)
    marked_n = change.gate('est_unconverged_n', 'nand3', A=iterations[2], B=low_iterations, C=open_test)
    est_unconverged = change.gate('est_unconverged', 'inv', A=marked_n)

    # Working record: frame f loads on the estimate gate's enable and the frame's decode
    estimate_enable = change.join('estimate gate enable', [(netlist.pin_net(
        'u_sequencer.u_estimate_gate.u_gate', 'GATE'), '+')], 'GATE of u_sequencer.u_estimate_gate')
    estimate_enable_copy = change.gate('estimate_enable_buffer', 'buf', A=estimate_enable)
    decodes = {}
    for frame in range(1, 8):
        decodes[frame] = change.join(
            f'estimate frame {frame}', search.nets(lambda v, f=frame: ((int(v['u_sequencer.est_count']) + 1) & 7) == f),
            'est_frame[2:0] decode')
    rf_near = [netlist.register('u_registers.irq_status[3]'), netlist.register('u_registers.irq_enable[3]'),
               netlist.register('u_registers.clamped_sampled')]
    banks = change.plan_banks([
        ('working', 7, 'clk', [netlist.register(f'u_sequencer.clamped[{f}]') for f in range(1, 8)]),
        ('finished', 7, 'clk', [netlist.register(f'u_sequencer.finished_clamped[{f}]') for f in range(1, 8)]),
        ('last', 7, 'clk', [netlist.register(f'u_sequencer.last_clamped[{f}]') for f in range(1, 8)]),
        ('register_file', 3, 'axil_aclk', rf_near)])
    working = change.flop_bank('working', [f'unconverged_{f}' for f in range(1, 8)], 'clk', banks['working'])
    for frame in range(1, 8):
        load_n = change.gate(f'unconverged_{frame}_load_n', 'nand2', A=estimate_enable_copy, B=decodes[frame])
        hold = change.gate(f'unconverged_{frame}_next', 'mux2', A0=est_unconverged, A1=working[frame - 1], S=load_n)
        change.set_flop_data(working[frame - 1], hold)

    # Finished and last records, each behind its gate's enable
    records = {}
    previous = working
    for record, gate, base in (('finished', 'u_finished_gate', 'finished_clamped'),
                               ('last', 'u_last_gate', 'last_clamped')):
        enable = change.join(f'{record} gate enable', [(netlist.pin_net(f'u_sequencer.{gate}.u_gate', 'GATE'), '+')],
                             f'GATE of u_sequencer.{gate}')
        enable_copy = change.gate(f'{record}_enable_buffer', 'buf', A=enable)
        flops = change.flop_bank(record, [f'{record}_unconverged_{f}' for f in range(1, 8)], 'clk', banks[record])
        for frame in range(1, 8):
            hold = change.gate(f'{record}_unconverged_{frame}_next', 'mux2', A0=flops[frame - 1],
                               A1=previous[frame - 1], S=enable_copy)
            change.set_flop_data(flops[frame - 1], hold)
        records[record] = flops
        previous = flops
    last = records['last']

    # Register file
    def written(word):
        return lambda v: commit(v) and int(v['u_registers.write_word']) == word and int(v['u_registers.write_strobe']) & 1

    enable_write = change.join('IRQ_ENABLE write', search.nets(written(4)), 'commit, word 0x004, strobe 0')
    status_write = change.join('IRQ_STATUS write', search.nets(written(3)), 'commit, word 0x003, strobe 0')
    event = change.join('TILE_DONE event', search.nets(lambda v: (int(v['u_registers.warmup']) >> 1) & 1
                        and not v['u_registers.core_reset_sampled']
                        and bool(v['u_registers.done_sampled']) != bool(v['u_registers.done_previous'])),
                        'warmup[1], no core reset, done toggle')
    write_data_4 = q('u_registers.write_data[4]')
    select_nets = {}
    for word in (0, 3, 4, 12):
        select_nets[word] = search.nets(lambda v, w=word: (int(v['s_axil_araddr']) >> 2) == w)

    def select(word, polarity='+'):
        return change.join(f'read word 0x{word:03x}', select_nets[word], 's_axil_araddr[11:2] decode', polarity)

    pairs = [change.gate(f'unconverged_any_{pair}', 'nor2', A=last[2 * pair], B=last[2 * pair + 1]) for pair in range(3)]
    six = change.gate('unconverged_any_six', 'nand3', A=pairs[0], B=pairs[1], C=pairs[2])
    seven_n = change.gate('unconverged_any_n', 'nor2', A=six, B=last[6])
    any_unconverged = change.gate('unconverged_any', 'inv', A=seven_n)

    sampled, status, enable = change.flop_bank('register_file', ['unconverged_sampled', 'irq_status_4',
                                               'irq_enable_4'], 'axil_aclk', banks['register_file'])
    change.set_flop_data(sampled, any_unconverged)
    clear_n = change.gate('irq_status_4_clear_n', 'nand2', A=status_write, B=write_data_4)
    status_n = change.gate('irq_status_4_next_n', 'aoi22', A1=event, A2=sampled, B1=status, B2=clear_n)
    change.set_flop_data(status, change.gate('irq_status_4_next', 'inv', A=status_n))
    change.set_flop_data(enable, change.gate('irq_enable_4_next', 'mux2', A0=enable, A1=write_data_4, S=enable_write))

    # irq: the new bit's term ORed into the line's next value
    irq = netlist.register('u_registers.irq')
    irq_old = netlist.pin_net(irq, 'D')
    irq_n = change.gate('irq_next_n', 'aoi21', A1=status, A2=enable, B1=irq_old)
    change.move_sink(irq, 'D', change.gate('irq_next', 'inv', A=irq_n))

    # Read data: each changed bit's next value ORed with the new field's select term, taken with the read's
    # address handshake. The read data registers sit behind a gate that synthesis put on a wider enable, so
    # their D already holds the register outside a read, and a term ORed in there must carry the handshake.
    arvalid = change.join('s_axil_arvalid', search.nets(lambda v: v['s_axil_arvalid']), 'the port past its buffer')
    arready = change.join('s_axil_arready', search.nets(lambda v: v['u_registers.port_active']
                          and not v['u_registers.s_axil_rvalid']), 'port_active and not s_axil_rvalid')
    read_taken_n = change.gate('read_taken_n', 'nand2', A=arvalid, B=arready)
    read_taken = change.gate('read_taken', 'inv', A=read_taken_n)

    def read_bit(bit):
        return netlist.register(f'u_registers.s_axil_rdata[{bit}]')

    old = netlist.pin_net(read_bit(0), 'D')
    id_n = change.gate('read_0_next_n', 'aoi21', A1=read_taken, A2=select(0), B1=old)
    change.move_sink(read_bit(0), 'D', change.gate('read_0_next', 'inv', A=id_n))

    old = netlist.pin_net(read_bit(4), 'D')
    terms_n = change.gate('read_4_terms_n', 'aoi22', A1=select(3), A2=status, B1=select(4), B2=enable)
    term = change.gate('read_4_term', 'nor2', A=read_taken_n, B=terms_n)
    next_n = change.gate('read_4_next_n', 'nor2', A=old, B=term)
    change.move_sink(read_bit(4), 'D', change.gate('read_4_next', 'inv', A=next_n))

    flags_read_n = change.gate('last_flags_read_n', 'nand2', A=read_taken, B=select(12))
    flags_read = change.gate('last_flags_read', 'inv', A=flags_read_n)
    for bit in range(17, 24):
        old = netlist.pin_net(read_bit(bit), 'D')
        term_n = change.gate(f'read_{bit}_next_n', 'aoi21', A1=flags_read, A2=last[bit - 17], B1=old)
        change.move_sink(read_bit(bit), 'D', change.gate(f'read_{bit}_next', 'inv', A=term_n))

    stands = {f'rev3_unconverged_{f}': f'u_sequencer.unconverged[{f}]' for f in range(1, 8)}
    stands.update({f'rev3_finished_unconverged_{f}': f'u_sequencer.finished_unconverged[{f}]' for f in range(1, 8)})
    stands.update({f'rev3_last_unconverged_{f}': f'u_sequencer.last_unconverged[{f}]' for f in range(1, 8)})
    stands.update({'rev3_unconverged_sampled': 'u_registers.unconverged_sampled',
                   'rev3_irq_status_4': 'u_registers.irq_status[4]', 'rev3_irq_enable_4': 'u_registers.irq_enable[4]'})
    for cell in change.cells:
        cell['stands_for'] = stands.get(cell['output'], cell['tag'].replace('_', ' '))


def near_threshold(generator):
    choice = generator.random()
    if choice < 0.6:
        value = generator.randrange(0, 260) + generator.randrange(-2, 3)
    elif choice < 0.8:
        value = generator.randrange(-300, 300)
    else:
        value = generator.randrange(-2048, 2048)
    if generator.random() < 0.5:
        value = -value
    return max(-2048, min(2047, value)) & 0xfff


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    netlist = netlist_function.Netlist(args.netlist, args.liberty)
    change = Change(netlist, read_places(args.def_file))
    build(change, netlist)
    change.assign()
    change.check_fanout()
    far = [c for c in change.cells if c.get('distance', 0) > SPARE_REACH]
    if far:
        print("change: spares beyond the reach: " + ", ".join(f"{c['tag']} {c['spare']} {c['distance']:.0f}" for c in far))
    change.write(args.out)
    print(f'change: {len(change.cells)} spares in use, {len(change.sink_moves)} sink pins moved, '
          f'{len(change.joins)} joins; record in {args.out}/mapping.txt')


if __name__ == '__main__':
    main()
