"""Functional ECO patch from two synthesized netlists and a routed netlist.

Compares the release's synthesized netlist with the patched RTL's, input by
input of every register, macro and output port, and finds those whose logic
changed. The fan-in cone of each changed input is taken from the patched
netlist, down to nets whose logic the routed netlist already has; the gates
above those nets are the patch. Written as JSON for the ECO's first stage
(eco/eco_patch.tcl), with a text summary.

Synthesis restructures logic far from a change, so nets are compared by
function, not by structure: each netlist is simulated on the same random
values of registers, macro outputs and input ports (WIDTH patterns in
parallel, with the Liberty's cell functions), and two nets are taken as
equal when they agree on every pattern. An input that differs has a
witness pattern; one that agrees on all is taken as unchanged, and the
equivalence proofs of the ECO's sign-off (equiv against the patched RTL's
netlist, and the own equivalence run) decide it. A net of the layout is
reused only if its value is not nearly constant, and only if it lies no
more than DEPTH_SLACK gate levels deeper than the patched netlist's net of
that value, so that the patch keeps the patched netlist's logic depth; of
several, the shallowest and the nearest to its driver is taken.

Usage: cone.py --old OLD.v --new NEW.v --layout ROUTED.v --lef A.lef ...
               --liberty CELLS.lib --json PATCH.json --report PATCH.txt
Fails (exit 1) on a netlist it can't read, a cell without a LEF view or a
function, a register present in only one netlist, a combinational loop, or
a patch net it can't resolve.
"""

import argparse
import json
import random
import re
import sys
from collections import Counter, defaultdict

sys.setrecursionlimit(1000000)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """MACRO name -> {pin: direction} from LEF files."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for raw in lef:
                line = raw.split('#')[0].strip()
                if not line:
                    continue
                words = line.split()
                if words[0] == 'MACRO':
                    macro = words[1]
                    cells[macro] = {}
                elif macro and words[0] == 'PIN':
                    pin = words[1]
                elif macro and pin and words[0] == 'DIRECTION':
                    cells[macro][pin] = words[1].upper()
                elif macro and words[0] == 'END' and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

NAME = r'(?:\\\S+|[A-Za-z_][\w$]*)'
INST_RE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(' + NAME + r')\s*\((.*?)\);', re.S | re.M)
CONN_RE = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
PORT_RE = re.compile(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(' + NAME + r')\s*;', re.M)


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


class Netlist:
    def __init__(self, path, lef):
        self.path = path
        text = open(path).read()
        body = text[text.index(');') + 2:] if 'module' in text else text
        self.inputs = set()
        self.outputs = set()
        for kind, msb, lsb, name in PORT_RE.findall(text):
            name = clean(name)
            bits = [name] if msb == '' else [f'{name}[{i}]' for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            (self.inputs if kind == 'input' else self.outputs).update(bits)
        if not self.inputs or not self.outputs:
            raise SystemExit(f'{path}: no ports read')
        self.cells = {}       # instance -> master
        self.conns = {}       # instance -> {pin: net}
        self.driver = {}      # net -> (instance, pin)
        self.loads = defaultdict(list)
        for master, inst, conns in INST_RE.findall(body):
            if master in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
                continue
            if master not in lef:
                raise SystemExit(f'{path}: cell {master} of {inst} has no LEF view')
            inst = clean(inst)
            pins = {}
            for pin, net in CONN_RE.findall(conns):
                net = net.strip()
                if net.startswith('{'):
                    bits = [clean(b) for b in net[1:-1].split(',')]
                    width = len(bits)
                    for i, bit in enumerate(bits):
                        pins[f'{pin}[{width - 1 - i}]'] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[inst] = master
            self.conns[inst] = pins
            views = lef[master]
            for pin, net in pins.items():
                base = pin if pin in views else pin.split('[')[0]
                direction = views.get(base)
                if direction is None:
                    raise SystemExit(f'{path}: {master} has no pin {base} ({inst})')
                if direction == 'OUTPUT':
                    if net in self.driver:
                        raise SystemExit(f'{path}: net {net} has two drivers')
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        if not self.cells:
            raise SystemExit(f'{path}: no cells read')


# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

SEQUENTIAL = re.compile(r'^sg13g2_(s?dfr\w*|dll\w*|dlh\w*|lgcp\w*|slgcp\w*)$')
PHYSICAL = re.compile(r'^sg13g2_(fill|decap|antennanp|tap)')
TRANSPARENT = re.compile(r'^sg13g2_(buf|dlygate\w*)_\d+$')
WIDTH = 1 << 18
MASK = (1 << WIDTH) - 1
RARE = 256
DEPTH_SLACK = 1


def read_functions(path):
    """cell -> {output pin: Python expression over input pins}."""
    text = open(path).read()
    cells = {}
    for m in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = m.group(1)
        depth = 0
        i = m.end() - 1
        while True:
            c = text[i]
            if c == '{':
                depth += 1
            elif c == '}':
                depth -= 1
                if depth == 0:
                    break
            i += 1
        body = text[m.end():i]
        outs = {}
        for pm in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', body):
            pin, attrs = pm.group(1), pm.group(2)
            if re.search(r'direction\s*:\s*"?output', attrs):
                fm = re.search(r'function\s*:\s*"([^"]*)"', attrs)
                if fm:
                    expr = fm.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    outs[pin] = compile(expr, name, 'eval')
        cells[name] = outs
    return cells


def is_macro(master):
    return master.startswith('RM_')


def is_state(master):
    return bool(SEQUENTIAL.match(master)) or is_macro(master)


def data_pins(master, pins):
    """Input pins of a register or macro that its next state reads."""
    if master.startswith('sg13g2_sdfr'):
        return [p for p in pins if p in ('D', 'RESET_B')]
    return [p for p in pins if p != 'CLK' and not p.endswith('_CLK')]


def register_name(inst):
    """A register by its RTL name (the synthesized instance name without the
    cell suffix), a macro or clock gate by its instance."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', inst)


def leaf_value(key):
    return random.Random(repr(key)).getrandbits(WIDTH)


def simulate(net_list, functions):
    """Value of every net, from random leaves."""
    values = {}
    active = set()

    def value(net):
        found = values.get(net)
        if found is not None:
            return found
        if net in active:
            raise SystemExit(f'{net_list.path}: combinational loop through {net}')
        active.add(net)
        result = compute(net)
        active.discard(net)
        values[net] = result
        return result

    def compute(net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in net_list.inputs:
            return leaf_value(('port', net))
        drv = net_list.driver.get(net)
        if drv is None:
            return 0
        inst, pin = drv
        master = net_list.cells[inst]
        if is_state(master):
            return leaf_value(('reg', register_name(inst), pin))
        expr = functions.get(master, {}).get(pin)
        if expr is None:
            raise SystemExit(f'{net_list.path}: no function for {master}.{pin}')
        env = {p: value(n) for p, n in net_list.conns[inst].items() if p != pin}
        return eval(expr, {}, env) & MASK

    for net in list(net_list.driver) + list(net_list.outputs):
        value(net)
    return values


def logic_depth(net_list):
    """Gate levels from the registers, macros and ports to each net, buffers
    and delay cells not counted."""
    depth = {}

    def level(net):
        found = depth.get(net)
        if found is not None:
            return found
        drv = net_list.driver.get(net)
        if drv is None:
            result = 0
        else:
            inst, pin = drv
            master = net_list.cells[inst]
            if is_state(master) or master.startswith('sg13g2_tie'):
                result = 0
            else:
                inputs = [n for p, n in net_list.conns[inst].items() if p != pin]
                deepest = max((level(n) for n in inputs), default=0)
                result = deepest if TRANSPARENT.match(master) else deepest + 1
        depth[net] = result
        return result

    for net in list(net_list.driver):
        level(net)
    return lambda net: depth.get(net, 0)


def endpoints(net_list):
    """(kind, name, pin) -> net for every register and macro data input and
    every output port."""
    points = {}
    for inst, master in net_list.cells.items():
        if is_state(master):
            for pin in data_pins(master, net_list.conns[inst]):
                points[('reg', register_name(inst), pin)] = net_list.conns[inst][pin]
    for port in net_list.outputs:
        points[('port', port, '')] = port
    return points


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

def tcl_word(text):
    text = str(text)
    if '{' in text or '}' in text or '\\' in text:
        raise SystemExit(f'name {text} can not be written as a Tcl word')
    return '{' + text + '}'


def tcl_ref(r):
    if 'new' in r:
        return f'new {tcl_word(r["new"])}'
    if 'const' in r:
        return f'const {r["const"]}'
    if 'port' in r:
        return f'port {tcl_word(r["port"])}'
    return f'pin {tcl_word(r["inst"])} {r["pin"]}'


def write_tcl(path, roots, cells, dead, args):
    with open(path, 'w') as out:
        out.write('# Generated by eco/cone.py; do not edit. The patch of the ECO:\n')
        out.write(f'# the cone of the changed register inputs of {args.new}\n')
        out.write(f'# above the nets that {args.layout} already has.\n')
        out.write('# eco_roots: {instance pin source}; a source is new NET, pin INSTANCE PIN,\n')
        out.write('# port NAME or const 0/1. eco_cells: {name master {{pin source} ...}}.\n')
        out.write('set eco_roots {\n')
        for r in roots:
            out.write(f'  {{{tcl_word(r["inst"])} {r["pin"]} {{{tcl_ref(r["net"])}}}}}\n')
        out.write('}\nset eco_cells {\n')
        for c in cells:
            pins = ' '.join(f'{{{p} {tcl_ref(r)}}}' for p, r in sorted(c['pins'].items()))
            out.write(f'  {{{tcl_word(c["name"])} {c["master"]} {{{pins}}}}}\n')
        out.write('}\nset eco_dead_estimate {\n')
        for d in dead:
            out.write(f'  {tcl_word(d)}\n')
        out.write('}\n')


def main():
    ap = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    ap.add_argument('--old', required=True)
    ap.add_argument('--new', required=True)
    ap.add_argument('--layout', required=True)
    ap.add_argument('--lef', nargs='+', required=True)
    ap.add_argument('--liberty', required=True)
    ap.add_argument('--json', required=True)
    ap.add_argument('--report', required=True)
    ap.add_argument('--tcl', required=True)
    ap.add_argument('--rectify', action='store_true',
                    help='keep each changed input\'s old logic and add a correction where one is found')
    args = ap.parse_args()

    lef = read_lef_pins(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, lef)
    new = Netlist(args.new, lef)
    lay = Netlist(args.layout, lef)
    old_val = simulate(old, functions)
    new_val = simulate(new, functions)
    lay_val = simulate(lay, functions)

    old_points = endpoints(old)
    new_points = endpoints(new)
    only_old = sorted(set(old_points) - set(new_points))
    only_new = sorted(set(new_points) - set(old_points))
    if only_old or only_new:
        raise SystemExit(f'register or port inputs in one netlist only: old {only_old[:5]} new {only_new[:5]}')

    def val(values, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        found = values.get(net)
        if found is None:
            return leaf_value(('port', net)) if net in lay.inputs or net in new.inputs else 0
        return found

    changed = sorted(p for p in new_points if val(new_val, new_points[p]) != val(old_val, old_points[p]))

    # The layout's registers must read the same inputs as the release's
    # synthesized netlist, or the comparison has no base.
    lay_points = endpoints(lay)
    base_miss = sorted(p for p in old_points if p in lay_points
                       and val(lay_val, lay_points[p]) != val(old_val, old_points[p])
                       and not p[1].startswith('scan_out'))
    if base_miss:
        raise SystemExit(f'the layout differs from the release netlist at {len(base_miss)} inputs: {base_miss[:5]}')

    # Nets of the layout by value, nearest to their source first: a driver's
    # own output before the buffers behind it.
    def buffer_depth(net):
        d = 0
        while net in lay.driver and TRANSPARENT.match(lay.cells[lay.driver[net][0]]):
            d += 1
            net = lay.conns[lay.driver[net][0]]['A']
        return d

    lay_depth = logic_depth(lay)
    new_depth = logic_depth(new)
    supply = {}
    for net in sorted(set(lay.driver) | lay.inputs):
        if net in lay.driver:
            master = lay.cells[lay.driver[net][0]]
            if PHYSICAL.match(master) or master.startswith('sg13g2_tie'):
                continue
        v = lay_val.get(net)
        if v is None:
            v = leaf_value(('port', net))
        count = bin(v).count('1')
        if count < RARE or count > WIDTH - RARE:
            continue
        rank = (lay_depth(net), net in lay.inputs, buffer_depth(net), net)
        if v not in supply or rank < supply[v][0]:
            supply[v] = (rank, net)

    # The patch: gates of the new netlist above nets that the layout supplies.
    gates = {}
    nets_new = set()

    def take(net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return
        if net in nets_new:
            return
        v = new_val.get(net)
        if v is None and net in new.inputs:
            v = leaf_value(('port', net))
        if v in supply and supply[v][0][0] <= new_depth(net) + DEPTH_SLACK:
            return
        drv = new.driver.get(net)
        if drv is None:
            raise SystemExit(f'patch net {net} has no driver and no match in the layout')
        inst, pin = drv
        master = new.cells[inst]
        if is_state(master):
            raise SystemExit(f'patch reaches register {inst} ({net}), which the layout lacks or drives otherwise')
        nets_new.add(net)
        gates[inst] = master
        for p, n in new.conns[inst].items():
            if p != pin:
                take(n)

    # Rectification: where the new input equals "X ? Y : old" for a net X of
    # the new netlist and a constant or a net Y of the layout, the old logic
    # stays and only X's cone and one correcting gate are new. X must cover
    # every pattern on which the input changed; the rarest such X is taken.
    corrections = {}
    if args.rectify:
        by_name_reg = defaultdict(list)
        for inst, master in lay.cells.items():
            if is_state(master):
                by_name_reg[register_name(inst)].append(inst)
        candidates = []
        for net in new.driver:
            master = new.cells[new.driver[net][0]]
            if is_state(master) or master.startswith('sg13g2_tie'):
                continue
            v = new_val.get(net)
            if v is None:
                continue
            candidates.append((v.bit_count(), new_depth(net), net, v))
        candidates.sort()
        supply_by_mask = {}

        # Where no single net selects the change, two nets of the input's own
        # cone in the new netlist may, one of them possibly inverted: the
        # rarest such pair that leaves a constant is taken.
        def pair_select(point, f_new, diff):
            cone_nets = []
            seen = set()
            stack = [new_points[point]]
            while stack and len(cone_nets) < 400:
                net = stack.pop()
                if net in seen or net not in new.driver:
                    continue
                seen.add(net)
                inst, pin = new.driver[net]
                if is_state(new.cells[inst]) or new.cells[inst].startswith('sg13g2_tie'):
                    continue
                if net != new_points[point]:
                    cone_nets.append(net)
                stack.extend(n for p, n in new.conns[inst].items() if p != pin)
            terms = []
            for net in cone_nets:
                v = new_val.get(net)
                if v is None:
                    continue
                terms.append((net, False, v))
                terms.append((net, True, ~v & MASK))
            terms = [t for t in terms if not diff & ~t[2]]
            best = None
            for i, (a, a_inv, va) in enumerate(terms):
                for b, b_inv, vb in terms[i + 1:]:
                    if a == b:
                        continue
                    x = va & vb
                    if diff & ~x:
                        continue
                    if not f_new & x:
                        y = {'const': 0}
                    elif not ~f_new & x & MASK:
                        y = {'const': 1}
                    else:
                        continue
                    count = x.bit_count()
                    if best is None or count < best[0]:
                        best = (count, ((a, a_inv), (b, b_inv)), y)
            if best is None:
                return None
            return (best[1], best[2])

        for point in changed:
            kind, name, pin = point
            f_new = val(new_val, new_points[point])
            diff = f_new ^ val(old_val, old_points[point])
            need = diff.bit_count()
            found = None
            for count, _, net, x in candidates:
                if count < need or diff & ~x:
                    continue
                if count > 64 * need:
                    break
                if not f_new & x:
                    found = (net, {'const': 0})
                elif not ~f_new & x & MASK:
                    found = (net, {'const': 1})
                elif len(supply_by_mask) < 16 or net in supply_by_mask:
                    # layout nets by their values under x, hashed to save memory
                    if net not in supply_by_mask:
                        table = defaultdict(list)
                        for v, (_, s) in supply.items():
                            table[hash(v & x)].append((v, s))
                        supply_by_mask[net] = table
                    want = f_new & x
                    for v, s in supply_by_mask[net].get(hash(want), []):
                        if v & x == want:
                            found = (net, {'layout': s})
                            break
                if found:
                    break
            if not found:
                found = pair_select(point, f_new, diff)
            if found and len(by_name_reg.get(name, [])) == 1:
                corrections[point] = found
        for point in changed:
            if point in corrections:
                x_net = corrections[point][0]
                for net in ([term[0] for term in x_net] if isinstance(x_net, tuple) else [x_net]):
                    take(net)
            else:
                take(new_points[point])
    else:
        for point in changed:
            take(new_points[point])

    def ref(net):
        if net in ("1'b0", "1'h0"):
            return {'const': 0}
        if net in ("1'b1", "1'h1"):
            return {'const': 1}
        if net in nets_new:
            return {'new': net}
        v = new_val.get(net)
        if v is None:
            v = leaf_value(('port', net))
        target = supply[v][1]
        if target in lay.inputs:
            return {'port': target}
        inst, pin = lay.driver[target]
        return {'inst': inst, 'pin': pin, 'net': target}

    def layout_ref(net):
        if net in lay.inputs:
            return {'port': net}
        inst, pin = lay.driver[net]
        return {'inst': inst, 'pin': pin, 'net': net}

    cells = []
    correction_out = {}
    for k, point in enumerate(sorted(corrections)):
        x_net, y = corrections[point]
        name = f'rectify_{k}'
        out = f'{name}_out'
        nets_new.add(out)
        if isinstance(x_net, tuple):
            # the select of a pair: AND of the two terms, either inverted
            (a, a_inv), (b, b_inv) = x_net
            select = f'{name}_select'
            nets_new.add(select)
            if not a_inv and not b_inv:
                master, pins = 'sg13g2_and2_1', {'A': ref(a), 'B': ref(b), 'X': {'new': select}}
            elif a_inv and b_inv:
                master, pins = 'sg13g2_nor2_1', {'A': ref(a), 'B': ref(b), 'Y': {'new': select}}
            elif a_inv:
                master, pins = 'sg13g2_nor2b_1', {'A': ref(a), 'B_N': ref(b), 'Y': {'new': select}}
            else:
                master, pins = 'sg13g2_nor2b_1', {'A': ref(b), 'B_N': ref(a), 'Y': {'new': select}}
            cells.append({'name': f'{name}_select', 'master': master, 'pins': pins})
            x_net = select
        correction_out[point] = out
        inst = by_name_reg[point[1]][0]
        old_ref = layout_ref(lay.conns[inst][point[2]])
        if y == {'const': 0}:
            cells.append({'name': name, 'master': 'sg13g2_nor2b_1',
                          'pins': {'A': ref(x_net), 'B_N': old_ref, 'Y': {'new': out}}})
        elif y == {'const': 1}:
            cells.append({'name': name, 'master': 'sg13g2_or2_1',
                          'pins': {'A': ref(x_net), 'B': old_ref, 'X': {'new': out}}})
        else:
            cells.append({'name': name, 'master': 'sg13g2_mux2_1',
                          'pins': {'S': ref(x_net), 'A1': layout_ref(y['layout']), 'A0': old_ref,
                                   'X': {'new': out}}})
    for inst in sorted(gates):
        cells.append({'name': inst, 'master': gates[inst],
                      'pins': {p: ref(n) for p, n in sorted(new.conns[inst].items())}})

    by_name = defaultdict(list)
    for inst, master in lay.cells.items():
        if is_state(master):
            by_name[register_name(inst)].append(inst)
    roots = []
    for kind, name, pin in changed:
        if kind == 'port':
            raise SystemExit(f'output port {name} changed: this script moves register and macro inputs only')
        found = by_name.get(name, [])
        if len(found) != 1:
            raise SystemExit(f'register {name}: {len(found)} instances in the layout')
        source = ({'new': correction_out[(kind, name, pin)]} if (kind, name, pin) in correction_out
                  else ref(new_points[(kind, name, pin)]))
        roots.append({'register': name, 'inst': found[0], 'pin': pin,
                      'net': source,
                      'old_net': lay.conns[found[0]].get(pin)})

    # The old cone: layout gates that only the moved inputs read, once they
    # are moved and the patch's reused nets keep their drivers. The first
    # stage sweeps dead gates by query; this is the estimate before the run.
    reused = set()
    for c in cells:
        for r in c['pins'].values():
            if 'net' in r:
                reused.add(r['net'])
    for r in roots:
        if 'net' in r['net']:
            reused.add(r['net']['net'])
    moved = {(r['inst'], r['pin']) for r in roots}
    dead = set()
    frontier = [r['old_net'] for r in roots]
    while frontier:
        net = frontier.pop()
        if net in reused or net in lay.outputs or net not in lay.driver:
            continue
        inst, _ = lay.driver[net]
        master = lay.cells[inst]
        if inst in dead or is_state(master) or master.startswith('sg13g2_tie'):
            continue
        outs = [n for p, n in lay.conns[inst].items() if lef[master].get(p) == 'OUTPUT']
        alive = False
        for o in outs:
            if o in reused or o in lay.outputs:
                alive = True
            for li, lp in lay.loads.get(o, []):
                if (li, lp) in moved or li in dead or PHYSICAL.match(lay.cells[li]):
                    continue
                alive = True
        if alive:
            continue
        dead.add(inst)
        for p, n in lay.conns[inst].items():
            if lef[master].get(p) != 'OUTPUT':
                frontier.append(n)

    # Nets whose pins the patch changes: its own nets, the layout nets that
    # it reads, the nets that the moved inputs leave, and the inputs of the
    # dead gates (nets_rerouted before the router moves any neighbour).
    changed_nets = set(nets_new) | reused | {r['old_net'] for r in roots}
    for inst in dead:
        master = lay.cells[inst]
        for p, n in lay.conns[inst].items():
            changed_nets.add(n)
    changed_nets -= {"1'b0", "1'b1", "1'h0", "1'h1"}

    json.dump({'old': args.old, 'new': args.new, 'layout': args.layout, 'width': WIDTH,
               'rectified': len(corrections),
               'roots': roots, 'cells': cells, 'dead_estimate': sorted(dead),
               'nets_estimate': len(changed_nets)},
              open(args.json, 'w'), indent=1, sort_keys=True)

    write_tcl(args.tcl, roots, cells, sorted(dead), args)

    with open(args.report, 'w') as out:
        out.write(f'netlists: old {args.old} ({len(old.cells)} cells), new {args.new} ({len(new.cells)} cells), '
                  f'layout {args.layout} ({len(lay.cells)} cells)\n')
        out.write(f'patterns: {WIDTH}; inputs compared (registers, macros, output ports): {len(new_points)}\n')
        out.write(f'changed inputs: {len(changed)}\n')
        for kind, name, pin in changed:
            witness = (val(new_val, new_points[(kind, name, pin)]) ^ val(old_val, old_points[(kind, name, pin)]))
            out.write(f'  {kind} {name} {pin}: differs in {bin(witness).count("1")} of {WIDTH} patterns\n')
        if args.rectify:
            out.write(f'inputs kept with a correcting gate: {len(corrections)} of {len(changed)}\n')
        out.write(f'patch cells (cells_added before placement repair): {len(cells)}\n')
        for master, count in sorted(Counter(c["master"] for c in cells).items()):
            out.write(f'  {master} {count}\n')
        sources = Counter()
        for c in cells:
            for r in c['pins'].values():
                sources[next(iter(sorted(r)))] += 1
        out.write('patch pins by source: ' + ', '.join(f'{k} {v}' for k, v in sorted(sources.items())) + '\n')
        out.write(f'layout nets reused: {len(reused)}\n')
        out.write(f'nets whose pins change (nets_rerouted estimate): {len(changed_nets)}\n')
        out.write(f'old cone left dead (cells_removed estimate): {len(dead)}\n')
        for master, count in sorted(Counter(lay.cells[i] for i in dead).items()):
            out.write(f'  {master} {count}\n')
    print(open(args.report).read(), end='')


if __name__ == '__main__':
    main()
