#!/usr/bin/env python3
# ============================================================================
# spare_clock_fault.py : spare flop clock traces on damaged netlists
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOP_RE = re.compile(r'^\s*sg13g2_sdfrbpq_1\s+(spare_\d+_\d+_sg13g2_sdfrbpq_1_\d+)\s*\((.*?)\);', re.S | re.M)
CLK_RE = re.compile(r'\.CLK\(\s*([^()]*?)\s*\)')


def move_clock(text, flop, net):
    """The netlist with the flop's CLK on another net, and the net it left."""
    for m in FLOP_RE.finditer(text):
        if m.group(1) != flop:
            continue
        pins = CLK_RE.search(m.group(2))
        if not pins:
            raise SystemExit(f'{flop} has no CLK connection')
        start = m.start(2) + pins.start(1)
        end = m.start(2) + pins.end(1)
        return text[:start] + net + text[end:], pins.group(1)
    raise SystemExit(f'{flop} not found')


def add_cells(text, wires, cells):
    first_wire = re.search(r'^ *wire\s', text, re.M)
    if not first_wire:
        raise SystemExit('no wire declarations to add to')
    end = text.rindex('endmodule')
    text = text[:end] + ''.join(f' {cell}\n' for cell in cells) + text[end:]
    declared = ''.join(f' wire {wire};\n' for wire in wires)
    return text[:first_wire.start()] + declared + text[first_wire.start():]


def damage(text, case, flop):
    if case == 'cut':
        text, _ = move_clock(text, flop, 'fault_clk_cut')
        return add_cells(text, ['fault_clk_cut'], [])
    if case == 'loop':
        text, _ = move_clock(text, flop, 'fault_clk_loop_0')
        return add_cells(text, ['fault_clk_loop_0', 'fault_clk_loop_1'], [
            'sg13g2_inv_4 clkbuf_fault_loop_0 (.A(fault_clk_loop_1), .Y(fault_clk_loop_0));',
            'sg13g2_inv_4 clkbuf_fault_loop_1 (.A(fault_clk_loop_0), .Y(fault_clk_loop_1));'])
    text, old = move_clock(text, flop, 'fault_clk_mux')
    return add_cells(text, ['fault_clk_mux'], [
        f'sg13g2_mux2_1 clkbuf_fault_mux (.A0({old}), .A1({old}), .S(scan_mode), .X(fault_clk_mux));'])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('results', help='flow results folder with 6_final.v and 6_final.def')
    parser.add_argument('out', help='folder for the damaged netlists and their runs')
    args = parser.parse_args()

    text = open(os.path.join(args.results, '6_final.v')).read()
    flops = [m.group(1) for m in FLOP_RE.finditer(text)]
    cases = {'cut': 'has no driver', 'loop': 'loops back', 'kind': 'neither a clock-tree buffer'}
    if len(flops) < len(cases):
        print(f'MISSED  spare clock faults: {len(flops)} spare flops in {args.results}, {len(cases)} needed')
        return 1

    # Each case damages its own flop, so that the message must name the right one.
    status = 0
    for (case, want), flop in zip(cases.items(), flops):
        folder = os.path.abspath(os.path.join(args.out, case))
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, '6_final.v'), 'w') as out:
            out.write(damage(text, case, flop))
        def_link = os.path.join(folder, '6_final.def')
        if os.path.lexists(def_link):
            os.remove(def_link)
        os.symlink(os.path.abspath(os.path.join(args.results, '6_final.def')), def_link)

        # A table from an earlier run must be gone once the mapping stops.
        table = os.path.join(folder, 'map', 'table.txt')
        os.makedirs(os.path.dirname(table), exist_ok=True)
        with open(table, 'w') as out:
            out.write('earlier table\n')

        log_path = os.path.join(folder, 'map', 'spare_map.log')
        if os.path.exists(log_path):
            os.remove(log_path)
        run = subprocess.run(['make', '-C', ROOT, '--no-print-directory', 'eco-spares-map',
                              f'SPARES_MAP_RESULTS={folder}', f'SPARES_MAP_DIR={folder}/map'],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log = open(log_path).read() if os.path.exists(log_path) else run.stdout
        last = log.strip().splitlines()[-1] if log.strip() else ''
        if run.returncode == 0:
            print(f'MISSED  spare clock fault {case}: the mapping passed on {flop}')
            status = 1
        elif flop not in log or want not in log:
            print(f'MISSED  spare clock fault {case}: failed without naming {flop} ({want})')
            print('\n'.join(log.strip().splitlines()[-3:]))
            status = 1
        elif os.path.exists(table):
            print(f'MISSED  spare clock fault {case}: stopped but left {table}')
            status = 1
        else:
            print(f'caught  spare clock fault {case}: {last[:160]}')
    return status


if __name__ == '__main__':
    sys.exit(main())
