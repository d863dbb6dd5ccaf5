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


# Figures of the routed block and the model's matching ones: (routed kind, model kind, name, arc roles)
FIGURES = [("setup", "model_setup", "setup", SETUP_ROLES), ("hold", "model_hold", "hold", HOLD_ROLES),
           ("output", "model_output", "clock-to-output", OUTPUT_ROLES),
           ("output_min", "model_output_min", "min clock-to-output", OUTPUT_ROLES)]
CHECK_KINDS = {"setup", "hold"}
DELAY_KINDS = {"output", "output_min"}


def routed_figures(routed, prefix=""):
    """{(kind, port, clock): ns} of the routed block's facts; facts without a figure count as None."""
    found = {}
    for line in routed:
        kind = line[0][len(prefix):] if line[0].startswith(prefix) else None
        if kind not in CHECK_KINDS | DELAY_KINDS:
            continue
        if kind in CHECK_KINDS:
            value = float(line[4]) if len(line) > 4 else None
        else:
            value = float(line[3]) if len(line) > 3 else None
        found[(kind, line[1], line[2])] = value
    return found


def model_figures(view, prefix=""):
    """{(kind, port, clock): ns}, the tightest where the top timed several paths: the least min
    clock-to-output, the largest of the rest."""
    found = {}
    for line in view:
        if not line[0].startswith(prefix + "model_"):
            continue
        kind = line[0][len(prefix + "model_"):]
        key = (kind, line[1], line[2])
        pick = min if kind == "output_min" else max
        found[key] = pick(found[key], float(line[3])) if key in found else float(line[3])
    return found


def largest(differences):
    return max(differences, key=lambda item: abs(item[0])) if differences else None


def check_model(label, mode, routed, view, margin, judge):
    """Compares a model with the routed block in its mode at its corner; returns its largest difference."""
    print(f"Timing model {label} ({mode} mode)")
    arcs = defaultdict(set)
    lib_ports = {}
    for line in view:
        if line[0] == "arc":
            arcs[(line[1], line[2])].add(line[3])
        elif line[0] == "lib_port":
            lib_ports[line[1]] = line[2]

    ports = {line[1]: line[2] for line in routed if line[0] == "port"}
    clocks = {line[3] for line in routed if line[0] == "clock"}
    wanted = routed_figures(routed)

    for name, direction in sorted(ports.items()):
        if direction not in ("input", "output"):
            continue
        if name not in lib_ports:
            judge.fail(f"{label}: port {name} is not in the model")
        elif lib_ports[name] != direction:
            judge.fail(f"{label}: {name} is an {lib_ports[name]} in the model")
    missing_arcs = 0
    roles = {kind: kind_roles for kind, _, _, kind_roles in FIGURES}
    names = {kind: kind_name for kind, _, kind_name, _ in FIGURES}
    for kind, name, clock in sorted(wanted):
        if not arcs.get((clock, name), set()) & roles[kind]:
            judge.fail(f"{label}: {name} has a {names[kind]} path from {clock} in the routed design, "
                       f"and no such arc in the model")
            missing_arcs += 1
    timed = {name for _, name, _ in wanted}
    untimed = sorted(name for name, direction in ports.items()
                     if direction in ("input", "output") and name not in clocks and name not in timed)
    counts = defaultdict(int)
    for kind, _, _ in wanted:
        counts[kind] += 1
    print(f"  {len(wanted)} port checks and arcs of the routed design at {len(timed)} ports "
          f"({', '.join(f'{counts[kind]} {names[kind]}' for kind, *_ in FIGURES)}), {missing_arcs} missing from the model")
    print(f"  {len(untimed)} ports without a path in the {mode} mode: {compress(untimed)}")

    # Every figure against the routed design, with the derates on both
    model = model_figures(view)
    differences = []
    for (kind, name, clock), value in sorted(wanted.items(), key=lambda item: (item[0][0], port_key(item[0][1]))):
        if value is None:
            judge.fail(f"{label}: the routed design's {names[kind]} at {name} has no figure")
            continue
        if (kind, name, clock) not in model:
            judge.fail(f"{label}: {name} has no {names[kind]} from {clock} in the model")
            continue
        modelled = model[(kind, name, clock)]
        differences.append((modelled - value, name, kind, value, modelled))
        if abs(modelled - value) > margin:
            judge.fail(f"{label}: {name} {names[kind]} {modelled:.4f} ns in the model, "
                       f"{value:.4f} ns in the routed design")
    if not differences:
        judge.fail(f"{label}: no port figure compared")
        return None
    worst = largest(differences)
    print(f"  {len(differences)} figures compared, largest difference {1000 * worst[0]:+.1f} ps at {worst[1]} "
          f"{names[worst[2]]} (margin {1000 * margin:.0f} ps)")
    print(f"  {'port':<20} {'figure':<20} {'routed ns':>10} {'model ns':>10} {'ps':>7}")
    for kind, *_ in FIGURES:
        shown = largest([item for item in differences if item[2] == kind])
        if shown:
            difference, name, _, value, modelled = shown
            print(f"  {name:<20} {names[kind]:<20} {value:10.4f} {modelled:10.4f} {1000 * difference:+7.1f}")

    # What the arcs carry: the delay arcs against the routed block without derates, and the routed block's
    # derate on them; the check arcs against the routed block without derates.
    plain_routed = routed_figures(routed, "plain_")
    plain_model = model_figures(view, "plain_")
    delay = [(plain_model[key] - value, key) for key, value in plain_routed.items()
             if key[0] in DELAY_KINDS and key in plain_model and value is not None]
    checks = [(model[key] - value, key) for key, value in plain_routed.items()
              if key[0] in CHECK_KINDS and key in model and value is not None]
    ratios = {kind: [wanted[key] / value for key, value in plain_routed.items()
                     if key[0] == kind and wanted.get(key) and value > 0.1] for kind in DELAY_KINDS}
    if delay:
        worst_delay = largest(delay)
        shares = ", ".join(f"{100 * (sum(found) / len(found) - 1):+.1f}% on {names[kind]}"
                           for kind, found in sorted(ratios.items()) if found)
        print(f"  derates: delay arcs without derate within {1000 * abs(worst_delay[0]):.1f} ps of the routed "
              f"design without derate (its derates add {shares})")
        if abs(worst_delay[0]) > margin:
            judge.fail(f"{label}: {worst_delay[1][1]} {names[worst_delay[1][0]]} without derates "
                       f"{1000 * worst_delay[0]:+.1f} ps off the routed design without derates")
    else:
        judge.fail(f"{label}: no figure of the delay arcs without derates")
    # Ports under a max delay of the SDC: the block's own budget against the model's arc
    budgets = [line for line in routed if line[0] == "max_delay"]
    for _, name, clock, role, value in (line[:5] for line in budgets):
        modelled = model.get(("setup", name, clock))
        shown = "none" if modelled is None else f"{modelled:.4f} ns, {1000 * (modelled - float(value)):+.1f} ps"
        print(f"  max delay at {name} ({role} at {clock}): {float(value):.4f} ns in the routed design without "
              f"the clock's latency; the model's arc counts from the clock pin with the tree: {shown}")
    if checks:
        worst_check = largest(checks)
        print(f"  derates: check arcs as compared above, with the derates, and up to {1000 * abs(worst_check[0]):.1f} ps "
              f"from the routed design without them, at {worst_check[1][1]} {names[worst_check[1][0]]}: they carry them")
    return (worst[0], worst[1], names[worst[2]], len(differences))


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


def model_name(top, mode, corner, plain_mode):
    """File of a timing model: the plain mode's without the mode's name, as release 1.2 named it."""
    return f"{top}_{corner}.lib" if mode == plain_mode else f"{top}_{mode}_{corner}.lib"


def library_name(path):
    """The name in the first library group of a Liberty file, or None."""
    with open(path) as stream:
        for number, line in enumerate(stream):
            found = re.match(r"\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
            if found:
                return found.group(1)
            if number > 50:
                break
    return None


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
    parser.add_argument("--plain-mode", default="func",
                        help="the mode whose models carry no mode in their names")
    args = parser.parse_args()
    judge = Judge()
    views, check_dir, top = args.views, args.check_dir, args.top

    print("Files")
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.pg.v"]
    expected += [f"{top}_{corner}.spef" for corner in args.corners]
    expected += [model_name(top, mode, corner, args.plain_mode) for mode in args.modes for corner in args.corners]
    expected += [f"{top}.{mode}.sdc" for mode in args.modes]
    for name in expected:
        path = views / name
        if not path.exists() or path.stat().st_size == 0:
            judge.fail(f"{name}: missing or empty")
    print(f"  {len(expected)} views looked for")

    # Each model names its library after its file, so a model copied over another's file shows, even
    # where two modes time the ports alike (func and mbist differ by some 20 ps).
    named = 0
    for mode in args.modes:
        for corner in args.corners:
            path = views / model_name(top, mode, corner, args.plain_mode)
            if not path.exists() or path.stat().st_size == 0:
                continue
            library = library_name(path)
            if library != path.stem:
                judge.fail(f"{path.name}: holds the library {library}, not {path.stem}")
            else:
                named += 1
    print(f"  {named} timing models hold the library of their file's name")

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
    first = f"{args.modes[0]}_{args.corners[0]}"
    routed_first = read_facts(check_dir / f"routed_{first}.tsv", judge)
    view_first = read_facts(check_dir / f"view_{first}.tsv", judge)
    if die and routed_first is not None and view_first is not None:
        ports = {line[1]: line[2] for line in routed_first if line[0] == "port"}
        check_abstract(view_first, ports, die, judge)

    summary = []
    for mode in args.modes:
        for corner in args.corners:
            session = f"{mode}_{corner}"
            label = model_name(top, mode, corner, args.plain_mode)
            routed_ok = session_ok(check_dir, f"routed_{session}", judge)
            view_ok = session_ok(check_dir, f"view_{session}", judge)
            routed = read_facts(check_dir / f"routed_{session}.tsv", judge)
            view = read_facts(check_dir / f"view_{session}.tsv", judge)
            result = None
            if routed_ok and view_ok and routed is not None and view is not None:
                result = check_model(label, mode, routed, view, args.margin, judge)
            summary.append((label, mode, corner, result))

    print(f"Timing models against the routed block (margin {1000 * args.margin:.0f} ps)")
    print(f"  {'model':<40} {'figures':>7} {'largest ps':>10}  where")
    for label, mode, corner, result in summary:
        if result is None:
            print(f"  {label:<40} {'-':>7} {'-':>10}  not compared")
        else:
            difference, port, figure, count = result
            print(f"  {label:<40} {count:7d} {1000 * difference:+10.1f}  {port} {figure}")
    compared = [(result, label) for label, _, _, result in summary if result is not None]
    if compared:
        (difference, port, figure, _), label = max(compared, key=lambda item: abs(item[0][0]))
        print(f"  overall largest difference {1000 * difference:+.1f} ps, {label} at {port} {figure}; "
              f"{len(compared)} of {len(summary)} models compared")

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
