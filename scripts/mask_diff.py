#!/usr/bin/env python3
"""Layers whose shapes differ between two routed DEFs of one placement, wire by wire and via by via.

    mask_diff.py --base 7_eco.def --changed 8_metal.def --lef TECH.lef [--lef CELLS.lef] --out masks.txt
        [--frozen LAYER ...]

Cells stand in the same places in both (the frozen check holds them), so their layers can only change
through the wiring. Every path, patch and via of the NETS and SPECIALNETS sections is counted on each layer
that it draws, regardless of its net, and a layer differs when the two counts of its shapes do. A via adds
its cut and both metals, as the technology LEF or the DEF's VIAS section gives them. The script fails when a
layer named with --frozen differs.
"""

import argparse
import collections
import re
import sys

KEYWORDS = {'ROUTED', 'FIXED', 'COVER', 'SHIELD', 'NEW', 'NOSHIELD'}


def lef_vias(paths):
    layers = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0].upper() == 'VIA':
                name = words[1]
                layers[name] = []
            elif name and words and words[0].upper() == 'LAYER':
                layers[name].append(words[1].rstrip(';'))
            elif name and words[:1] == ['END'] and len(words) > 1 and words[1] == name:
                name = None
    return layers


def section(text, name):
    match = re.search(rf'^{name} \d+ ;(.*?)^END {name}', text, re.S | re.M)
    return match.group(1) if match else ''


def def_vias(text):
    layers = {}
    for statement in section(text, 'VIAS').split(';'):
        words = statement.split()
        if len(words) >= 2 and words[0] == '-':
            named = []
            if '+ LAYERS' in statement:
                index = words.index('LAYERS')
                named = words[index + 1:index + 4]
            named += [words[i + 1] for i, word in enumerate(words) if word in ('RECT', 'POLYGON')]
            layers[words[1]] = named
    return layers


def shapes(path, lef_via_layers):
    text = open(path).read()
    via_layers = dict(lef_via_layers)
    via_layers.update(def_vias(text))
    counts = collections.defaultdict(collections.Counter)
    unknown = set()
    for name in ('SPECIALNETS', 'NETS'):
        for statement in section(text, name).split(';'):
            for part in re.split(r'\+ (?=ROUTED|FIXED|COVER|SHIELD)|\bNEW\b', statement)[1:]:
                words = part.replace('(', ' ( ').replace(')', ' ) ').split()
                words = [w for w in words if w not in KEYWORDS]
                if not words:
                    continue
                layer = words[0]
                points = []
                index = 1
                while index < len(words):
                    word = words[index]
                    if word == '(':
                        end = words.index(')', index)
                        points.append(tuple(words[index + 1:end]))
                        index = end + 1
                        continue
                    if word in ('SHAPE', 'STYLE', 'MASK', 'TAPERRULE'):
                        index += 2
                        continue
                    if word in ('+', 'TAPER', 'VIRTUAL') or word.isdigit():
                        index += 1
                        continue
                    if word in ('RECT', 'POLYGON'):
                        counts[layer][(word, tuple(words[index + 1:index + 12]))] += 1
                        index += 1
                        continue
                    # a via at the last point
                    if word not in via_layers:
                        unknown.add(word)
                    for via_layer in via_layers.get(word, []):
                        counts[via_layer][('via', word, points[-1] if points else None)] += 1
                    index += 1
                if len(points) > 1:
                    counts[layer][('path', words[1] if words[1].isdigit() else '', tuple(points))] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--base', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--frozen', nargs='*', default=[])
    args = parser.parse_args()
    vias = lef_vias(args.lef)
    base, base_unknown = shapes(args.base, vias)
    changed, changed_unknown = shapes(args.changed, vias)
    lines = []
    if base_unknown or changed_unknown:
        lines.append('MASK DIFF FAIL: vias of no known definition: ' +
                     ', '.join(sorted(base_unknown | changed_unknown)[:10]))
        print('\n'.join(lines))
        sys.exit(2)
    differing = []
    for layer in sorted(set(base) | set(changed)):
        before, after = base.get(layer, collections.Counter()), changed.get(layer, collections.Counter())
        removed = sum((before - after).values())
        added = sum((after - before).values())
        state = 'changed' if removed or added else 'same'
        if state == 'changed':
            differing.append(layer)
        lines.append(f'{layer:10s} {state:8s} shapes {sum(before.values()):9d} -> {sum(after.values()):9d}  '
                     f'removed {removed:6d} added {added:6d}')
    lines.append('')
    lines.append('layers with changed shapes: ' + (', '.join(differing) or 'none'))
    frozen_changed = [layer for layer in args.frozen if layer in differing]
    missing = [layer for layer in args.frozen if layer not in base and layer not in changed]
    if frozen_changed or missing:
        lines.append('MASK DIFF FAIL: ' + ', '.join([f'{l} changed' for l in frozen_changed] +
                                                    [f'{l} has no shape in either layout' for l in missing]))
    else:
        lines.append('MASK DIFF PASS: unchanged ' + (', '.join(args.frozen) or '(no layer held)'))
    with open(args.out, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))
    sys.exit(1 if frozen_changed or missing else 0)


if __name__ == '__main__':
    main()
