#!/usr/bin/env python3
# ============================================================================
# check_flow.py : routed layout's reports against CI's bars
# ============================================================================

import argparse
import fnmatch
import json
import pathlib
import re
import sys

DESIGN = "lufira_gcr"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# ============================================================================
# Readers
# ============================================================================


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# The flow's metrics files repeat keys, and the last value is the stage's own.
def read_metrics(path):
    pairs = json.loads(read_text(path), object_pairs_hook=list)
    return {key: value for key, value in pairs}


def drc_count(route_metrics, drc_report):
    key = "detailedroute__route__drc_errors"
    if key not in route_metrics:
        raise Unreadable(f"no {key} in the detailed route metrics")
    listed = len(re.findall(r"^\s*violation type:", read_text(drc_report), re.M))
    return max(int(route_metrics[key]), listed)


# Overflow that the global router leaves, from its final congestion table.
def overflow(global_route_log):
    text = read_text(global_route_log)
    tables = text.split("Final congestion report:")
    if len(tables) < 2:
        raise Unreadable(f"no final congestion report in {global_route_log}")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", tables[-1], re.M)
    if not total:
        raise Unreadable(f"no total line in the congestion report of {global_route_log}")
    return int(total.group(3))


# An ECO routes incrementally, so no stage prints a congestion table. Its
# violations are the last count of each detailed route and the DRC report's
# entries; overflow is each warning of overflow that the incremental global
# route added and could not mend (GRT-1288, GRT-0232).
def eco_routing(logs, drc_report):
    if not drc_report:
        raise Unreadable("--eco-route-logs needs --eco-drc")
    drc = len(re.findall(r"^\s*violation type:", read_text(drc_report), re.M))
    added = 0
    for log in logs:
        text = read_text(log)
        counts = re.findall(r"Number of violations = (\d+)", text)
        if not counts:
            raise Unreadable(f"no detailed route count in {log}")
        drc = max(drc, int(counts[-1]))
        added += len(re.findall(r"GRT-(?:1288|0232)", text))
    return drc, added


# Nets with two or more connections and no routed wire, from the final DEF.
def unrouted_nets(def_path):
    text = read_text(def_path)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        raise Unreadable(f"no NETS section in {def_path}")
    missing = []
    for entry in text[start.end():end].split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        terminals = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry.split("+")[0]))
        if terminals >= 2 and not re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", entry):
            missing.append(name.group(1))
    return missing


def timing(report_path, corner):
    text = read_text(report_path)
    if "timing report done" not in text:
        raise Unreadable(f"{report_path} ends early")
    figures = {}
    for label, pattern in [
        ("setup_ws", r"^worst slack max (\S+)"),
        ("setup_tns", r"^tns max (\S+)"),
        ("hold_ws", r"^worst slack min (\S+)"),
        ("hold_tns", r"^tns min (\S+)"),
    ]:
        found = re.search(pattern, text, re.M)
        if not found:
            raise Unreadable(f"no '{pattern[1:-5]}' in {report_path}")
        figures[label] = float(found.group(1))
    unconstrained = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
    figures["unconstrained"] = int(unconstrained.group(1)) if unconstrained else 0
    figures["corner"] = corner
    return figures


# ============================================================================
# Pending list
# ============================================================================


def pending_keys(path):
    keys = []
    if not pathlib.Path(path).exists():
        return keys
    for line in read_text(path).splitlines():
        line = line.split("#")[0].strip()
        if line:
            keys.append(line.split()[0])
    return keys


def is_pending(keys, check, item):
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(DESIGN, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]):
            return key
    return None


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the flow's results folder")
    parser.add_argument("--logs", required=True, help="the flow's logs folder")
    parser.add_argument("--reports", required=True, help="the flow's reports folder")
    parser.add_argument("--timing", nargs=2, action="append", metavar=("CORNER", "REPORT"), required=True,
                        help="a timing report of final_timing.tcl and its corner")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--eco-route-logs", nargs="+",
                        help="an ECO's routing stage logs, read in place of the flow's route metrics and congestion report")
    parser.add_argument("--eco-drc", help="the DRC report of an ECO's last detailed route")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    faults = []
    try:
        if args.eco_route_logs:
            drc, congestion = eco_routing(args.eco_route_logs, args.eco_drc)
        else:
            drc = drc_count(read_metrics(f"{args.logs}/5_2_route.json"), f"{args.reports}/5_route_drc.rpt")
            congestion = overflow(f"{args.logs}/5_1_grt.log")
        unrouted = unrouted_nets(f"{args.results}/6_final.def")
        finish = read_metrics(f"{args.logs}/6_report.json")
        cell_area = finish["finish__design__instance__area"] - finish.get(
            "finish__design__instance__area__class:fill_cell", 0.0)
        corners = [timing(report, corner) for corner, report in args.timing]
    except (Unreadable, KeyError, ValueError) as error:
        print(f"FLOW FAIL: {error}")
        return 1

    # Router faults
    if drc:
        faults.append(("routing", "drc", f"{drc} DRC violations after detailed routing"))
    if unrouted:
        faults.append(("routing", "unrouted", f"{len(unrouted)} unrouted nets, such as {unrouted[0]}"))
    if congestion:
        faults.append(("routing", "overflow", f"global route overflow {congestion}"))

    # Timing by corner
    for figures in corners:
        scene = f"func/{CORNERS.get(figures['corner'], figures['corner'])}"
        if figures["setup_ws"] < 0:
            faults.append(("slack", f"setup/{scene}", f"setup WNS {figures['setup_ws']:.3f} ns at {scene}"))
        if figures["hold_ws"] < 0:
            faults.append(("slack", f"hold/{scene}", f"hold WNS {figures['hold_ws']:.3f} ns at {scene}"))
        if figures["unconstrained"]:
            faults.append(("constrained", scene, f"{figures['unconstrained']} unconstrained endpoints at {scene}"))

    slow = next((figures for figures in corners if figures["corner"] == "slow"), corners[0])
    hold = min(figures["hold_ws"] for figures in corners)
    print(f"FLOW FIGURES: WNS {slow['setup_ws']:.3f} ns, TNS {slow['setup_tns']:.3f} ns, "
          f"hold WNS {hold:.3f} ns, DRC {drc}, overflow {congestion}, unrouted {len(unrouted)}, "
          f"area {cell_area:.0f} um2 (cells and SRAMs, fill left out)")

    failed = 0
    for check, item, text in faults:
        key = is_pending(keys, check, item)
        if key:
            print(f"PENDING {text} ({key})")
        else:
            print(f"FAIL    {text}")
            failed += 1
    if failed:
        print(f"FLOW FAIL ({failed} not pending)")
        return 1
    print("FLOW PASS" if not faults else "FLOW PASS (open items pending)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
