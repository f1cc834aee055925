#!/usr/bin/env python3
# ============================================================================
# view_faults.py : view checks on damaged copies of the views
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def replace_once(text, old, new):
    if text.count(old) < 1:
        sys.exit(f"view_faults: the view no longer holds {old!r}, so the fault can't be made")
    return text.replace(old, new, 1)


# ============================================================================
# Damage
# ============================================================================

def lef_faults(views, out):
    good = read(os.path.join(views, "lufira_gcr.lef"))
    faults = {}

    pins, obstructions = good.split("  OBS\n", 1)
    corner = pins + "  OBS\n" + replace_once(obstructions, "    LAYER Metal2 ;\n",
                                             "    LAYER Metal2 ;\n      RECT 10 10 20 20 ;\n")
    faults["lef_corner_obs"] = (corner, "enters the south-west corner")

    top = replace_once(good, "  END\nEND lufira_gcr", "    LAYER TopMetal2 ;\n      RECT 400 400 500 500 ;\n  END\nEND lufira_gcr")
    faults["lef_topmetal2"] = (top, "OBS on TopMetal2")

    # core_clk one track north
    pin = re.search(r"  PIN core_clk\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", good, re.S)
    x1, y1, x2, y2 = (float(value) for value in pin.groups())
    moved = good[:pin.start(1)] + f"{x1:g} {y1 + 0.42:g} {x2:g} {y2 + 0.42:g}" + good[pin.end(4):]
    faults["lef_pin_moved"] = (moved, "pin core_clk: shapes differ")

    outline = re.sub(r"    LAYER OVERLAP ;\n      POLYGON [^;]*;\n", "", good)
    faults["lef_no_outline"] = (outline, "no OBS on the overlap layer")

    # The router's own abstract, as the views held it before
    faults["lef_router"] = (read(os.path.join(views, "lufira_gcr_router.lef")), "enters the south-west corner")

    paths = {}
    for name, (text, line) in faults.items():
        path = os.path.join(out, name + ".lef")
        write(path, text)
        paths[name] = (path, line)
    return paths


def sdc_faults(views, out):
    good = read(os.path.join(views, "lufira_gcr_func.sdc"))
    faults = {}

    # One register of a timing exception renamed
    cell = re.search(r"\[get_cells \{(u_reg_port\.req_level_q[^}]*)\}\]", good).group(1)
    faults["sdc_unmatched_cell"] = (replace_once(good, "{" + cell + "}", "{u_missing_flop}"), "while reading")

    # The video_valid setup budget 0.5 ns larger
    line = re.search(r"^set_output_delay (\S+) -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{video_valid\}\]$",
                     good, re.M)
    moved = line.group(0).replace(line.group(1), f"{float(line.group(1)) + 0.5:.4f}", 1)
    faults["sdc_budget_moved"] = (replace_once(good, line.group(0), moved), "port video_valid")

    lines = [line for line in good.splitlines(True)
             if not (line.startswith("set_input_delay") and "[get_ports {sample_en}]" in line)]
    faults["sdc_no_input_delay"] = ("".join(lines), "check_setup:")

    header, body = good.split("\n\n", 1)
    faults["sdc_outside_source"] = (header + "\n\nsource /opt/signoff/sdc.tcl\n" + body, "sources a file")

    paths = {}
    for name, (text, line) in faults.items():
        path = os.path.join(out, name + ".sdc")
        write(path, text)
        shutil.copy(os.path.join(views, "lufira_gcr_func.sdc.slack"), path + ".slack")
        paths[name] = (path, line)

    # Mode shift: the scan_out[3] setup budget 0.5 ns larger
    shift = read(os.path.join(views, "lufira_gcr_shift.sdc"))
    line = re.search(r"^set_output_delay (\S+) -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{scan_out\[3\]\}\]$",
                     shift, re.M)
    moved = line.group(0).replace(line.group(1), f"{float(line.group(1)) + 0.5:.4f}", 1)
    path = os.path.join(out, "sdc_shift_budget_moved.sdc")
    write(path, replace_once(shift, line.group(0), moved))
    shutil.copy(os.path.join(views, "lufira_gcr_shift.sdc.slack"), path + ".slack")
    paths["sdc_shift_budget_moved"] = (path, "port scan_out[3]")
    return paths


def fast_sdc_faults(views, out):
    """Damaged fast-grade SDCs, checked at the fast grade's core period."""
    paths = {}

    # The standard func SDC handed in as the fast grade's, as a session
    # without CORE_PERIOD_NS would write it
    path = os.path.join(out, "sdc_fast_standard_period.sdc")
    shutil.copy(os.path.join(views, "lufira_gcr_func.sdc"), path)
    shutil.copy(os.path.join(views, "lufira_gcr_func_fast.sdc.slack"), path + ".slack")
    paths["sdc_fast_standard_period"] = (path, "core period: core_clk period")

    # Mode shift: a crossing bounded by a core period, which shift holds none of
    good = read(os.path.join(views, "lufira_gcr_shift_fast.sdc"))
    text = good.rstrip("\n") + "\nset_max_delay -from [get_clocks {reg_clk}] -to [get_clocks {core_clk}] 5.5550\n"
    path = os.path.join(out, "sdc_fast_shift_bound.sdc")
    write(path, text)
    shutil.copy(os.path.join(views, "lufira_gcr_shift_fast.sdc.slack"), path + ".slack")
    paths["sdc_fast_shift_bound"] = (path, "core period: mode shift has a bound to core_clk")

    # The video_valid setup budget 0.5 ns larger
    good = read(os.path.join(views, "lufira_gcr_func_fast.sdc"))
    line = re.search(r"^set_output_delay (\S+) -clock \[get_clocks \{core_clk\}\] -max .*\[get_ports \{video_valid\}\]$",
                     good, re.M)
    moved = line.group(0).replace(line.group(1), f"{float(line.group(1)) + 0.5:.4f}", 1)
    path = os.path.join(out, "sdc_fast_budget_moved.sdc")
    write(path, replace_once(good, line.group(0), moved))
    shutil.copy(os.path.join(views, "lufira_gcr_func_fast.sdc.slack"), path + ".slack")
    paths["sdc_fast_budget_moved"] = (path, "port video_valid")
    return paths


def group_span(text, start):
    """End of the group whose opening brace follows start."""
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    sys.exit("view_faults: unbalanced group in a model")


def model_faults(models, out):
    """Damaged model sets: {name: ({(mode, corner): path}, line)}."""
    faults = {}

    # One scan output left out of the shift slow model
    good = read(models[("shift", "slow")])
    start = good.index('pin("scan_out[7]")')
    faults["model_missing_pin"] = ({("shift", "slow"): good[:start] + good[group_span(good, start):]},
                                   "pin scan_out[7] of the netlist is missing")

    # The setup and hold checks of one scan input left out of the shift slow model
    start = good.index('pin("scan_in[4]")')
    end = group_span(good, start)
    group = good[start:end]
    while "timing()" in group:
        at = group.index("timing()")
        group = group[:at] + group[group_span(group, at):]
    faults["model_no_check"] = ({("shift", "slow"): good[:start] + group + good[end:]},
                                "input scan_in[4] has no setup check")

    # The func slow model handed in as the shift slow one
    faults["model_wrong_mode"] = ({("shift", "slow"): read(models[("func", "slow")])},
                                  "library lufira_gcr_slow, expected lufira_gcr_shift_slow")

    # A shift fast model written with the slow corner loaded as well: the
    # slow model's delays under the fast model's name and nominal values
    fast = read(models[("shift", "fast")])
    header = {key: re.search(rf"^\s*{key}\s*:.*$", fast, re.M).group(0) for key in ("nom_voltage", "nom_temperature")}
    both = good.replace("library (lufira_gcr_shift_slow)", "library (lufira_gcr_shift_fast)", 1)
    for key, line in header.items():
        both = re.sub(rf"^\s*{key}\s*:.*$", line, both, count=1, flags=re.M)
    faults["model_fast_slow_delays"] = ({("shift", "fast"): both}, "shift: fast delay not below the slow one")

    paths = {}
    for name, (texts, line) in faults.items():
        damaged = dict(models)
        for key, text in texts.items():
            damaged[key] = os.path.join(out, f"{name}_{key[0]}_{key[1]}.lib")
            write(damaged[key], text)
        paths[name] = (damaged, line)
    return paths


def scan_faults(views, out):
    table = read(os.path.join(views, "lufira_gcr_scan.csv")).splitlines(True)
    netlist = os.path.join(views, "lufira_gcr.v")
    faults = {}

    # Two neighbours of chain 0 swapped, their order numbers kept
    swapped = list(table)
    rows = [index for index, line in enumerate(swapped) if line.startswith("0,")]
    first, second = rows[5], rows[6]
    a, b = swapped[first].split(","), swapped[second].split(",")
    a[2:4], b[2:4] = b[2:4], a[2:4]
    swapped[first], swapped[second] = ",".join(a), ",".join(b)
    faults["scan_swapped"] = ("".join(swapped), netlist, "scan input of")

    # One flop left out of chain 3
    gone = [index for index, line in enumerate(table) if line.startswith("3,")][10]
    dropped = [line for index, line in enumerate(table) if index != gone]
    faults["scan_dropped"] = ("".join(dropped), netlist, "in no chain")

    # The netlist with one scan input tied to the scan enable
    flop = table[[i for i, line in enumerate(table) if line.startswith("7,")][20]].split(",")[2]
    text = read(netlist)
    match = re.search(re.escape("\\" + flop) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        match = re.search(r"\b" + re.escape(flop) + r"\s*\((.*?)\);", text, re.S)
    body = re.sub(r"\.SCD\([^)]*\)", ".SCD(scan_en)", match.group(1))
    rewired = text[:match.start(1)] + body + text[match.end(1):]
    rewired_path = os.path.join(out, "scan_rewired.v")
    write(rewired_path, rewired)
    faults["scan_rewired"] = ("".join(table), rewired_path, "scan input of")

    paths = {}
    for name, (text, net_path, line) in faults.items():
        path = os.path.join(out, name + ".csv")
        write(path, text)
        paths[name] = (path, net_path, line)
    return paths


# ============================================================================
# Runs
# ============================================================================

def run(name, command, line, out):
    log = os.path.join(out, name + ".log")
    with open(log, "w") as handle:
        result = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    found = [text for text in read(log).splitlines() if text.startswith("FAIL") and line in text]
    if result.returncode == 1 and found:
        print(f"caught  {name}: {found[0][:160]}")
        return True
    print(f"MISSED  {name} (exit {result.returncode}, see {log})")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--check-lef", required=True)
    parser.add_argument("--check-sdc", required=True)
    parser.add_argument("--check-sdc-fast", required=True)
    parser.add_argument("--check-scan", required=True)
    parser.add_argument("--check-models", required=True)
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "LIB"))
    args = parser.parse_args()
    models = {(mode, corner): path for mode, corner, path in args.model}

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    caught = []

    for name, (path, line) in lef_faults(args.views, args.out).items():
        caught.append(run(name, f"{args.check_lef} --lef {shlex.quote(path)}", line, args.out))

    for name, (path, net_path, line) in scan_faults(args.views, args.out).items():
        command = f"{args.check_scan} --table {shlex.quote(path)} --netlist {shlex.quote(net_path)}"
        caught.append(run(name, command, line, args.out))

    for check, faults in ((args.check_sdc, sdc_faults), (args.check_sdc_fast, fast_sdc_faults)):
        for name, (path, line) in faults(args.views, args.out).items():
            command = (f"{check} --sdc {shlex.quote(path)} --slack {shlex.quote(path + '.slack')} "
                       f"--log {shlex.quote(os.path.join(args.out, name + '_timer.log'))}")
            caught.append(run(name, command, line, args.out))

    for name, (damaged, line) in model_faults(models, args.out).items():
        listed = " ".join(f"--model {mode} {corner} {shlex.quote(path)}" for (mode, corner), path in damaged.items())
        caught.append(run(name, f"{args.check_models} {listed}", line, args.out))

    print(f"VIEW FAULTS {'PASS' if all(caught) else 'FAIL'}: {sum(caught)} of {len(caught)} caught")
    return 0 if all(caught) else 1


if __name__ == "__main__":
    sys.exit(main())
