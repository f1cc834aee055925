#!/usr/bin/env python3
# ============================================================================
# compare_liberty.py : port slacks of the block against its model
# ============================================================================
"""Compare the port slacks that compare_liberty.tcl wrote for the routed block
and for its Liberty model, one view (a mode at a corner) at a time.

Usage: compare_liberty.py --tolerance NS --corner NAME BLOCK MODEL [--corner ...]
NAME names the view in the report, as MODE_CORNER (func_slow, shift_fast).
"""
import argparse
import sys

CHECKS = ("setup", "hold")


class ReportError(Exception):
    pass


def read_report(path):
    """Ports, pairs and reset bounds of one report; every line must parse."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    ports, pairs, bounds = {}, {}, {}
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if line.startswith("#"):
            ended = ended or line.strip() == "# end"
            continue
        try:
            if words[0] == "port" and len(words) == 5:
                name, direction, setup, hold = words[1:]
                ports[name] = {
                    "direction": direction,
                    "setup": None if setup == "-" else float(setup),
                    "hold": None if hold == "-" else float(hold),
                }
            elif words[0] == "pair" and len(words) == 5:
                source, sink, delay, slack = words[1:]
                check = {"max": "setup", "min": "hold"}[delay]
                pairs[(source, sink, check)] = float(slack)
            elif words[0] == "bound" and len(words) == 3:
                bounds[words[1]] = float(words[2])
            else:
                raise ValueError
        except (ValueError, KeyError):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if not ports:
        raise ReportError(f"{path}: no port lines")
    return ports, pairs, bounds


def compare(corner, block_path, model_path, tolerance):
    """Print the corner's rows; return the failures and the worst difference."""
    print(f"corner {corner}")
    print(f"  block {block_path}")
    print(f"  model {model_path}")
    try:
        block_ports, block_pairs, bounds = read_report(block_path)
        model_ports, model_pairs, _ = read_report(model_path)
    except ReportError as error:
        print(f"FAIL    {corner}: {error}")
        return 1, None

    failures = 0
    worst = None
    rows = []
    for name in sorted(set(block_ports) | set(model_ports)):
        if name not in block_ports or name not in model_ports:
            side = "model" if name in block_ports else "block"
            print(f"FAIL    {corner} {name}: port missing from the {side} report")
            failures += 1
            continue
        if block_ports[name]["direction"] != model_ports[name]["direction"]:
            print(f"FAIL    {corner} {name}: direction differs")
            failures += 1
        for check in CHECKS:
            rows.append((f"{name} {check}", block_ports[name][check], model_ports[name][check]))
    for key in sorted(set(block_pairs) | set(model_pairs)):
        source, sink, check = key
        rows.append((f"{source}->{sink} {check}", block_pairs.get(key), model_pairs.get(key)))

    print(f"  {'item':<28} {'block ns':>10} {'model ns':>10} {'diff ns':>9}")
    for item, block, model in rows:
        if block is None and model is None:
            print(f"  {item:<28} {'-':>10} {'-':>10} {'':>9}  no path on either side")
            continue
        if block is None or model is None:
            side = "model" if block is None else "block"
            shown = [("-" if value is None else f"{value:.4f}") for value in (block, model)]
            print(f"  {item:<28} {shown[0]:>10} {shown[1]:>10}")
            print(f"FAIL    {corner} {item}: path only on the {side} side")
            failures += 1
            continue
        difference = model - block
        print(f"  {item:<28} {block:>10.4f} {model:>10.4f} {difference:>+9.4f}")
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (item, difference)
        if abs(difference) > tolerance:
            print(f"FAIL    {corner} {item}: model {model:.4f} ns, block {block:.4f} ns, "
                  f"difference {difference:+.4f} ns over {tolerance:.3f} ns")
            failures += 1

    for name, slack in sorted(bounds.items()):
        print(f"  note: {name} under the block's own one-period bound: {slack:.4f} ns")
    largest = sorted((row for row in rows if row[1] is not None and row[2] is not None),
                     key=lambda row: -abs(row[2] - row[1]))[:5]
    print("  largest: " + ", ".join(f"{item} {model - block:+.4f}" for item, block, model in largest))
    if worst:
        print(f"  worst difference at {corner}: {worst[1]:+.4f} ns ({worst[0]})")
    return failures, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--corner", nargs=3, action="append", required=True,
                        metavar=("NAME", "BLOCK", "MODEL"))
    arguments = parser.parse_args()

    failures = 0
    for corner, block, model in arguments.corner:
        count, _ = compare(corner, block, model, arguments.tolerance)
        failures += count
    print(f"LIBERTY CHECK {'FAIL (' + str(failures) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
