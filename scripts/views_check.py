"""Judges the hand-off views from the facts that the timer sessions of make views-check wrote."""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Pin edges as the interface and the floorplan give them, and the supply taps
EDGES = [("s_axis_*", "west"), ("m_axis_*", "east"), ("*", "south")]
SIGNAL_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2", "north": "Metal2"}
TAP_FRACTIONS = {"VDD": {"north": (0.1, 0.5, 0.9), "south": (0.3, 0.7)},
                 "VSS": {"north": (0.3, 0.7), "south": (0.1, 0.5, 0.9)}}
TAP_LAYER = "TopMetal1"
TAP_REACH = 64.0
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
PIXEL_PORTS = re.compile(r"^(s_axis_|m_axis_)")
SETUP_ROLES = {"setup", "recovery"}
HOLD_ROLES = {"hold", "removal"}
OUTPUT_ROLES = {"Reg_Clk_to_Q"}
EDGE_TOLERANCE = 0.005


class Judge:
    def __init__(self):
        self.problems = []

    def fail(self, text):
        self.problems.append(text)
        print(f"  FAIL {text}")


def read_facts(path, judge):
    """Fact lines of a session, or None where the file is missing or was cut off."""
    if not path.exists():
        judge.fail(f"{path.name}: missing")
        return None
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[-1] != ["end"]:
        judge.fail(f"{path.name}: ends before its last line")
        return None
    return lines[:-1]


def session_ok(check_dir, name, judge):
    status = check_dir / f"{name}.status"
    if not status.exists():
        judge.fail(f"{name}: the session left no exit status")
        return False
    code = status.read_text().strip()
    if code != "0":
        judge.fail(f"{name}: the session exited with {code} (log {name}.log)")
        return False
    return True


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def die_size(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found and units:
                x1, y1, x2, y2 = (int(value) for value in found.groups())
                return (x2 - x1) / units, (y2 - y1) / units
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(facts, ports, die, judge):
    print("Abstract")
    size = [line for line in facts if line[0] == "lef_size"]
    width, height = (float(value) for value in size[0][1:3])
    print(f"  size {width:.3f} x {height:.3f} um, routed die {die[0]:.3f} x {die[1]:.3f} um")
    if abs(width - die[0]) > EDGE_TOLERANCE or abs(height - die[1]) > EDGE_TOLERANCE:
        judge.fail("abstract size differs from the die")

    shapes = defaultdict(list)
    kinds = {}
    for line in facts:
        if line[0] == "lef_pin":
            name, direction, use, layer = line[1:5]
            shapes[name].append((layer, [float(value) for value in line[5:9]]))
            kinds[name] = (direction, use)
    obstructions = defaultdict(list)
    for line in facts:
        if line[0] == "lef_obstruction":
            obstructions[line[1]].append([float(value) for value in line[2:6]])

    signal_ports = {name: direction for name, direction in ports.items() if direction in ("input", "output")}
    missing = sorted(set(signal_ports) - set(shapes))
    extra = sorted(set(shapes) - set(ports))
    if missing:
        judge.fail(f"{len(missing)} ports without a pin: {' '.join(missing[:8])}")
    if extra:
        judge.fail(f"{len(extra)} pins that the routed design lacks: {' '.join(extra[:8])}")

    # Signal pins
    placed = defaultdict(int)
    for name, direction in sorted(signal_ports.items()):
        if name not in shapes:
            continue
        if kinds[name][0] != direction.upper():
            judge.fail(f"{name}: pin direction {kinds[name][0]}, port direction {direction}")
        edge = next(edge for pattern, edge in EDGES if matches(pattern, name))
        for layer, (x1, y1, x2, y2) in shapes[name]:
            on_edge = {"west": x1 <= EDGE_TOLERANCE, "east": x2 >= width - EDGE_TOLERANCE,
                       "south": y1 <= EDGE_TOLERANCE, "north": y2 >= height - EDGE_TOLERANCE}[edge]
            if not on_edge:
                judge.fail(f"{name}: pin at ({x1}, {y1}) is not on the {edge} edge")
            if layer != SIGNAL_LAYERS[edge]:
                judge.fail(f"{name}: pin on {layer}, the {edge} edge takes {SIGNAL_LAYERS[edge]}")
            placed[(edge, layer)] += 1
    for (edge, layer), count in sorted(placed.items()):
        print(f"  {count} signal pin shapes on the {edge} edge, {layer}")

    # Supply taps
    for net, edges in TAP_FRACTIONS.items():
        if net not in shapes:
            judge.fail(f"no supply pin {net}")
            continue
        expected_use = "POWER" if net == "VDD" else "GROUND"
        if kinds[net][1] != expected_use:
            judge.fail(f"{net}: use {kinds[net][1]}, not {expected_use}")
        found = 0
        for edge, fractions in edges.items():
            for fraction in fractions:
                centre = fraction * width
                tap = [box for layer, box in shapes[net] if layer == TAP_LAYER
                       and abs((box[0] + box[2]) / 2 - centre) <= TAP_REACH
                       and (box[3] >= height - EDGE_TOLERANCE if edge == "north" else box[1] <= EDGE_TOLERANCE)]
                if len(tap) != 2:
                    judge.fail(f"{net}: {len(tap)} {TAP_LAYER} shapes at the {edge} tap at {fraction} W, not 2")
                found += len(tap)
        others = len(shapes[net]) - found
        print(f"  {net}: {found} {TAP_LAYER} shapes at {sum(len(f) for f in edges.values())} taps, {others} elsewhere")
        if others:
            judge.fail(f"{net}: {others} pin shapes away from the taps")

    # Obstructions
    die_area = width * height
    for layer in OBSTRUCTION_LAYERS:
        rects = obstructions.get(layer, [])
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)
        print(f"  obstruction {layer}: {len(rects)} rectangles, {100 * area / die_area:.2f}% of the die")
        if area < 0.99 * die_area:
            judge.fail(f"obstruction on {layer} covers {100 * area / die_area:.2f}% of the die")
        for name, pins in shapes.items():
            for pin_layer, box in pins:
                if pin_layer == layer and any(overlaps(box, rect) for rect in rects):
                    judge.fail(f"{name}: pin on {layer} lies under the obstruction")
    for layer in sorted(set(obstructions) - set(OBSTRUCTION_LAYERS)):
        judge.fail(f"obstruction on {layer}, which the block does not use")


def check_corner(corner, routed, view, margin, judge):
    print(f"Timing model {corner}")
    arcs = defaultdict(set)
    lib_ports = {}
    for line in view:
        if line[0] == "arc":
            arcs[(line[1], line[2])].add(line[3])
        elif line[0] == "lib_port":
            lib_ports[line[1]] = line[2]

    ports = {line[1]: line[2] for line in routed if line[0] == "port"}
    clocks = {line[3] for line in routed if line[0] == "clock"}
    wanted = defaultdict(list)
    for line in routed:
        kind, name = line[0], line[1] if len(line) > 1 else None
        if kind == "setup":
            wanted[name].append(("setup", line[2], SETUP_ROLES))
        elif kind == "hold":
            wanted[name].append(("hold", line[2], HOLD_ROLES))
        elif kind == "output":
            wanted[name].append(("clock-to-output", line[2], OUTPUT_ROLES))

    for name, direction in sorted(ports.items()):
        if direction not in ("input", "output"):
            continue
        if name not in lib_ports:
            judge.fail(f"{corner}: port {name} is not in the model")
        elif lib_ports[name] != direction:
            judge.fail(f"{corner}: {name} is an {lib_ports[name]} in the model")
    missing_arcs = 0
    for name, needs in sorted(wanted.items()):
        for what, clock, roles in needs:
            key = (clock, name)
            if not arcs.get(key, set()) & roles:
                judge.fail(f"{corner}: {name} has a {what} path from {clock} in the routed design, "
                           f"and no such arc in the model")
                missing_arcs += 1
    untimed = sorted(name for name, direction in ports.items()
                     if direction in ("input", "output") and name not in clocks and name not in wanted)
    print(f"  {sum(len(needs) for needs in wanted.values())} port checks and arcs of the routed design, "
          f"{missing_arcs} missing from the model")
    print(f"  {len(untimed)} ports without a path in the functional mode: {compress(untimed)}")

    # Pixel ports against the routed design
    reference = {}
    for line in routed:
        if line[0] == "setup" and PIXEL_PORTS.match(line[1]):
            reference[line[1]] = ("setup", float(line[4]))
        elif line[0] == "output" and PIXEL_PORTS.match(line[1]):
            reference[line[1]] = ("clock-to-output", float(line[3]))
    model = {}
    for line in view:
        if line[0] in ("model_setup", "model_output"):
            model[line[1]] = max(model.get(line[1], float("-inf")), float(line[3]))
    if not reference:
        judge.fail(f"{corner}: no pixel port timed in the routed design")
    differences = []
    for name, (what, value) in sorted(reference.items(), key=lambda item: port_key(item[0])):
        if name not in model:
            judge.fail(f"{corner}: {name} has no {what} in the model")
            continue
        differences.append((model[name] - value, name, what, value, model[name]))
        if abs(model[name] - value) > margin:
            judge.fail(f"{corner}: {name} {what} {model[name]:.4f} ns in the model, "
                       f"{value:.4f} ns in the routed design")
    if differences:
        worst = max(differences, key=lambda item: abs(item[0]))
        print(f"  {len(differences)} pixel ports, largest difference {1000 * worst[0]:+.1f} ps at {worst[1]} "
              f"(margin {1000 * margin:.0f} ps)")
        shown = [item for item in differences if item[1] in SHOWN_PORTS or item is worst]
        print(f"  {'port':<18} {'figure':<16} {'routed ns':>10} {'model ns':>10} {'ps':>7}")
        for difference, name, what, value, modelled in shown:
            print(f"  {name:<18} {what:<16} {value:10.4f} {modelled:10.4f} {1000 * difference:+7.1f}")


SHOWN_PORTS = {"s_axis_tdata[0]", "s_axis_tvalid", "s_axis_tready", "m_axis_tready", "m_axis_tdata[0]",
               "m_axis_tvalid"}


def port_key(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def compress(names):
    """Bus bits as ranges, for a short listing."""
    buses = defaultdict(list)
    for name in names:
        base, bit = port_key(name)
        buses[base].append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [-1]:
            parts.append(base)
        else:
            parts.append(f"{base}[{','.join(str(bit) for bit in sorted(bits))}]")
    return " ".join(parts) or "none"


def check_sdc(mode, facts, log, judge):
    text = log.read_text() if log.exists() else ""
    found = re.search(r"VIEWS SDC BEGIN\n(.*?)VIEWS SDC END", text, re.S)
    if not found:
        judge.fail(f"{mode}: the session log has no answer to the SDC")
        return
    complaints = [line for line in found.group(1).splitlines() if re.search(r"warning|error", line, re.I)]
    for line in complaints:
        judge.fail(f"{mode}: {line.strip()}")
    clocks = [line for line in facts if line[0] == "sdc_clock"]
    print(f"  {mode}: {len(clocks)} clocks ({', '.join(f'{c[1]} {c[2]} ns' for c in clocks)}), "
          f"{len(complaints)} warnings or errors")
    if not clocks:
        judge.fail(f"{mode}: no clock after reading the SDC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def capacitance_scale(spef):
    with open(spef) as stream:
        for number, line in enumerate(stream):
            found = re.match(r"\*C_UNIT\s+(\S+)\s+(\S+)", line)
            if found:
                return float(found.group(1)) * {"PF": 1.0, "FF": 1e-3}[found.group(2).upper()]
            if number > 50:
                break
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--check-dir", type=Path, required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--signoff-report", type=Path, required=True)
    parser.add_argument("--signoff-gds", required=True)
    parser.add_argument("--margin", type=float, required=True, help="ns")
    args = parser.parse_args()
    judge = Judge()
    views, check_dir, top = args.views, args.check_dir, args.top

    print("Files")
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.pg.v"]
    expected += [f"{top}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    expected += [f"{top}.{mode}.sdc" for mode in args.modes]
    for name in expected:
        path = views / name
        if not path.exists() or path.stat().st_size == 0:
            judge.fail(f"{name}: missing or empty")
    print(f"  {len(expected)} views looked for")

    report = json.loads(args.signoff_report.read_text())
    recorded = [digest for name, digest in report["inputs"].items() if Path(name).name == args.signoff_gds]
    gds = views / f"{top}.gds"
    if len(recorded) != 1:
        judge.fail(f"{args.signoff_report}: {len(recorded)} inputs named {args.signoff_gds}")
    elif gds.exists() and sha256(gds) != recorded[0]:
        judge.fail(f"{gds.name} is not the GDS that sign-off read")
    else:
        print(f"  {gds.name} is the GDS that sign-off read (sha256 {recorded[0][:16]}...)")

    netlist = views / f"{top}.v"
    powered = views / f"{top}.pg.v"
    if netlist.exists() and powered.exists():
        plain_text = netlist.read_text()
        powered_text = powered.read_text()
        for path, text, supplied in ((netlist, plain_text, False), (powered, powered_text, True)):
            if f"module {top}" not in text:
                judge.fail(f"{path.name}: no module {top}")
            if bool(re.search(r"\.VDD\(", text)) != supplied:
                judge.fail(f"{path.name}: supply pins {'missing' if supplied else 'present'}")

    scales = {}
    for corner in args.corners:
        spef = views / f"{top}_{corner}.spef"
        if spef.exists():
            scales[corner] = capacitance_scale(spef)
    print(f"  capacitance scale of the parasitics: {scales}")
    ordered = [scales.get(corner) for corner in args.corners]
    if None in ordered or ordered != sorted(ordered, reverse=True):
        judge.fail("the parasitics' capacitance does not fall from the first corner to the last")

    # Abstract, from the first corner's session
    die = die_size(args.def_file)
    if die is None:
        judge.fail(f"{args.def_file}: no die area")
    first = args.corners[0]
    routed_first = read_facts(check_dir / f"routed_{first}.tsv", judge)
    view_first = read_facts(check_dir / f"view_{first}.tsv", judge)
    if die and routed_first is not None and view_first is not None:
        ports = {line[1]: line[2] for line in routed_first if line[0] == "port"}
        check_abstract(view_first, ports, die, judge)

    for corner in args.corners:
        routed_ok = session_ok(check_dir, f"routed_{corner}", judge)
        view_ok = session_ok(check_dir, f"view_{corner}", judge)
        routed = read_facts(check_dir / f"routed_{corner}.tsv", judge)
        view = read_facts(check_dir / f"view_{corner}.tsv", judge)
        if routed_ok and view_ok and routed is not None and view is not None:
            check_corner(corner, routed, view, args.margin, judge)

    print("SDC read alone against the routed netlist")
    for mode in args.modes:
        if session_ok(check_dir, f"sdc_{mode}", judge):
            facts = read_facts(check_dir / f"sdc_{mode}.tsv", judge)
            if facts is not None:
                check_sdc(mode, facts, check_dir / f"sdc_{mode}.log", judge)

    if judge.problems:
        print(f"VIEWS CHECK FAIL: {len(judge.problems)} problems")
        return 1
    print("VIEWS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
