# ============================================================================
# spare_map.py : map an ECO cone onto the layout's spare cells
# ============================================================================

"""Maps the patch that eco/cone.py found onto the spare cells of a routed
layout, for a change in metal only.

Usage: spare_map.py --patch PATCH.json --layout ROUTED.v --def ROUTED.def
                    --lef A.lef ... --liberty CELLS.lib --work DIR
                    --tcl SPARES.tcl --json SPARES.json --report SPARES.txt
       spare_map.py --anchored CONE.json --spare-config CONFIG.mk
                    --layout ROUTED.v --def ROUTED.def --lef A.lef ...
                    --liberty CELLS.lib --work DIR --report SPARES.txt
                    --table TABLE.txt [--reference OLD_SPARES.txt]

With --anchored, a cone of eco/cone_anchor.py is mapped onto another
layout's spares without rewiring: its anchors are placed at their
registers' centroids there, and only the report and the layout's table of
spares are written.

The table ends with the spare flops: the clock gate and clock port that
each one's CLK net comes from, traced upstream through the clock tree, and
the chain flop whose SCD its Q drives.

Fails (exit 1) where the mapped cone differs from the patch on any random
pattern, a gate finds no free spare of a kind that can stand in for it
within --reach, or a net ends with more loads than the fanout limit; with
--anchored also where an anchor's register, port or pin is not in the
layout, a kind of SPARE_CLUSTER has no spare cell in it, or the clock of a
spare flop can't be traced to core_clk or reg_clk (a loop, a net without
a driver, or a cell on the path that is neither a clock-tree buffer or
inverter nor a clock gate).
"""

import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone  # noqa: E402
import cone_anchor  # noqa: E402

# ----------------------------------------------------------------------------
# Spare kinds and their stand-ins
# ----------------------------------------------------------------------------

SPARE_RE = re.compile(r'^spare_(\d+)_(\d+)_(sg13g2_\w+_\d+)_(\d+)$')
FANOUT_LIMIT = 8
BUFFER = 'sg13g2_buf_2'
STAND_IN_COST = 40.0
REFINE_PASSES = 20

# A free spare of another kind can take a gate's function with some of its
# inputs left on their tie-low net (None) or joined. Joined inputs load the
# net twice, so those come last.
STAND_INS = {
    'sg13g2_inv_1': [
        ('sg13g2_nor2_1', {'A': 'A', 'B': None}),
        ('sg13g2_a21oi_1', {'A1': None, 'A2': None, 'B1': 'A'}),
        ('sg13g2_nor3_1', {'A': 'A', 'B': None, 'C': None}),
        ('sg13g2_a221oi_1', {'A1': None, 'A2': None, 'B1': None, 'B2': None, 'C1': 'A'}),
        ('sg13g2_nor4_1', {'A': 'A', 'B': None, 'C': None, 'D': None}),
        ('sg13g2_nand2_1', {'A': 'A', 'B': 'A'}),
        ('sg13g2_o21ai_1', {'A1': 'A', 'A2': None, 'B1': 'A'}),
        ('sg13g2_a22oi_1', {'A1': 'A', 'A2': 'A', 'B1': None, 'B2': None}),
        ('sg13g2_nand3_1', {'A': 'A', 'B': 'A', 'C': 'A'}),
    ],
    'sg13g2_nand2_1': [
        ('sg13g2_o21ai_1', {'A1': 'A', 'A2': None, 'B1': 'B'}),
        ('sg13g2_nand3_1', {'A': 'A', 'B': 'B', 'C': 'B'}),
        ('sg13g2_nand4_1', {'A': 'A', 'B': 'B', 'C': 'B', 'D': 'B'}),
    ],
    'sg13g2_nor2_1': [
        ('sg13g2_nor3_1', {'A': 'A', 'B': 'B', 'C': None}),
        ('sg13g2_nor4_1', {'A': 'A', 'B': 'B', 'C': None, 'D': None}),
        ('sg13g2_a21oi_1', {'A1': 'A', 'A2': 'A', 'B1': 'B'}),
        ('sg13g2_a22oi_1', {'A1': 'A', 'A2': 'A', 'B1': 'B', 'B2': 'B'}),
    ],
    'sg13g2_nand3_1': [
        ('sg13g2_nand4_1', {'A': 'A', 'B': 'B', 'C': 'C', 'D': 'C'}),
    ],
    'sg13g2_nor3_1': [
        ('sg13g2_nor4_1', {'A': 'A', 'B': 'B', 'C': 'C', 'D': None}),
        ('sg13g2_a221oi_1', {'A1': 'A', 'A2': 'A', 'B1': 'B', 'B2': 'B', 'C1': 'C'}),
    ],
    'sg13g2_a21oi_1': [
        ('sg13g2_a221oi_1', {'A1': 'A1', 'A2': 'A2', 'B1': None, 'B2': None, 'C1': 'B1'}),
        ('sg13g2_a22oi_1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B1', 'B2': 'B1'}),
    ],
    'sg13g2_a22oi_1': [
        ('sg13g2_a221oi_1', {'A1': 'A1', 'A2': 'A2', 'B1': 'B1', 'B2': 'B2', 'C1': None}),
    ],
}


def output_pin(master, lef):
    outs = [p for p, d in lef[master].items() if d == 'OUTPUT']
    if len(outs) != 1:
        raise SystemExit(f'{master}: {len(outs)} outputs, spare kinds need one')
    return outs[0]


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def read_places(path):
    """instance -> (x, y) in um from a DEF's COMPONENTS."""
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    start = text.index('COMPONENTS')
    end = text.index('END COMPONENTS')
    places = {}
    for m in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+(?!PLACED|FIXED)\w+\s+\w+\s+)*\+\s+(?:PLACED|FIXED)'
                         r'\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', text[start:end]):
        places[cone.clean(m.group(1).replace('\\', ''))] = (int(m.group(3)) / units, int(m.group(4)) / units)
    pins = {}
    if 'PINS' in text:
        pstart = text.index('\nPINS')
        pend = text.index('END PINS')
        for m in re.finditer(r'-\s+(\S+)\s+\+\s+NET[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             text[pstart:pend], re.S):
            pins[m.group(1).replace('\\', '')] = (int(m.group(2)) / units, int(m.group(3)) / units)
    return places, pins


def free_spares(lay, lef):
    """Spare gates whose output is open and whose inputs are on tie nets."""
    spares = {}
    for inst, master in lay.cells.items():
        m = SPARE_RE.match(inst)
        if not m or master != m.group(3):
            continue
        if cone.is_state(master):
            continue
        out = output_pin(master, lef)
        if out in lay.conns[inst]:
            continue
        ties = {}
        for pin, net in lay.conns[inst].items():
            drv = lay.driver.get(net)
            if drv is None or not lay.cells[drv[0]].startswith('sg13g2_tielo'):
                break
            ties[pin] = net
        else:
            spares[inst] = {'master': master, 'cluster': (int(m.group(1)), int(m.group(2))), 'ties': ties}
    return spares


def all_spares(lay):
    """Every spare cell of the layout, free or not: instance -> (cluster, kind)."""
    found = {}
    for inst, master in lay.cells.items():
        m = SPARE_RE.match(inst)
        if m and master == m.group(3):
            found[inst] = ((int(m.group(1)), int(m.group(2))), master)
    return found


def cluster_mix(path):
    """kind -> count of SPARE_CLUSTER in a make file."""
    text = re.sub(r'\\\n', ' ', open(path).read())
    m = re.search(r'^\s*(?:export\s+)?SPARE_CLUSTER\s*[:?]?=(.*)$', text, re.M)
    if not m:
        raise SystemExit(f'{path}: no SPARE_CLUSTER')
    words = m.group(1).split('#')[0].split()
    if not words or len(words) % 2:
        raise SystemExit(f'{path}: SPARE_CLUSTER is not a list of kinds and counts')
    return {kind: int(count) for kind, count in zip(words[0::2], words[1::2])}


# ----------------------------------------------------------------------------
# Spare flops and their clocks
# ----------------------------------------------------------------------------

CLOCK_PORTS = ('core_clk', 'reg_clk')
CLOCK_GATE = re.compile(r'^sg13g2_s?lgcp_\d+$')
CLOCK_TREE_CELL = re.compile(r'^sg13g2_(buf|inv)_\d+$')
CLOCK_TREE_NAME = re.compile(r'^(clkbuf_|clkload)')


def clock_source(lay, flop):
    """The first clock gate upstream of a flop's CLK (None where there is
    none) and the clock port that the path starts at."""
    net = lay.conns[flop].get('CLK')
    if net is None:
        raise SystemExit(f'spare flop {flop}: CLK is not connected')
    gate = None
    seen = set()
    while net not in lay.inputs:
        if net in seen:
            raise SystemExit(f'spare flop {flop}: its clock path loops back to net {net}')
        seen.add(net)
        if net not in lay.driver:
            raise SystemExit(f'spare flop {flop}: net {net} on its clock path has no driver')
        inst, _ = lay.driver[net]
        master = lay.cells[inst]
        if CLOCK_GATE.match(master):
            gate = gate or inst
            pin = 'CLK'
        elif CLOCK_TREE_CELL.match(master) and CLOCK_TREE_NAME.match(inst):
            pin = 'A'
        else:
            raise SystemExit(f'spare flop {flop}: {inst} ({master}) on its clock path is neither '
                             f'a clock-tree buffer or inverter nor a clock gate')
        if pin not in lay.conns[inst]:
            raise SystemExit(f'spare flop {flop}: {inst}/{pin} on its clock path is not connected')
        net = lay.conns[inst][pin]
    if net not in CLOCK_PORTS:
        raise SystemExit(f'spare flop {flop}: its clock comes from port {net}, not {" or ".join(CLOCK_PORTS)}')
    return gate, net


def spare_flops(lay, places):
    """Every spare flop with its place, clock, gate, reset and chain flop."""
    flops = []
    for inst, (cluster, kind) in sorted(all_spares(lay).items(), key=lambda item: (item[1][0], item[0])):
        if not cone_anchor.is_register(kind):
            continue
        if inst not in places:
            raise SystemExit(f'spare flop {inst} has no place in the DEF')
        gate, port = clock_source(lay, inst)
        q = lay.conns[inst].get('Q')
        chain = sorted(load for load, pin in lay.loads.get(q, []) if pin == 'SCD') if q else []
        flops.append({'inst': inst, 'cluster': cluster, 'place': places[inst], 'clock': lay.conns[inst]['CLK'],
                      'gate': gate, 'port': port, 'reset': lay.conns[inst].get('RESET_B', '-'),
                      'chain': ','.join(chain) or '-'})
    return flops


def write_flop_table(out, flops):
    out.write('\nSpare flops\n\n')
    out.write('Each spare flop with its place, the net at CLK, the first clock gate on that net\'s path back '
              'through the clock tree (ungated where the path reaches the port without one), the clock port, '
              'the net at RESET_B and the chain flop whose SCD its Q drives.\n')
    head = ('flop', 'cluster', 'x_um', 'y_um', 'clk_net', 'clock_gate', 'root', 'reset_net', 'chain_flop')
    rows = [(f['inst'], f'{f["cluster"][0]}_{f["cluster"][1]}', f'{f["place"][0]:.2f}', f'{f["place"][1]:.2f}',
             f['clock'], f['gate'] or 'ungated', f['port'], f['reset'], f['chain']) for f in flops]
    widths = [max(len(row[k]) for row in rows + [head]) for k in range(len(head) - 1)]
    for row in [head] + rows:
        cells = [text.rjust(width) if k in (2, 3) else text.ljust(width)
                 for k, (text, width) in enumerate(zip(row, widths))]
        out.write('  '.join(cells) + '  ' + row[-1] + '\n')

    gated = Counter(f['gate'] for f in flops if f['gate'])
    ungated = Counter(f['port'] for f in flops if not f['gate'])
    by_gate = ', '.join(f'{gate} {n}' for gate, n in sorted(gated.items()))
    by_port = ', '.join(f'{port} {n}' for port, n in sorted(ungated.items()))
    out.write(f'\nspare flops {len(flops)}: gated {sum(gated.values())} by {len(gated)} clock gates'
              f'{f" ({by_gate})" if by_gate else ""}, ungated {sum(ungated.values())}'
              f'{f" ({by_port})" if by_port else ""}\n')


# ----------------------------------------------------------------------------
# Anchored cone
# ----------------------------------------------------------------------------

def anchored_patch(path, lay, places, port_places):
    """The patch of an anchored cone on this layout.

    Register outputs and ports resolve to their own nets. Every other
    anchor becomes a stand-in net with a driver at the anchor's place and
    the loads that its net had where the cone was found, so that the
    fanout limit and the buffers work as on a real net."""
    data = json.load(open(path))
    registers = cone_anchor.register_places(lay, places)
    instances = {cone.register_name(inst): inst for inst, master in lay.cells.items()
                 if cone_anchor.is_register(master)}
    refs = {}
    missing = []
    for anchor in data['anchors']:
        where, absent = cone_anchor.anchor_place(anchor, registers, port_places)
        if absent:
            missing.append(f'anchor {anchor["id"]} ' + ', '.join(absent))
            continue
        if 'port' in anchor and 'fanin' not in anchor and 'fanout' not in anchor:
            if anchor['port'] not in lay.inputs:
                missing.append(f'anchor {anchor["id"]} input {anchor["port"]}')
                continue
            refs[anchor['id']] = {'port': anchor['port']}
        elif 'register' in anchor:
            net = lay.conns[instances[anchor['register']]].get(anchor['pin'])
            if net is None:
                missing.append(f'anchor {anchor["id"]} pin {anchor["register"]}/{anchor["pin"]}')
                continue
            refs[anchor['id']] = {'net': net}
        else:
            net = f'anchor_{anchor["id"]}'
            if net in lay.driver or net in lay.loads or net in lay.cells:
                raise SystemExit(f'{lay.path} already has a net or cell {net}')
            lay.cells[net] = 'anchor'
            lay.conns[net] = {'Y': net}
            lay.driver[net] = (net, 'Y')
            places[net] = where
            for k in range(anchor['loads']):
                load = f'{net}_load_{k}'
                lay.cells[load] = 'anchor_load'
                lay.conns[load] = {'A': net}
                lay.loads[net].append((load, 'A'))
                places[load] = where
            refs[anchor['id']] = {'net': net}
    roots = []
    for root in data['roots']:
        inst = instances.get(root['register'])
        if inst is None or root['pin'] not in lay.conns[inst]:
            missing.append(f'root {root["register"]}/{root["pin"]}')
            continue
        roots.append({'inst': inst, 'pin': root['pin'], 'net': root['net'], 'old_net': lay.conns[inst][root['pin']],
                      'register': root['register']})
    if missing:
        more = f' and {len(missing) - 5} more' if len(missing) > 5 else ''
        raise SystemExit('; '.join(missing[:5]) + f'{more} of {path} not in {lay.path}')
    cells = []
    for cell in data['cells']:
        pins = {pin: refs[ref['anchor']] if 'anchor' in ref else ref for pin, ref in cell['pins'].items()}
        cells.append({'name': cell['name'], 'master': cell['master'], 'pins': pins})
    return {'cells': cells, 'roots': roots, 'release': data.get('release', '')}


def reference_figures(path):
    """Spares used, stand-ins, largest distance and wire of an earlier report."""
    text = open(path).read()
    figures = {}
    for key, pattern in (('spares', r'spares used (\d+)'), ('stand_ins', r'stand-ins[^:]*: (\d+)'),
                         ('median', r'median (\d+)'), ('max', r'max (\d+)'),
                         ('wire', r'(\d+) after refinement')):
        m = re.search(pattern, text)
        if not m:
            raise SystemExit(f'{path}: no {key} figure')
        figures[key] = int(m.group(1))
    return figures


# ----------------------------------------------------------------------------
# Mapping onto the spare kinds
# ----------------------------------------------------------------------------

def spare_liberty(path, kinds, out):
    """The Liberty file with only the given cells, for the mapper."""
    text = open(path).read()
    cells = [m for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text)]
    head = text[:cells[0].start()]
    parts = [head]
    for m in cells:
        depth = 0
        i = m.end() - 1
        while True:
            if text[i] == '{':
                depth += 1
            elif text[i] == '}':
                depth -= 1
                if depth == 0:
                    break
            i += 1
        if m.group(1) in kinds:
            parts.append(text[m.start():i + 1])
    parts.append('\n}\n')
    with open(out, 'w') as lib:
        lib.write(''.join(parts))


def source_key(ref):
    if 'new' in ref:
        return ('new', ref['new'])
    if 'const' in ref:
        return ('const', ref['const'])
    if 'port' in ref:
        return ('net', ref['port'])
    return ('net', ref['net'])


def write_patch_verilog(patch, path):
    """The patch cone as a module: layout nets in, changed inputs out."""
    inputs = {}
    wires = {}
    outputs = []

    def sig(ref):
        kind, name = source_key(ref)
        if kind == 'const':
            return f"1'b{name}"
        if kind == 'new':
            return wires.setdefault(name, f'w{len(wires)}')
        return inputs.setdefault(name, f'i{len(inputs)}')

    lines = []
    for cell in patch['cells']:
        pins = ', '.join(f'.{p}({sig(r)})' for p, r in sorted(cell['pins'].items()))
        lines.append(f'  {cell["master"]} c{len(lines)} ({pins});')
    for k, root in enumerate(patch['roots']):
        outputs.append((f'o{k}', sig(root['net'])))
    with open(path, 'w') as out:
        ports = [f'input {v}' for v in inputs.values()] + [f'output {o}' for o, _ in outputs]
        out.write('module eco_patch (' + ', '.join(ports) + ');\n')
        for w in wires.values():
            out.write(f'  wire {w};\n')
        out.write('\n'.join(lines) + '\n')
        for o, s in outputs:
            out.write(f'  assign {o} = {s};\n')
        out.write('endmodule\n')
    return {v: k for k, v in inputs.items()}


def run_mapper(work, full_lib, spare_lib, patch_v, mapped_v):
    script = os.path.join(work, 'map.ys')
    with open(script, 'w') as ys:
        ys.write(f'read_liberty -ignore_miss_func {full_lib}\n')
        ys.write(f'read_verilog {patch_v}\n')
        ys.write('hierarchy -top eco_patch\nflatten\nopt -purge\n')
        ys.write(f'abc -liberty {spare_lib}\n')
        ys.write('opt_clean -purge\nsetundef -zero\n')
        ys.write(f'write_verilog -noattr -noexpr {mapped_v}\n')
    env = dict(os.environ, TMPDIR='/tmp')
    log = os.path.join(work, 'map.log')
    with open(log, 'w') as out:
        if subprocess.call(['yosys', '-q', '-s', script], stdout=out, stderr=subprocess.STDOUT, env=env):
            raise SystemExit(f'mapper failed, see {log}')


def read_mapped(path, lef):
    """Cells and assigns of the mapper's netlist."""
    text = open(path).read()
    cells = []
    for master, inst, body in re.findall(r'^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
        pins = {p: cone.clean(n) for p, n in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body)}
        cells.append({'master': master, 'pins': pins, 'out': output_pin(master, lef)})
    assigns = {cone.clean(a): cone.clean(b) for a, b in re.findall(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', text, re.M)}
    return cells, assigns


# ----------------------------------------------------------------------------
# Functional check
# ----------------------------------------------------------------------------

def evaluate(cells, functions, values, outputs_of):
    """Values of every net of a cell list, from the given input values."""
    pending = list(cells)
    while pending:
        left = []
        for cell in pending:
            ins = {p: n for p, n in cell['pins'].items() if p != outputs_of(cell)}
            if all(n in values for n in ins.values()):
                expr = functions[cell['master']][outputs_of(cell)]
                env = {p: values[n] for p, n in ins.items()}
                values[cell['pins'][outputs_of(cell)]] = eval(expr, {}, env) & cone.MASK
            else:
                left.append(cell)
        if len(left) == len(pending):
            raise SystemExit('combinational loop or undriven net in the mapped cone')
        pending = left
    return values


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write_mapping_only(args, patch, used, gates, buffers, moves, spares, free, lay, flops, wire_before, wire_after):
    """Report and spares table of a mapping-only run."""
    stand = [u for u in used if u['kind'] != u['function']]
    dists = sorted(u['distance'] for u in used)
    figures = {'spares': len(used), 'stand_ins': len(stand), 'median': round(dists[len(dists) // 2]),
               'max': round(dists[-1]), 'wire': round(wire_after)}
    with open(args.report, 'w') as out:
        out.write(f'mapping only: cone of release {patch["release"]} ({args.anchored}) on {args.layout}\n')
        out.write(f'patch cells {len(patch["cells"])}, mapped onto spare kinds {len(gates) - len(buffers)}, '
                  f'fanout buffers {len(buffers)}, spares used {len(used)}\n')
        out.write('spares used by kind: ' + ', '.join(f'{k} {n}' for k, n in sorted(Counter(u['kind'] for u in used).items())) + '\n')
        out.write(f'stand-ins (another kind with inputs joined or tied low): {len(stand)}\n')
        out.write(f'distance from the gate\'s drivers and loads (um): median {dists[len(dists) // 2]:.0f}, '
                  f'max {dists[-1]:.0f}\n')
        out.write(f'half-perimeter wire of the patch\'s nets (um): {wire_before:.0f} at the nearest spares, '
                  f'{wire_after:.0f} after refinement\n')
        out.write(f'layout loads moved behind a fanout buffer {len(moves)}\n')
        out.write(f'changed register inputs {len(patch["roots"])}\n')
        if args.reference:
            old = reference_figures(args.reference)
            out.write(f'\nagainst {args.reference}\n')
            out.write('%-34s %12s %12s\n' % ('figure', 'reference', 'this layout'))
            for key, label in (('spares', 'spares used'), ('stand_ins', 'stand-ins'),
                               ('median', 'median distance (um)'), ('max', 'largest distance (um)'),
                               ('wire', 'wire after refinement (um)')):
                out.write('%-34s %12d %12d\n' % (label, old[key], figures[key]))
        out.write('\n%-34s %-16s %-16s %9s %9s %8s\n' % ('spare', 'kind', 'function', 'x_um', 'y_um', 'dist_um'))
        for u in sorted(used, key=lambda u: u['spare']):
            out.write('%-34s %-16s %-16s %9.2f %9.2f %8.0f\n' % (u['spare'], u['kind'], u['function'],
                                                             u['place'][0], u['place'][1], u['distance']))

    # spares table: every spare cell, free before and after the mapping
    mix = cluster_mix(args.spare_config)
    every = all_spares(lay)
    kinds = sorted(set(mix) | {kind for _, kind in every.values()})
    taken = Counter(u['kind'] for u in used)
    total = Counter(kind for _, kind in every.values())
    before = Counter(s['master'] for s in spares.values())
    after = Counter(s['master'] for s in free.values())
    clusters = sorted({cluster for cluster, _ in every.values()})
    with open(args.table, 'w') as out:
        out.write(f'spare cells of {args.layout}: {len(every)} in {len(clusters)} clusters; free after mapping '
                  f'the cone of release {patch["release"]} ({len(used)} taken)\n\n')
        out.write('Spare cells by kind: the count of each cluster in SPARE_CLUSTER, the cells in the layout, '
                  'those free before the mapping, taken by it, and left.\n')
        out.write('%-18s %11s %8s %8s %8s %8s\n' % ('kind', 'per_cluster', 'layout', 'free', 'taken', 'left'))
        for kind in kinds:
            out.write('%-18s %11s %8d %8d %8d %8d\n' % (kind, mix.get(kind, '-'), total[kind], before[kind],
                                                      taken[kind], after[kind]))
        out.write('%-18s %11d %8d %8d %8d %8d\n\n' % ('all', sum(mix.values()), sum(total.values()),
                                                     sum(before.values()), sum(taken.values()), sum(after.values())))
        left = defaultdict(Counter)
        for name, spare in free.items():
            left[spare['cluster']][spare['master']] += 1
        short = [kind[len('sg13g2_'):] for kind in kinds]
        width = max(len(k) for k in short) + 1
        out.write('Free spare cells of each cluster after the mapping (flops, which the mapping never takes, '
                  'as placed).\n')
        out.write('%-9s' % 'cluster' + ''.join(f'{k:>{width}}' for k in short) + '\n')
        for cluster in clusters:
            row = []
            for kind in kinds:
                if cone.is_state(kind):
                    row.append(sum(1 for c, k in every.values() if c == cluster and k == kind))
                else:
                    row.append(left[cluster][kind])
            out.write('%-9s' % f'{cluster[0]}_{cluster[1]}' + ''.join(f'{n:>{width}}' for n in row) + '\n')
        write_flop_table(out, flops)
    print(open(args.report).read().split('\n\nspare ')[0])


def main():
    ap = argparse.ArgumentParser()
    source = ap.add_mutually_exclusive_group(required=True)
    source.add_argument('--patch')
    source.add_argument('--anchored')
    ap.add_argument('--layout', required=True)
    ap.add_argument('--def', dest='def_path', required=True)
    ap.add_argument('--lef', nargs='+', required=True)
    ap.add_argument('--liberty', required=True)
    ap.add_argument('--work', required=True)
    ap.add_argument('--tcl')
    ap.add_argument('--json')
    ap.add_argument('--report', required=True)
    ap.add_argument('--spare-config')
    ap.add_argument('--table')
    ap.add_argument('--reference')
    ap.add_argument('--prefix', default='eco2_')
    ap.add_argument('--reach', type=float, default=350.0)
    args = ap.parse_args()
    if args.patch and not (args.tcl and args.json):
        ap.error('--patch needs --tcl and --json')
    if args.anchored and not (args.spare_config and args.table):
        ap.error('--anchored needs --spare-config and --table')
    os.makedirs(args.work, exist_ok=True)

    # A failed run must not leave an earlier table behind to be read as
    # this layout's.
    if args.table and os.path.exists(args.table):
        os.remove(args.table)

    lef = cone.read_lef_pins(args.lef)
    functions = cone.read_functions(args.liberty)
    lay = cone.Netlist(args.layout, lef)
    places, port_places = read_places(args.def_path)
    spares = free_spares(lay, lef)
    kinds = sorted({s['master'] for s in spares.values()})
    if not spares:
        raise SystemExit('no free spare cells in the layout')
    if args.anchored:
        flops = spare_flops(lay, places)
        mix = cluster_mix(args.spare_config)
        present = Counter(kind for _, kind in all_spares(lay).values())
        absent = sorted(kind for kind in mix if not present[kind])
        if absent:
            raise SystemExit(f'no spare cell of {", ".join(absent)} ({args.spare_config}) in {args.layout}')
        patch = anchored_patch(args.anchored, lay, places, port_places)
    else:
        patch = json.load(open(args.patch))

    # map
    spare_lib = os.path.join(args.work, 'spares.lib')
    spare_liberty(args.liberty, set(kinds), spare_lib)
    patch_v = os.path.join(args.work, 'patch.v')
    mapped_v = os.path.join(args.work, 'mapped.v')
    input_net = write_patch_verilog(patch, patch_v)
    run_mapper(args.work, args.liberty, spare_lib, patch_v, mapped_v)
    mapped, assigns = read_mapped(mapped_v, lef)
    foreign = sorted({c['master'] for c in mapped} - set(kinds))
    if foreign:
        raise SystemExit(f'the mapper used kinds that are not spares: {foreign}')

    # names: mapper ports become layout nets, its wires new nets
    rename = dict(input_net)
    count = 0

    def net_of(name):
        nonlocal count
        if name not in rename:
            rename[name] = f'{args.prefix}n{count}'
            count += 1
        return rename[name]

    for k, root in enumerate(patch['roots']):
        src = f'o{k}'
        while src in assigns:
            src = assigns[src]
        if src.startswith("1'b"):
            raise SystemExit(f'root {root["inst"]}/{root["pin"]} is a constant, which no spare gate gives')
        rename.setdefault(src, net_of(src) if src not in input_net else input_net[src])
        root['mapped_net'] = rename[src] if src in rename else net_of(src)
    gates = []
    for c in mapped:
        pins = {}
        for p, n in c['pins'].items():
            while n in assigns:
                n = assigns[n]
            if n.startswith("1'b"):
                raise SystemExit(f'mapped gate {c["master"]} has a constant input, which the spare ties give only as 0')
            pins[p] = net_of(n) if n not in input_net else input_net[n]
        gates.append({'master': c['master'], 'pins': pins, 'out': c['out']})

    # loads of every net after the change
    moves = []
    moved = {(r['inst'], r['pin']) for r in patch['roots']}
    loads = defaultdict(list)
    for g_index, g in enumerate(gates):
        for p, n in g['pins'].items():
            if p != g['out']:
                loads[n].append(('gate', g_index, p))
    for r in patch['roots']:
        loads[r['mapped_net']].append(('root', r['inst'], r['pin']))

    def layout_loads(net):
        gone = {(m['inst'], m['pin']) for m in moves}
        return [(i, p) for i, p in lay.loads.get(net, []) if (i, p) not in moved and (i, p) not in gone
                and not cone.PHYSICAL.match(lay.cells[i])]

    # places: layout nets at their drivers, roots at their registers
    def place_of_net(net):
        if net in lay.driver:
            return places[lay.driver[net][0]]
        if net in port_places:
            return port_places[net]
        return None

    # buffers for nets over the fanout limit, loads grouped by place
    target = {}
    for g_index, g in enumerate(gates):
        target[g_index] = None
    buffers = []

    def load_place(load):
        if load[0] == 'root':
            return places[load[1]]
        return target.get(('g', load[1]))

    # first pass of places for the gates
    def relax(rounds):
        for _ in range(rounds):
            for g_index, g in enumerate(gates):
                pts = []
                for p, n in g['pins'].items():
                    if p == g['out']:
                        for ld in loads[g['pins'][g['out']]]:
                            if ld[0] in ('root', 'layout'):
                                pts.append(places[ld[1]])
                            elif target.get(ld[1]):
                                pts.append(target[ld[1]])
                    else:
                        where = place_of_net(n)
                        if where is None:
                            for h_index, h in enumerate(gates):
                                if h['pins'][h['out']] == n and target.get(h_index):
                                    where = target[h_index]
                        if where:
                            pts.append(where)
                if pts:
                    target[g_index] = (sum(x for x, _ in pts) / len(pts), sum(y for _, y in pts) / len(pts))

    relax(30)

    def where(ld):
        if ld[0] in ('root', 'layout'):
            return places[ld[1]]
        return target[ld[1]] or (0, 0)


    def move_load(ld, net):
        if ld[0] == 'gate':
            gates[ld[1]]['pins'][ld[2]] = net
        else:
            for r in patch['roots']:
                if (r['inst'], r['pin']) == (ld[1], ld[2]):
                    r['mapped_net'] = net
        loads[net].append(ld)

    # A layout net at the fanout limit lends its new loads to the nets that
    # its own buffers drive, which carry the same value.
    def copies(net):
        found = [net]
        for name in found:
            for inst, pin in lay.loads.get(name, []):
                if cone.TRANSPARENT.match(lay.cells[inst]) and not SPARE_RE.match(inst):
                    found.extend(n for p, n in lay.conns[inst].items() if lef[lay.cells[inst]].get(p) == 'OUTPUT')
        return found

    equal_nets = {}
    for net in list(loads):
        if net not in lay.driver and net not in lay.inputs:
            continue
        if len(layout_loads(net)) + len(loads[net]) <= FANOUT_LIMIT:
            continue
        pending = loads[net]
        loads[net] = []
        room = {n: FANOUT_LIMIT - len(layout_loads(n)) - len(loads.get(n, [])) for n in copies(net)}
        for ld in pending:
            open_nets = [n for n in room if room[n] > 0]
            if not open_nets:
                loads[net].append(ld)
                continue
            best = min(open_nets, key=lambda n: math.dist(place_of_net(n) or (0, 0), where(ld)))
            room[best] -= 1
            equal_nets[best] = net
            move_load(ld, best)
    for net in list(loads):
        existing = layout_loads(net) if (net in lay.driver or net in lay.inputs) else []
        total = len(existing) + len(loads[net])
        if total <= FANOUT_LIMIT:
            continue
        # The new loads move behind buffers, in groups of up to FANOUT_LIMIT.
        # Where the net has no room for the buffers, its loads nearest to the
        # new ones move behind them too.
        new_loads = loads[net]
        centre = (sum(where(ld)[0] for ld in new_loads) / len(new_loads),
                  sum(where(ld)[1] for ld in new_loads) / len(new_loads))
        nearest = sorted(existing, key=lambda ld: math.dist(places[ld[0]], centre))
        for stolen in range(len(existing) + 1):
            groups_needed = math.ceil((len(new_loads) + stolen) / FANOUT_LIMIT)
            if groups_needed <= FANOUT_LIMIT - (len(existing) - stolen):
                break
        else:
            raise SystemExit(f'net {net} has {len(existing)} loads and no room for buffers')
        for inst, pin in nearest[:stolen]:
            new_loads.append(('layout', inst, pin))

        ordered = sorted(new_loads, key=lambda ld: (where(ld)[0], where(ld)[1]))
        size = math.ceil(len(ordered) / groups_needed)
        loads[net] = []
        for k in range(groups_needed):
            group = ordered[k * size:(k + 1) * size]
            out = net_of(f'buffer_{net}_{k}')
            index = len(gates)
            gates.append({'master': BUFFER, 'pins': {'A': net, 'X': out}, 'out': 'X'})
            buffers.append(index)
            loads[net].append(('gate', index, 'A'))
            loads[out] = group
            for ld in group:
                if ld[0] == 'gate':
                    gates[ld[1]]['pins'][ld[2]] = out
                elif ld[0] == 'layout':
                    moves.append({'inst': ld[1], 'pin': ld[2], 'old_net': net, 'net': out})
                else:
                    for r in patch['roots']:
                        if (r['inst'], r['pin']) == (ld[1], ld[2]):
                            r['mapped_net'] = out
            pts = [where(ld) for ld in group] + ([place_of_net(net)] if place_of_net(net) else [])
            target[index] = (sum(x for x, _ in pts) / len(pts), sum(y for _, y in pts) / len(pts))
    relax(30)

    # assignment: each gate takes the nearest free spare of its kind, or of a
    # kind that can stand in for it, within the reach
    free = dict(spares)
    fan = Counter()
    for net in loads:
        fan[net] = len(loads[net]) + (len(layout_loads(net)) if net in lay.driver or net in lay.inputs else 0)

    def options_of(g):
        return [(g['master'], {p: p for p in g['pins'] if p != g['out']})] + STAND_INS.get(g['master'], [])

    def extra_loads(g, pin_map):
        extra = Counter(g['pins'][gpin] for gpin in pin_map.values() if gpin is not None)
        for gpin in g['pins']:
            if gpin != g['out']:
                extra[g['pins'][gpin]] -= 1
        return extra

    def take_fan(g, pin_map, sign):
        for net, n in extra_loads(g, pin_map).items():
            fan[net] += sign * n

    choice = {}
    order = sorted(range(len(gates)), key=lambda i: (gates[i]['master'] != 'sg13g2_inv_1', i))
    for g_index in order:
        g = gates[g_index]
        tx, ty = target[g_index] or (0, 0)
        best = None
        for rank, (kind, pin_map) in enumerate(options_of(g)):
            if any(fan[net] + n > FANOUT_LIMIT for net, n in extra_loads(g, pin_map).items() if n > 0):
                continue
            for name, spare in free.items():
                if spare['master'] != kind:
                    continue
                x, y = places[name]
                dist = math.hypot(x - tx, y - ty)
                if dist > args.reach:
                    continue
                # a stand-in is taken only where it saves 40 um of wire
                cost = dist + STAND_IN_COST * rank
                if best is None or cost < best[0]:
                    best = (cost, name, kind, pin_map, rank)
        if best is None:
            raise SystemExit(f'no free spare for a {g["master"]} near ({tx:.0f}, {ty:.0f}) within {args.reach} um')
        _, name, kind, pin_map, rank = best
        take_fan(g, pin_map, 1)
        free.pop(name)
        choice[g_index] = (name, kind, pin_map, rank)

    # Refinement: a gate moves to a free spare, or swaps spares with another
    # gate, where that shortens the half-perimeter wire of its nets.
    endpoints = defaultdict(list)
    for g_index, g in enumerate(gates):
        for p, n in g['pins'].items():
            endpoints[n].append(('gate', g_index))
    for net in list(endpoints):
        where_net = place_of_net(net)
        if where_net:
            endpoints[net].append(('fixed', where_net))
    for r in patch['roots']:
        endpoints[r['mapped_net']].append(('fixed', places[r['inst']]))
    for m in moves:
        endpoints[m['net']].append(('fixed', places[m['inst']]))
    nets_of = defaultdict(set)
    for net, ends in endpoints.items():
        for kind_end, ref in ends:
            if kind_end == 'gate':
                nets_of[ref].add(net)

    def position(end, moved_gate=None, moved_to=None):
        if end[0] == 'fixed':
            return end[1]
        if end[1] == moved_gate:
            return moved_to
        return places[choice[end[1]][0]]

    def net_cost(net, moved=()):
        xs, ys = [], []
        for end in endpoints[net]:
            pos = None
            for gate_moved, to in moved:
                if end[0] == 'gate' and end[1] == gate_moved:
                    pos = to
            if pos is None:
                pos = position(end)
            xs.append(pos[0])
            ys.append(pos[1])
        return (max(xs) - min(xs)) + (max(ys) - min(ys))

    def gate_cost(g_index, moved=()):
        return sum(net_cost(n, moved) for n in nets_of[g_index])

    wire_before = sum(net_cost(n) for n in endpoints)
    for _ in range(REFINE_PASSES):
        improved = 0
        for g_index in range(len(gates)):
            g = gates[g_index]
            name, kind, pin_map, rank = choice[g_index]
            here = places[name]
            base = gate_cost(g_index) + STAND_IN_COST * rank
            best = None
            opts = {k: (r, m) for r, (k, m) in enumerate(options_of(g))}
            for other, spare in free.items():
                if spare['master'] not in opts:
                    continue
                to = places[other]
                if math.dist(to, here) > args.reach:
                    continue
                r, m = opts[spare['master']]
                if spare['master'] != kind:
                    take_fan(g, pin_map, -1)
                    blocked = any(fan[net] + n > FANOUT_LIMIT for net, n in extra_loads(g, m).items() if n > 0)
                    take_fan(g, pin_map, 1)
                    if blocked:
                        continue
                cost = gate_cost(g_index, ((g_index, to),)) + STAND_IN_COST * r
                if cost < base - 1.0 and (best is None or cost < best[0]):
                    best = (cost, other, spare['master'], m, r)
            if best:
                _, other, new_kind, new_map, new_rank = best
                take_fan(g, pin_map, -1)
                take_fan(g, new_map, 1)
                free[name] = spares[name]
                free.pop(other)
                choice[g_index] = (other, new_kind, new_map, new_rank)
                improved += 1
        if not improved:
            break
    wire_after = sum(net_cost(n) for n in endpoints)

    used = []
    for g_index, g in enumerate(gates):
        name, kind, pin_map, rank = choice[g_index]
        connect = {}
        for spin, gpin in pin_map.items():
            if gpin is not None:
                connect[spin] = g['pins'][gpin]
        connect[output_pin(kind, lef)] = g['pins'][g['out']]
        tx, ty = target[g_index] or (0, 0)
        used.append({'spare': name, 'kind': kind, 'function': g['master'], 'cluster': spares[name]['cluster'],
                     'place': places[name], 'target': (tx, ty),
                     'distance': math.hypot(places[name][0] - tx, places[name][1] - ty), 'pins': connect,
                     'ties': spares[name]['ties'], 'buffer': g_index in buffers})

    # functional check of the spares as wired against the patch, on random patterns
    rng = random.Random(1)
    values_old = {}
    values_new = {}
    for name in set(input_net.values()):
        values_old[('net', name)] = values_new[name] = rng.getrandbits(cone.WIDTH)
    for cell in patch['cells']:
        for r in cell['pins'].values():
            if 'const' in r:
                values_old[('const', r['const'])] = cone.MASK if r['const'] else 0
    old_cells = []
    for cell in patch['cells']:
        out = output_pin(cell['master'], lef)
        pins = {p: source_key(r) for p, r in cell['pins'].items()}
        pins[out] = ('new', cell['name'])
        for p, r in cell['pins'].items():
            if p == out:
                pins[out] = ('new', r['new'])
        old_cells.append({'master': cell['master'], 'pins': pins, 'out': out})
    evaluate(old_cells, functions, values_old, lambda c: c['out'])
    for copy, net in equal_nets.items():
        values_new[copy] = values_new[net]
    final = []
    for u in used:
        pins = dict(u['pins'])
        for pin, tie in u['ties'].items():
            if pin not in pins:
                pins[pin] = tie
                values_new[tie] = 0
        final.append({'master': u['kind'], 'pins': pins, 'out': output_pin(u['kind'], lef)})
    evaluate(final, functions, values_new, lambda c: c['out'])
    for m in moves:
        if values_new[m['net']] != values_new[m['old_net']]:
            raise SystemExit(f'moved load {m["inst"]}/{m["pin"]} would see another value')
    for root in patch['roots']:
        want = values_old[source_key(root['net'])]
        got = values_new[root['mapped_net']]
        if want != got:
            raise SystemExit(f'mapped cone differs from the patch at {root["inst"]}/{root["pin"]}')

    # fanout after the change, every net the patch drives or reads
    fanout = Counter()
    for u in used:
        for p, n in u['pins'].items():
            if lef[u['kind']].get(p) != 'OUTPUT':
                fanout[n] += 1
    for r in patch['roots']:
        fanout[r['mapped_net']] += 1
    for m in moves:
        fanout[m['net']] += 1
    over = []
    for net, n in fanout.items():
        extra = len(layout_loads(net)) if net in lay.driver or net in lay.inputs else 0
        if n + extra > FANOUT_LIMIT:
            over.append((net, n + extra))
    if over:
        raise SystemExit(f'nets over the fanout limit after mapping: {over[:5]}')

    if args.anchored:
        write_mapping_only(args, patch, used, gates, buffers, moves, spares, free, lay, flops, wire_before, wire_after)
        return

    # retired cells: layout gates that only the moved inputs read
    reused = {n for u in used for n in u['pins'].values()}
    retired = set()
    frontier = [r['old_net'] for r in patch['roots']]
    while frontier:
        net = frontier.pop()
        if net in reused or net in lay.outputs or net not in lay.driver:
            continue
        inst, _ = lay.driver[net]
        master = lay.cells[inst]
        if inst in retired or cone.is_state(master) or master.startswith('sg13g2_tie') or SPARE_RE.match(inst):
            continue
        outs = [n for p, n in lay.conns[inst].items() if lef[master].get(p) == 'OUTPUT']
        alive = any(n in reused or n in lay.outputs for n in outs) or any(
            (li, lp) not in moved and li not in retired and not cone.PHYSICAL.match(lay.cells[li])
            for n in outs for li, lp in lay.loads.get(n, []))
        if alive:
            continue
        retired.add(inst)
        for p, n in lay.conns[inst].items():
            if lef[master].get(p) != 'OUTPUT':
                frontier.append(n)

    # Only the gates that drove a moved input alone lose their outputs; the
    # rest of the dead cone still drives their inputs, so that every input
    # stays on a driven net.
    dead = retired
    retired = set()
    for inst in dead:
        outs = [n for p, n in lay.conns[inst].items() if lef[lay.cells[inst]].get(p) == 'OUTPUT']
        if not any((li, lp) not in moved and not cone.PHYSICAL.match(lay.cells[li])
                   for n in outs for li, lp in lay.loads.get(n, [])):
            retired.add(inst)

    # nets whose pins change: the router's work
    changed = set()
    for u in used:
        for p, n in u['pins'].items():
            changed.add(n)
        for p in u['pins']:
            if p in u['ties']:
                changed.add(u['ties'][p])
    for r in patch['roots']:
        changed.add(r['mapped_net'])
        changed.add(r['old_net'])
    for m in moves:
        changed.add(m['net'])
        changed.add(m['old_net'])
    for inst in retired:
        for p, n in lay.conns[inst].items():
            if lef[lay.cells[inst]].get(p) == 'OUTPUT':
                changed.add(n)

    # outputs
    with open(args.tcl, 'w') as out:
        out.write('# Generated by eco/spare_map.py; do not edit. Spare cells that take the\n')
        out.write(f'# patch of {args.patch}, on {args.layout}.\n')
        out.write('# eco_spares: {spare {{pin net} ...}}; eco_roots: {instance pin net}, the changed\n# register inputs and the loads moved behind fanout buffers;\n')
        out.write('# eco_retired: cells whose outputs the change disconnects.\n')
        out.write('set eco_spares {\n')
        for u in used:
            pins = ' '.join(f'{{{p} {cone.tcl_word(n)}}}' for p, n in sorted(u['pins'].items()))
            out.write(f'  {{{cone.tcl_word(u["spare"])} {{{pins}}}}}\n')
        out.write('}\nset eco_roots {\n')
        for r in patch['roots']:
            out.write(f'  {{{cone.tcl_word(r["inst"])} {r["pin"]} {cone.tcl_word(r["mapped_net"])}}}\n')
        for m in moves:
            out.write(f'  {{{cone.tcl_word(m["inst"])} {m["pin"]} {cone.tcl_word(m["net"])}}}\n')
        out.write('}\nset eco_retired {\n')
        for inst in sorted(retired):
            out.write(f'  {cone.tcl_word(inst)}\n')
        out.write('}\n')

    left = Counter()
    for name, spare in free.items():
        left[(spare['cluster'], spare['master'])] += 1
    json.dump({'patch': args.patch, 'layout': args.layout, 'used': used,
               'roots': [{'inst': r['inst'], 'pin': r['pin'], 'net': r['mapped_net'], 'old_net': r['old_net']}
                         for r in patch['roots']],
               'moved_loads': moves, 'retired': sorted(retired), 'dead': sorted(dead),
               'nets_changed': sorted(changed),
               'left': [{'cluster': list(c), 'kind': k, 'count': n} for (c, k), n in sorted(left.items())]},
              open(args.json, 'w'), indent=1)

    with open(args.report, 'w') as out:
        out.write(f'patch cells {len(patch["cells"])}, mapped onto spare kinds {len(gates) - len(buffers)}, '
                  f'fanout buffers {len(buffers)}, spares used {len(used)}\n')
        out.write('spares used by kind: ' + ', '.join(f'{k} {n}' for k, n in sorted(Counter(u['kind'] for u in used).items())) + '\n')
        stand = [u for u in used if u['kind'] != u['function']]
        out.write(f'stand-ins (another kind with inputs joined or tied low): {len(stand)}\n')
        dists = sorted(u['distance'] for u in used)
        out.write(f'distance from the gate\'s drivers and loads (um): median {dists[len(dists) // 2]:.0f}, '
                  f'max {dists[-1]:.0f}\n')
        out.write(f'half-perimeter wire of the patch\'s nets (um): {wire_before:.0f} at the nearest spares, '
                  f'{wire_after:.0f} after refinement\n')
        out.write(f'layout loads moved behind a fanout buffer {len(moves)}\n')
        out.write(f'old cone no longer read: {len(dead)} cells, of which {len(retired)} retired (outputs '
                  f'disconnected) and {len(dead) - len(retired)} left driving them\n')
        out.write(f'changed register inputs {len(patch["roots"])}, retired cells {len(retired)}, '
                  f'nets whose pins change {len(changed)}\n')
        out.write('\n%-34s %-16s %-16s %9s %9s %8s\n' % ('spare', 'kind', 'function', 'x_um', 'y_um', 'dist_um'))
        for u in sorted(used, key=lambda u: u['spare']):
            out.write('%-34s %-16s %-16s %9.2f %9.2f %8.0f\n' % (u['spare'], u['kind'], u['function'],
                                                             u['place'][0], u['place'][1], u['distance']))
        out.write('\nspares left per cluster\n')
        clusters = defaultdict(Counter)
        for name, spare in free.items():
            clusters[spare['cluster']][spare['master']] += 1
        for c in sorted(clusters):
            out.write(f'  cluster {c[0]}_{c[1]}: ' + ', '.join(f'{k[7:]} {n}' for k, n in sorted(clusters[c].items())) + '\n')
    print(open(args.report).read().split('\n\n')[0])


if __name__ == '__main__':
    main()
