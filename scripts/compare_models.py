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
#   compare_models.py OLD.lib NEW.lib [--top N]

import argparse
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
            tables[key] = (attrs[-1].get('index_1', []), attrs[-1].get('index_2', []), numbers)
        if line.strip() == '}' and stack:
            stack.pop()
            attrs.pop()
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


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('old')
    ap.add_argument('new')
    ap.add_argument('--top', type=int, default=5)
    args = ap.parse_args()
    old = read_model(args.old)
    new = read_model(args.new)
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
        change = max(abs(lookup(a, x, y) - lookup(b, x, y)) for x, y in shared_points(a, b))
        kind = key[2]
        if change >= worst[kind][0]:
            worst[kind] = (change, key)
        moves.append((change, key))
    print(f'{len(old)} tables compared, same pins, arcs and tables')
    for kind in sorted(worst):
        change, key = worst[kind]
        print(f'  {kind:28s} largest change {change:.4f} ({key[0]} {key[1]})')
    moves.sort(reverse=True)
    for change, key in moves[:args.top]:
        print(f'  moved {change:.4f}: {key[0]} / {key[1]} / {key[2]}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
