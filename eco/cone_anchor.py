# ============================================================================
# cone_anchor.py : an ECO cone named by registers, not layout nets
# ============================================================================

"""Rewrites a patch of eco/cone.py so that another layout of the same RTL can
read it. Combinational instances and nets are renamed by every synthesis
run, while registers and ports keep their names, so each layout net that the
patch reads becomes an anchor: the register output or port itself where
that is what drives it, or else the registers and ports nearest to its
driver in its fan-in and in its fan-out, with their distance in gates.
eco/spare_map.py --anchored places such an anchor at the weighted centroid
of those registers in the layout that it maps onto.
"""

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone  # noqa: E402

# Gate levels searched on either side of a net before the side is given up.
LEVEL_LIMIT = 12


def is_register(master):
    return cone.is_state(master) and not master.startswith(('sg13g2_lgcp', 'sg13g2_slgcp'))


def direction(lef, master, pin):
    return lef[master].get(pin, lef[master].get(pin.split('[')[0]))


# ----------------------------------------------------------------------------
# Nearest registers
# ----------------------------------------------------------------------------

def nearest_fanin(lay, lef, net):
    """(gates from the registers to the net, registers and ports there)."""
    frontier = {net}
    seen = {net}
    for level in range(LEVEL_LIMIT + 1):
        found = set()
        following = set()
        for name in frontier:
            if name in lay.inputs:
                found.add(('port', name))
                continue
            if name not in lay.driver:
                continue
            inst, _ = lay.driver[name]
            master = lay.cells[inst]
            if is_register(master):
                found.add(('register', cone.register_name(inst)))
                continue
            if cone.is_state(master) or master.startswith('sg13g2_tie'):
                continue
            for pin, other in lay.conns[inst].items():
                if direction(lef, master, pin) != 'OUTPUT' and other not in seen:
                    seen.add(other)
                    following.add(other)
        if found:
            return level, sorted(found)
        frontier = following
    return None, []


def nearest_fanout(lay, lef, net):
    """(gates from the net's driver to the registers, registers and ports
    there)."""
    frontier = {net}
    seen = {net}
    for level in range(1, LEVEL_LIMIT + 2):
        found = set()
        following = set()
        for name in frontier:
            if name in lay.outputs:
                found.add(('port', name))
            for inst, pin in lay.loads.get(name, []):
                master = lay.cells[inst]
                if cone.PHYSICAL.match(master):
                    continue
                if is_register(master):
                    if pin in cone.data_pins(master, lay.conns[inst]):
                        found.add(('register', cone.register_name(inst)))
                    continue
                if cone.is_state(master):
                    continue
                for out_pin, other in lay.conns[inst].items():
                    if direction(lef, master, out_pin) == 'OUTPUT' and other not in seen:
                        seen.add(other)
                        following.add(other)
        if found:
            return level, sorted(found)
        frontier = following
    return None, []


def side(level, found):
    return {'gates': level, 'members': [{kind: name} for kind, name in found]}


# ----------------------------------------------------------------------------
# Places in a layout
# ----------------------------------------------------------------------------

def register_places(lay, places):
    """RTL register name -> place, for the registers and macros of a layout."""
    return {cone.register_name(inst): places[inst] for inst, master in lay.cells.items()
            if is_register(master) and inst in places}


def centroid(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def anchor_place(anchor, registers, ports):
    """Place of an anchor's net, or the names that the layout lacks.

    The driver lies between its fan-in and fan-out registers, nearer to
    the side with fewer gates, so the two centroids are weighted by the
    other side's distance in gates."""
    missing = []

    def where(member):
        if 'register' in member:
            found = registers.get(member['register'])
        else:
            found = ports.get(member['port'])
        if found is None:
            missing.append(member.get('register') or member.get('port'))
        return found

    if 'fanin' not in anchor and 'fanout' not in anchor:
        found = where(anchor)
        return found, missing
    sides = []
    for key in ('fanin', 'fanout'):
        if key in anchor:
            points = [where(m) for m in anchor[key]['members']]
            if None not in points:
                sides.append((centroid(points), anchor[key]['gates']))
    if missing:
        return None, missing
    if len(sides) == 1:
        return sides[0][0], missing
    (fanin, in_gates), (fanout, out_gates) = sides
    share = in_gates / (in_gates + out_gates)
    return (fanin[0] + (fanout[0] - fanin[0]) * share, fanin[1] + (fanout[1] - fanin[1]) * share), missing


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    ap = argparse.ArgumentParser(description='An ECO cone with its layout nets as register anchors.')
    ap.add_argument('--patch', required=True)
    ap.add_argument('--layout', required=True)
    ap.add_argument('--def', dest='def_path', required=True)
    ap.add_argument('--lef', nargs='+', required=True)
    ap.add_argument('--release', required=True)
    ap.add_argument('--base', required=True)
    ap.add_argument('--out', required=True)
    args = ap.parse_args()

    lef = cone.read_lef_pins(args.lef)
    lay = cone.Netlist(args.layout, lef)
    # spare_map imports this module, so its DEF reader is imported here.
    from spare_map import read_places
    places, ports = read_places(args.def_path)
    patch = json.load(open(args.patch))

    # roots: the register inputs that the patch drives
    roots = []
    moved = set()
    for root in patch['roots']:
        inst = root['inst']
        if inst not in lay.cells or not is_register(lay.cells[inst]):
            raise SystemExit(f'root {inst} is not a register of {args.layout}')
        if 'new' not in root['net']:
            raise SystemExit(f'root {inst}/{root["pin"]} is not driven by the patch')
        moved.add((inst, root['pin']))
        roots.append({'register': cone.register_name(inst), 'pin': root['pin'], 'net': root['net']})

    # anchors, one for each layout net or port that the patch reads
    anchors = {}

    def anchor_of(ref):
        if 'new' in ref or 'const' in ref:
            return ref
        net = ref['port'] if 'port' in ref else ref['net']
        if net in anchors:
            return {'anchor': anchors[net]['id']}
        anchor = {'id': f'a{len(anchors)}', 'layout_net': net}
        if 'port' in ref:
            if net not in lay.inputs:
                raise SystemExit(f'port {net} is not an input of {args.layout}')
            anchor['port'] = net
        else:
            inst, pin = lay.driver.get(net, (None, None))
            if inst is None or (inst, pin) != (ref['inst'], ref['pin']):
                raise SystemExit(f'net {net} is not driven by {ref["inst"]}/{ref["pin"]} in {args.layout}')
            if inst not in places:
                raise SystemExit(f'{inst} is not placed in {args.def_path}')
            anchor['driver'] = inst
            if is_register(lay.cells[inst]):
                anchor['register'] = cone.register_name(inst)
                anchor['pin'] = pin
            else:
                in_level, in_found = nearest_fanin(lay, lef, net)
                out_level, out_found = nearest_fanout(lay, lef, net)
                if not in_found and not out_found:
                    raise SystemExit(f'net {net} reaches no register or port within {LEVEL_LIMIT} gates')
                if in_found:
                    anchor['fanin'] = side(in_level, in_found)
                if out_found:
                    anchor['fanout'] = side(out_level, out_found)

                # The net's other loads count against the fanout limit on
                # another layout, whose net of the same value is not known.
                anchor['loads'] = sum(1 for load, load_pin in lay.loads.get(net, [])
                                      if (load, load_pin) not in moved and not cone.PHYSICAL.match(lay.cells[load]))
        anchors[net] = anchor
        return {'anchor': anchor['id']}

    cells = []
    for cell in patch['cells']:
        pins = {pin: anchor_of(ref) for pin, ref in sorted(cell['pins'].items())}
        cells.append({'name': cell['name'], 'master': cell['master'], 'pins': pins})

    # anchors placed on the source layout against their own drivers
    registers = register_places(lay, places)
    errors = []
    for anchor in anchors.values():
        driver = anchor.pop('driver', None)
        where, missing = anchor_place(anchor, registers, ports)
        if missing:
            raise SystemExit(f'anchor {anchor["id"]}: {missing[:3]} not placed in {args.def_path}')
        if driver and ('fanin' in anchor or 'fanout' in anchor):
            errors.append(math.dist(where, places[driver]))
    errors.sort()

    command = ' '.join(['python3', 'eco/cone_anchor.py'] + sys.argv[1:])
    exact = sum(1 for a in anchors.values() if 'fanin' not in a and 'fanout' not in a)
    # one entry a line, so that a new cone reads as a short difference
    head = {'generated': f'by eco/cone_anchor.py from release {args.base}\'s layout, do not edit; '
                         f'regenerate in a build of that layout with: {command}',
            'release': args.release,
            'source': {'patch': args.patch, 'layout': args.layout, 'layout_release': args.base}}
    groups = {'cells': cells, 'roots': roots, 'anchors': sorted(anchors.values(), key=lambda a: int(a['id'][1:]))}
    with open(args.out, 'w') as out:
        out.write('{\n')
        for key, value in head.items():
            out.write(f' {json.dumps(key)}: {json.dumps(value)},\n')
        for number, (key, entries) in enumerate(groups.items()):
            out.write(f' {json.dumps(key)}: [\n')
            out.write(',\n'.join(f'  {json.dumps(entry)}' for entry in entries))
            out.write('\n ]' + (',\n' if number < len(groups) - 1 else '\n'))
        out.write('}\n')
    print(f'cone of release {args.release}: {len(cells)} cells, {len(roots)} register inputs, '
          f'{len(anchors)} anchors ({exact} register outputs or ports, '
          f'{len(anchors) - exact} by their nearest registers)')
    if errors:
        print(f'anchors by nearest registers on {args.layout}, distance from their own drivers (um): '
              f'median {errors[len(errors) // 2]:.0f}, max {errors[-1]:.0f}')


if __name__ == '__main__':
    main()
