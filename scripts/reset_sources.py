#!/usr/bin/env python3
"""Reset sources of every register in a flat gate-level netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from spares_used import RESET_KIND, read_used

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}
REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
SPARE_FLOP = re.compile(r"^spare_(c\d\d)_flop_\d+$")
# The kit's fanout limit, held on the nets of a spare reset buffer in use
FANOUT_LIMIT = 8


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name).strip()


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit("reset sources: no module %s in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]

    inputs = set()
    for match in re.finditer(r"\binput\s+(\[[^\]]*\]\s*)?([^;]+);", body):
        for name in match.group(2).split(","):
            base = clean(name)
            if match.group(1):
                high, low = [int(v) for v in re.findall(r"-?\d+", match.group(1))]
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add("%s[%d]" % (base, bit))
            inputs.add(base)

    aliases = {}
    for match in re.finditer(r"\bassign\s+([^=]+)=([^;]+);", body):
        aliases[clean(match.group(1))] = clean(match.group(2))

    cells = {}
    drivers = {}
    loads = {}
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S)
    for match in statement.finditer(body):
        kind = match.group(1)
        if kind in ("wire", "input", "output", "assign", "module", "inout"):
            continue
        name = clean(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            pins[pin.group(1)] = clean(pin.group(2))
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
            elif net:
                loads.setdefault(net, []).append((name, pin))
    return inputs, aliases, cells, drivers, loads


class Tracer:
    def __init__(self, inputs, aliases, cells, drivers, cases):
        self.inputs = inputs
        self.aliases = aliases
        self.cells = cells
        self.drivers = drivers
        self.cases = cases

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def source(self, net, through_gates=False):
        """Follow a net back through buffers, inverters and case-fixed muxes to a port, a constant or a cell."""
        for _ in range(200):
            net = self.resolve(net)
            if net in CONSTANTS:
                return ("constant", CONSTANTS[net])
            if net in self.inputs:
                return ("port", net)
            if net not in self.drivers:
                return ("undriven", net)
            name, pin = self.drivers[net]
            kind, pins = self.cells[name]
            if kind.startswith("sg13g2_tiehi"):
                return ("constant", 1)
            if kind.startswith("sg13g2_tielo"):
                return ("constant", 0)
            if re.match(r"sg13g2_(buf|inv|dlygate\w*|clkbuf|clkinv)_?\d*", kind) and "A" in pins:
                net = pins["A"]
                continue
            if kind.startswith("sg13g2_mux2") and "S" in pins:
                select = self.source(pins["S"])
                if select[0] == "port" and select[1] in self.cases:
                    net = pins["A1"] if self.cases[select[1]] else pins["A0"]
                    continue
                return ("logic", name)
            if through_gates and kind.startswith("sg13g2_slgcp") and pin == "GCLK":
                net = pins["CLK"]
                continue
            if REGISTER.match(kind) and pin in ("Q", "Q_N"):
                return ("register", name)
            return ("logic", name)
        return ("loop", net)

    def clock(self, name):
        return self.source(self.cells[name][1].get("CLK", ""), through_gates=True)

    def asserted_async(self, name, depth=0):
        """True when the register's reset pin carries an assertion that no clock edge of its own times."""
        reset = self.source(self.cells[name][1].get("RESET_B", "1'b1"))
        if reset[0] == "constant":
            return False, "no reset"
        if reset[0] == "port":
            return True, "reset pin %s reaches it directly" % reset[1]
        if reset[0] == "register" and depth < 4:
            if self.clock(reset[1]) != self.clock(name):
                return True, "reset from %s of another clock" % reset[1]
            inner, why = self.asserted_async(reset[1], depth + 1)
            if inner:
                return True, "reset from %s, whose own %s" % (reset[1], why)
            return False, "reset from %s" % reset[1]
        return None, "reset from %s %s, not a register or port" % reset


def tied_spare(tracer, name):
    """True for a spare flop whose pins sit on its cluster's tie nets: RESET_B high, every other input low."""
    match = SPARE_FLOP.match(name)
    if not match:
        return False
    pins = tracer.cells[name][1]
    for pin in ("CLK", "D", "SCD", "SCE", "RESET_B"):
        level = 1 if pin == "RESET_B" else 0
        net = tracer.resolve(pins.get(pin, ""))
        tie = "spare_%s_tie_%s_" % (match.group(1), "hi" if level else "lo")
        if not net.startswith(tie) or tracer.source(net) != ("constant", level):
            return False
    return True


def spare_reset_faults(tracer, loads, used, name):
    """Why a listed flop's reset does not come from a listed reset buffer on its domain's tree, if it does not."""
    domain = used[name].domain
    kind = RESET_KIND[domain]
    faults = []
    clock = tracer.clock(name)
    if clock != ("port", domain):
        faults.append("SPARE CLOCK %s: clock from %s %s, listed for %s" % (name, clock[0], clock[1], domain))
    net = tracer.resolve(tracer.cells[name][1].get("RESET_B", ""))
    buffer = tracer.drivers.get(net, ("",))[0]
    listed = used.get(buffer)
    if not listed or listed.kind != kind:
        return faults + ["SPARE RESET %s: RESET_B from %s, not a listed %s buffer of %s"
                         % (name, buffer or net or "nothing", kind, domain)]

    # The buffer's input beside the leaf buffers of the domain's tree
    tree = tracer.resolve(tracer.cells[buffer][1].get("A", ""))
    source = tracer.source(tree)
    if source[0] != "register" or tracer.clock(source[1]) != ("port", domain):
        faults.append("SPARE RESET %s: %s takes %s from %s %s, not the %s reset tree"
                      % (name, buffer, tree, source[0], source[1], domain))
    leaves = [cell for cell, pin in loads.get(tree, []) if pin == "A" and not cell.startswith("spare_")
              and any(load_pin == "RESET_B" for _, load_pin in loads.get(tracer.cells[cell][1].get("X", ""), []))]
    if not leaves:
        faults.append("SPARE RESET %s: %s hangs on %s, which carries no leaf buffer of the reset tree"
                      % (name, buffer, tree))
    for each in (tree, net):
        if len(loads.get(each, [])) > FANOUT_LIMIT:
            faults.append("SPARE RESET %s: %s has %d loads, over %d" % (name, each, len(loads[each]), FANOUT_LIMIT))
    return faults


def main():
    parser = argparse.ArgumentParser(description="check that no register of the listed clocks is reset asynchronously")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports whose registers need a synchronous reset")
    parser.add_argument("--case", nargs="*", default=[], help="PORT=VALUE held by case analysis")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--used", help="list of the spares in use (instance,cluster,kind,domain,stands_for)")
    arguments = parser.parse_args()

    cases = {}
    for item in arguments.case:
        port, value = item.split("=")
        cases[port] = int(value)
    inputs, aliases, cells, drivers, loads = read_netlist(arguments.netlist, arguments.top)
    tracer = Tracer(inputs, aliases, cells, drivers, cases)
    try:
        used = read_used(arguments.used)
    except (OSError, ValueError) as error:
        raise SystemExit("reset sources: cannot read the spares in use: %s" % error)
    missing = sorted(name for name in used if name not in cells)
    if missing:
        raise SystemExit("reset sources: %d listed spares not in %s, first %s" % (len(missing), arguments.netlist,
                                                                                   missing[0]))

    registers = [name for name, (kind, _) in cells.items() if REGISTER.match(kind)]
    if not registers:
        raise SystemExit("reset sources: no registers found in %s" % arguments.netlist)

    counts = Counter()
    failures = []
    undecided = []
    spares = 0
    untied = []
    in_use = 0
    spare_faults = []
    for name in sorted(registers):
        # A listed spare flop is a register like any other, whose reset must also come from a listed reset
        # buffer of its own domain. Free spare flops have no clock and no reset, so they are left out once
        # every pin is seen tied off.
        if name in used:
            in_use += 1
            spare_faults += spare_reset_faults(tracer, loads, used, name)
        elif tied_spare(tracer, name):
            spares += 1
            continue
        elif SPARE_FLOP.match(name):
            untied.append(name)
            continue
        clock = tracer.clock(name)
        if clock[0] != "port":
            undecided.append("%s: clock from %s %s" % (name, clock[0], clock[1]))
            continue
        if clock[1] not in arguments.clocks:
            counts[(clock[1], "not checked")] += 1
            continue
        verdict, why = tracer.asserted_async(name)
        if verdict is None:
            undecided.append("%s: %s" % (name, why))
        elif verdict:
            failures.append("%s (%s): %s" % (name, clock[1], why))
            counts[(clock[1], "asynchronous")] += 1
        else:
            counts[(clock[1], "synchronous" if why != "no reset" else "no reset")] += 1

    lines = ["netlist: %s" % arguments.netlist, "case analysis: %s" % (cases or "none"), ""]
    lines.append("%-12s %-14s %9s" % ("clock", "reset", "registers"))
    for (clock, kind), number in sorted(counts.items()):
        lines.append("%-12s %-14s %9d" % (clock, kind, number))
    lines.append("spare flops tied off, left out: %d" % spares)
    if used:
        lines.append("spare flops in use, judged as registers: %d (%d spares listed)" % (in_use, len(used)))
    lines += spare_faults[:20]
    for text in failures[:20]:
        lines.append("ASYNCHRONOUS " + text)
    if len(failures) > 20:
        lines.append("... %d more" % (len(failures) - 20))
    for text in undecided[:20]:
        lines.append("UNDECIDED " + text)
    for text in untied[:20]:
        lines.append("SPARE NOT TIED OFF " + text)
    ok = not failures and not undecided and not untied and not spare_faults
    lines.append("")
    lines.append("RESET SOURCES %s: %d registers of %s reset asynchronously, %d undecided, %d spare flops not tied off"
                 % ("PASS" if ok else "FAIL", len(failures), " ".join(arguments.clocks), len(undecided), len(untied))
                 + (", %d faults of spares in use" % len(spare_faults) if used else ""))
    report = "\n".join(lines) + "\n"
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(report)
    sys.stdout.write(report)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
