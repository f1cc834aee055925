#!/usr/bin/env python3
# ============================================================================
# compare_models.py : two releases' timing models, table by table
# ============================================================================

# Each table of a Liberty model is keyed by its pin, the related pin and
# timing type of its arc, and the table's name. The two models must have the
# same keys. The writer picks each table's index points afresh, so both
# tables are interpolated at the corners of the index range that they share;
# the report gives the largest change of each kind of table and the arcs
# that moved most. Usage:
#   compare_models.py OLD.lib NEW.lib [--top N] [--focus PREFIX]
#   compare_models.py --views OLD_DIR NEW_DIR [--top N] [--focus PREFIX]
# The second form compares every model of the views, a model for each mode
# and corner (tools/views.mk), with the same model of the older release. A
# model that the older release lacks (the shift models, new in release 2.0)
# is compared with the func model of its own release at the same corner
# instead: it must have the same pins, and its arcs and tables that differ
# from the func model's are listed. A model of the older release that the
# newer one lacks fails. --focus repeats the largest change of each kind of
# table for the pins whose names begin with PREFIX (video_ for the outputs
# whose edges the integration notes follow), and gives their largest delay
# and transition of both models at the load --load (pF), at the smallest
# input slew.

import argparse
import os
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTR = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'^\s*values\s*\(')
INDEX = re.compile(r'^\s*index_([12])\s*\(')


def numbers_of(text):
    return [float(v) for v in re.findall(r'-?\d+\.?\d*(?:[eE][-+]?\d+)?', text)]


def read_model(path):
    tables = {}
    templates = {}
    stack = []
    attrs = []
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    for line in text.splitlines():
        group = GROUP.match(line)
        if group:
            stack.append((group.group(1), group.group(2)))
            attrs.append({})
            if line.rstrip().endswith('}'):
                stack.pop()
                attrs.pop()
            continue
        attr = ATTR.match(line)
        if attr and attrs:
            attrs[-1][attr.group(1)] = attr.group(2)
        index = INDEX.match(line)
        if index and attrs:
            attrs[-1]['index_' + index.group(1)] = numbers_of(line.split('(', 1)[1])
        if VALUES.match(line) and stack:
            numbers = numbers_of(line.split('(', 1)[1])
            pin = next((name for kind, name in reversed(stack) if kind == 'pin'), '')
            timing = next((i for i, (kind, _) in enumerate(stack) if kind == 'timing'), None)
            arc = ''
            if timing is not None:
                a = attrs[timing]
                arc = f"{a.get('related_pin', '')} {a.get('timing_type', '')} {a.get('timing_sense', '')}".strip()
            key = (pin, arc, stack[-1][0])
            while key in tables:
                key = key + ('+',)
            # A table without its own index points takes its template's.
            template = templates.get(stack[-1][1], {})
            index_1 = attrs[-1].get('index_1', template.get('index_1', []))
            index_2 = attrs[-1].get('index_2', template.get('index_2', []))
            tables[key] = (index_1, index_2, numbers)
        if line.strip() == '}' and stack:
            kind, name = stack.pop()
            group = attrs.pop()
            if kind.endswith('_template'):
                templates[name] = group
    if not tables:
        sys.exit(f'{path}: no tables read')
    return tables


def lookup(table, x, y):
    index_1, index_2, values = table
    if not index_1:
        return values[0]

    def bracket(axis, v):
        if len(axis) == 1:
            return 0, 0, 0.0
        i = 0
        while i < len(axis) - 2 and v > axis[i + 1]:
            i += 1
        return i, i + 1, (v - axis[i]) / (axis[i + 1] - axis[i])

    columns = max(len(index_2), 1)
    i0, i1, fx = bracket(index_1, x)
    if not index_2:
        return values[i0] + fx * (values[i1] - values[i0])
    j0, j1, fy = bracket(index_2, y)
    v = lambda i, j: values[i * columns + j]
    low = v(i0, j0) + fy * (v(i0, j1) - v(i0, j0))
    high = v(i1, j0) + fy * (v(i1, j1) - v(i1, j0))
    return low + fx * (high - low)


def shared_points(a, b):
    points = []
    for axis in (0, 1):
        if a[axis] and b[axis]:
            points.append((max(a[axis][0], b[axis][0]), min(a[axis][-1], b[axis][-1])))
        else:
            points.append((0.0, 0.0))
    return [(x, y) for x in points[0] for y in points[1]]


# The models of the views: mode, corner and file name
MODELS = [(mode, corner, f"lufira_gcr_{'' if mode == 'func' else mode + '_'}{corner}.lib")
          for mode in ("func", "shift") for corner in ("slow", "fast")]


def table_change(a, b):
    return max(abs(lookup(a, x, y) - lookup(b, x, y)) for x, y in shared_points(a, b))


def at_load(table, load):
    """A delay or transition of an output at a load, the table's last axis,
    and whether the load lies outside the table, where a timer extrapolates."""
    axis = table[1] or table[0]
    outside = bool(axis) and not axis[0] <= load <= axis[-1]
    if table[1]:
        return lookup(table, table[0][0], load), outside
    return lookup(table, load, 0.0), outside


def focus_report(old, new, focus, load):
    for kind in ('cell_rise', 'cell_fall', 'rise_transition', 'fall_transition'):
        largest = {}
        for label, tables in (('before', old), ('now', new)):
            values = [(*at_load(table, load), key[0]) for key, table in tables.items()
                      if key[0].startswith(focus) and key[2] == kind and table[2]]
            if values:
                largest[label] = max(values)
        if len(largest) == 2:
            shown = {label: f"{value:.4f} ns ({pin}{', extrapolated' if outside else ''})"
                     for label, (value, outside, pin) in largest.items()}
            print(f"  {focus}* {kind:24s} at {load:.3f} pF: largest {shown['now']}, before {shown['before']}")


def drop_checks(old, new, dropped):
    """Leave out of the older model the checks that the newer one drops on
    purpose, each given as pin:related_pin; the newer one must not have them."""
    for entry in dropped:
        pin, related = entry.split(':')
        kept = [key for key in new if key[0] == pin and key[1].split()[0] == related]
        if kept:
            print(f'MODELS DIFFER IN FORM: {pin} against {related} should be gone, and the newer model has {kept[:3]}')
            return 1
        gone = [key for key in old if key[0] == pin and key[1].split()[0] == related]
        for key in gone:
            del old[key]
        if gone:
            print(f'  left out as dropped: {len(gone)} tables of {pin} against {related}')
    return 0


def compare(old, new, top, focus=None, load=0.05, dropped=()):
    """Two models of one mode and corner, which must have the same tables."""
    if drop_checks(old, new, dropped):
        return 1
    if set(old) != set(new):
        only_old = sorted(set(old) - set(new))[:3]
        only_new = sorted(set(new) - set(old))[:3]
        print(f'MODELS DIFFER IN FORM: {len(old)} and {len(new)} tables; old only {only_old}, new only {only_new}')
        return 1
    worst = defaultdict(lambda: (0.0, None))
    moves = []
    for key in sorted(old):
        a, b = old[key], new[key]
        if not a[2] or not b[2]:
            print(f'MODELS DIFFER IN FORM: table {key} is empty in one model')
            return 1
        change = table_change(a, b)
        kind = key[2]
        if change >= worst[kind][0]:
            worst[kind] = (change, key)
        moves.append((change, key))
    print(f'{len(old)} tables compared, same pins, arcs and tables')
    for kind in sorted(worst):
        change, key = worst[kind]
        print(f'  {kind:28s} largest change {change:.4f} ({key[0]} {key[1]})')
    moves.sort(reverse=True)
    for change, key in moves[:top]:
        print(f'  moved {change:.4f}: {key[0]} / {key[1]} / {key[2]}')
    if focus:
        largest = {}
        for change, key in moves:
            if key[0].startswith(focus) and key[2] not in largest:
                largest[key[2]] = (change, key)
        if not largest:
            print(f'  no pin begins with {focus}')
        for kind in sorted(largest):
            change, key = largest[kind]
            print(f'  {focus}* {kind:24s} largest change {change:.4f} ({key[0]} {key[1]})')
        focus_report(old, new, focus, load)
    return 0


def pins_of(tables):
    return {key[0] for key in tables}


def compare_modes(func, other, top):
    """A mode's model against the func model of the same release and corner:
    the same pins, with the arcs and tables that differ listed."""
    status = 0
    if pins_of(func) != pins_of(other):
        print(f'MODELS DIFFER IN PINS: func only {sorted(pins_of(func) - pins_of(other))[:3]}, '
              f'this mode only {sorted(pins_of(other) - pins_of(func))[:3]}')
        status = 1
    arcs = lambda tables: {key[:2] for key in tables}
    for label, keys in (('arc only in the func model', arcs(func) - arcs(other)),
                        ('arc only in this mode', arcs(other) - arcs(func))):
        for pin, arc in sorted(keys):
            print(f'  {label}: {pin} / {arc}')
    moves = sorted(((table_change(func[key], other[key]), key) for key in set(func) & set(other)
                    if func[key][2] and other[key][2]), reverse=True)
    moved = [move for move in moves if move[0] > 0.001]
    print(f'  {len(moves)} tables in both, {len(moved)} of them differ by more than 1 ps')
    for change, key in moved[:top]:
        print(f'  differs {change:.4f}: {key[0]} / {key[1]} / {key[2]}')
    if status == 0:
        print(f'same pins as the func model; {len(moves)} shared tables, {len(moved)} differ')
    return status


def compare_views(old_dir, new_dir, top, focus=None, load=0.05, dropped=()):
    status = 0
    for mode, corner, name in MODELS:
        old_path, new_path = os.path.join(old_dir, name), os.path.join(new_dir, name)
        print(f'{mode} {corner} ({name}):')
        if not os.path.exists(new_path):
            if os.path.exists(old_path):
                print(f'MODEL DROPPED: {old_path} has no counterpart in {new_dir}')
                status = 1
            else:
                print('  in neither release')
            continue
        if os.path.exists(old_path):
            status |= compare(read_model(old_path), read_model(new_path), top, focus, load, dropped)
            continue
        func_path = os.path.join(new_dir, dict(((m, c), n) for m, c, n in MODELS)[('func', corner)])
        print(f'  new in this release: against the func model {func_path}')
        if mode == 'func' or not os.path.exists(func_path):
            print(f'MODEL WITHOUT REFERENCE: no older {name} and no func model to compare it with')
            status = 1
            continue
        status |= compare_modes(read_model(func_path), read_model(new_path), top)
    return status


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('old', help='older model, or with --views the older release\'s view folder')
    ap.add_argument('new', help='newer model, or with --views the newer release\'s view folder')
    ap.add_argument('--views', action='store_true', help='compare every model of two view folders')
    ap.add_argument('--top', type=int, default=5)
    ap.add_argument('--focus', metavar='PREFIX', help='pins whose largest changes are listed apart')
    ap.add_argument('--load', type=float, default=0.05, help='load of the focus pins, pF')
    ap.add_argument('--dropped', action='append', default=[], metavar='PIN:RELATED',
                    help='checks of PIN against RELATED that the newer release drops on purpose')
    args = ap.parse_args()
    if args.views:
        return compare_views(args.old, args.new, args.top, args.focus, args.load, args.dropped)
    return compare(read_model(args.old), read_model(args.new), args.top, args.focus, args.load, args.dropped)


if __name__ == '__main__':
    sys.exit(main())
