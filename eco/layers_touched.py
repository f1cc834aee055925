# ============================================================================
# layers_touched.py : routing layers that a metal-only ECO changed
# ============================================================================

"""Compares the routed DEF of a release with that of its metal-only ECO
and lists, layer by layer, the wire and via pieces that were added or
removed, the nets whose wiring changed, and whether the cells, special
nets and fill are the same. The layers with a change are the masks that
the ECO costs.

Usage: layers_touched.py BEFORE.def AFTER.def [--nets TOUCHED.json]

--nets names the ECO's own list of nets whose pins changed (spare_map.py's
JSON); the report then counts the rerouted nets outside it. Exits 1 on a
DEF it can't read, and 2 where a cell, a special net or the die changed.
"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

LAYER_ORDER = ['Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5',
               'TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2']
CUTS = {1: 'Via1', 2: 'Via2', 3: 'Via3', 4: 'Via4', 5: 'TopVia1', 6: 'TopVia2'}


def section(text, name):
    start = re.search(rf'^{name} \d+ ;', text, re.M)
    end = re.search(rf'^END {name}', text, re.M)
    if not start or not end:
        raise SystemExit(f'no {name} section')
    return text[start.end():end.start()]


def via_layer(name):
    m = re.match(r'TopVia(\d)', name)
    if m:
        return f'TopVia{m.group(1)}'
    m = re.match(r'(?i)via(\d)', name)
    if not m:
        return None
    return CUTS.get(int(m.group(1)))


def read_nets(text):
    """net -> set of wiring pieces (layer and its points, vias and rects)."""
    nets = {}
    for entry in section(text, 'NETS').split(';'):
        entry = entry.strip()
        if not entry.startswith('-'):
            continue
        name = entry.split()[1]
        pieces = set()
        for piece in re.split(r'\+\s*ROUTED|\bNEW\b', entry)[1:]:
            piece = re.split(r'\+\s*(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHIELDNET|FIXED|COVER)\b', piece)[0]
            words = piece.split()
            if words:
                pieces.add(' '.join(words))
        nets[name] = pieces
    return nets


def piece_layers(piece):
    words = piece.split()
    layers = [words[0]]
    for word in words[1:]:
        layer = via_layer(word)
        if layer:
            layers.append(layer)
    return layers


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('before')
    ap.add_argument('after')
    ap.add_argument('--nets')
    args = ap.parse_args()
    before_text = open(args.before).read()
    after_text = open(args.after).read()

    frozen_parts = {}
    for name in ('COMPONENTS', 'SPECIALNETS', 'PINS'):
        frozen_parts[name] = section(before_text, name) == section(after_text, name)
    die = [re.search(r'^DIEAREA.*$', t, re.M).group(0) for t in (before_text, after_text)]
    frozen_parts['DIEAREA'] = die[0] == die[1]

    before = read_nets(before_text)
    after = read_nets(after_text)
    added = Counter()
    removed = Counter()
    changed = []
    for net in sorted(set(before) | set(after)):
        old = before.get(net, set())
        new = after.get(net, set())
        if old == new:
            continue
        changed.append(net)
        for piece in new - old:
            for layer in piece_layers(piece):
                added[layer] += 1
        for piece in old - new:
            for layer in piece_layers(piece):
                removed[layer] += 1

    print(f'nets compared: {len(before)} before, {len(after)} after; nets whose wiring changed: {len(changed)}')
    print(f'only before: {len(set(before) - set(after))}, only after: {len(set(after) - set(before))}')
    if args.nets:
        own = set(json.load(open(args.nets))['nets_changed'])
        outside = [n for n in changed if n.replace('\\', '') not in own]
        print(f'changed nets outside the ECO\'s own list of {len(own)}: {len(outside)}')
        for net in outside[:20]:
            print(f'  {net}')
    print('\n%-10s %8s %8s' % ('layer', 'added', 'removed'))
    touched = []
    for layer in LAYER_ORDER:
        if added[layer] or removed[layer]:
            touched.append(layer)
        print('%-10s %8d %8d' % (layer, added[layer], removed[layer]))
    others = sorted((set(added) | set(removed)) - set(LAYER_ORDER))
    for layer in others:
        print('%-10s %8d %8d' % (layer, added[layer], removed[layer]))
    print(f'\nlayers touched ({len(touched) + len(others)} masks): {", ".join(touched + others)}')
    for name, same in frozen_parts.items():
        print(f'{name}: {"unchanged" if same else "CHANGED"}')
    if not all(frozen_parts.values()):
        sys.exit(2)


if __name__ == '__main__':
    main()
