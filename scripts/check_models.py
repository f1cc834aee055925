#!/usr/bin/env python3
# ============================================================================
# check_models.py : the hand-off timing models read back, one mode at a time
# ============================================================================
"""Read back the Liberty models of the views, one for each mode and corner,
and check their form against the routed netlist and the hand-off SDCs:

* each file holds the library that its mode and corner name
  (lufira_gcr_<corner> for func, lufira_gcr_<mode>_<corner> otherwise) and
  one cell, lufira_gcr, with the corner's nominal voltage and temperature;
* the cell's pins are the netlist's ports, with the same directions;
* every output has a clock-to-output arc, and every input a setup check
  against a clock, except the clock ports and the ports that the mode's
  hand-off SDC holds by set_case_analysis;
* in each mode, every clock-to-output delay of the fast model lies below the
  slow model's at every index point that both tables share: a fast model
  written with the slow corner loaded as well carries the slow delays.

The timing itself is compared with the block's by make liberty-check.

Usage: check_models.py --netlist V [--sdc MODE SDC ...] --model MODE CORNER LIB [...]
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_models import lookup, read_model, shared_points  # noqa: E402

CELL = "lufira_gcr"
CORNERS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
DELAYS = ("cell_rise", "cell_fall")


def library_name(mode, corner):
    return f"{CELL}_{corner}" if mode == "func" else f"{CELL}_{mode}_{corner}"


def netlist_ports(path):
    """{port bit: direction} of the top module's declarations."""
    ports = {}
    text = open(path).read()
    start = text.find(f"module {CELL}")
    if start < 0:
        raise SystemExit(f"{path}: no module {CELL}")
    body = text[start:text.find("endmodule", start)]
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise SystemExit(f"{path}: no ports in module {CELL}")
    return ports


def held_ports(path):
    """Ports that an SDC holds by set_case_analysis."""
    held = set()
    for line in open(path):
        match = re.match(r"^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
        if match:
            held.update(match.group(1).split())
    return held


def read_form(path):
    """Library name, cells, nominal values and {pin: (direction, arcs)}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("{") != text.count("}"):
        raise ValueError("braces do not balance")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.eE+]+)\s*;", text, re.M)
        nominal[key] = float(match.group(1)) if match else None
    pins = {}
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        depth, position = 0, match.end() - 1
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    break
        group = text[match.end():position]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", group, re.M)
        arcs = set(re.findall(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", group))
        pins[match.group(1)] = (direction.group(1) if direction else None, arcs)
    return (library.group(1) if library else None), cells, nominal, pins


def check_model(mode, corner, path, ports, held):
    """FAIL lines of one model."""
    name = f"{mode} {corner}"
    try:
        library, cells, nominal, pins = read_form(path)
    except (OSError, ValueError) as error:
        return [f"{name}: {path}: {error}"]
    failures = []
    if library != library_name(mode, corner):
        failures.append(f"{name}: library {library}, expected {library_name(mode, corner)}")
    if cells != [CELL]:
        failures.append(f"{name}: cells {cells}, expected one cell {CELL}")
    voltage, temperature = CORNERS[corner]
    if nominal["nom_voltage"] != voltage or nominal["nom_temperature"] != temperature:
        failures.append(f"{name}: nominal {nominal['nom_voltage']} V {nominal['nom_temperature']} C, "
                        f"expected {voltage} V {temperature} C")
    for port in sorted(set(ports) - set(pins)):
        failures.append(f"{name}: pin {port} of the netlist is missing from the model")
    for pin in sorted(set(pins) - set(ports)):
        failures.append(f"{name}: pin {pin} of the model is no port of the netlist")
    clocks = {pin for pin, (_, arcs) in pins.items() if "min_pulse_width" in arcs or "minimum_period" in arcs}
    for pin in sorted(set(pins) & set(ports)):
        direction, arcs = pins[pin]
        if direction != ports[pin]:
            failures.append(f"{name}: pin {pin} is {direction} in the model, {ports[pin]} in the netlist")
        elif direction == "output" and not arcs & {"rising_edge", "falling_edge"}:
            failures.append(f"{name}: output {pin} has no clock-to-output arc")
        elif direction == "input" and pin not in clocks | held and not arcs & {"setup_rising", "setup_falling"}:
            failures.append(f"{name}: input {pin} has no setup check")
    return failures


def check_corners(mode, slow_path, fast_path):
    """FAIL lines where a fast delay is not below the slow one."""
    slow, fast = read_model(slow_path), read_model(fast_path)
    failures, count = [], 0
    for key in sorted(set(slow) & set(fast)):
        if key[2] not in DELAYS:
            continue
        count += 1
        points = shared_points(slow[key], fast[key])
        worst = max(lookup(fast[key], x, y) - lookup(slow[key], x, y) for x, y in points)
        if worst >= 0:
            failures.append(f"{mode}: fast delay not below the slow one: {key[0]} / {key[1]} / {key[2]} "
                            f"(fast - slow {worst:+.4f} ns)")
    if not count:
        failures.append(f"{mode}: the slow and fast models share no delay table")
    return failures, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "SDC"))
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "LIB"))
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    held = {mode: held_ports(path) for mode, path in args.sdc}
    failures = []
    models = {}
    for mode, corner, path in args.model:
        if corner not in CORNERS:
            raise SystemExit(f"unknown corner {corner}")
        models[(mode, corner)] = path
        found = check_model(mode, corner, path, ports, held.get(mode, set()))
        failures += found
        print(f"{'FAIL' if found else 'ok  '}  {mode:<6} {corner:<5} {path}: "
              f"{len(ports)} ports, held by case analysis {sorted(held.get(mode, set()))}")
    for mode in sorted({mode for mode, _ in models}):
        if (mode, "slow") in models and (mode, "fast") in models:
            found, count = check_corners(mode, models[(mode, "slow")], models[(mode, "fast")])
            failures += found
            print(f"{'FAIL' if found else 'ok  '}  {mode:<6} fast below slow in {count - len(found)} of {count} delay tables")
    for line in failures:
        print(f"FAIL {line}")
    print(f"MODEL CHECK {'FAIL (' + str(len(failures)) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
