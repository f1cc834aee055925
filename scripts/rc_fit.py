#!/usr/bin/env python3
# ============================================================================
# rc_fit.py : layer RC for estimates, fitted to extraction
# ============================================================================

import argparse
import itertools
import re
import sys
from pathlib import Path

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


# ============================================================================
# DEF routes
# ============================================================================

def via_cuts(lines):
    """Cut layer of each via that the DEF defines itself."""
    cuts = {}
    for line in lines:
        match = re.match(r"\s*-\s+(\S+)\s.*\+ LAYERS \S+ (\S+) \S+", line)
        if match:
            cuts[match.group(1)] = match.group(2)
    return cuts


def cut_of(via, def_vias):
    if via in def_vias:
        return def_vias[via]
    match = re.match(r"(TopVia\d|Via\d)", via)
    return match.group(1) if match else None


def route_element(text, def_vias):
    """Layer, length in DEF units and via cut of one ROUTED or NEW element."""
    text = re.sub(r"RECT\s*\([^)]*\)", " ", text)
    tokens = text.split()
    if not tokens:
        return None, 0, None
    layer = tokens[0]
    length = 0
    last = None
    for x, y in POINT.findall(text):
        if last is not None:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            length += abs(x - last[0]) + abs(y - last[1])
        else:
            x, y = int(x), int(y)
        last = (x, y)
    remainder = POINT.sub(" ", " ".join(tokens[1:])).split()
    via = None
    for token in remainder:
        if token not in ("MASK", "STYLE", "TAPER", "TAPERRULE") and not token.isdigit():
            via = cut_of(token, def_vias)
    return layer, length, via


def read_def(path):
    """Routed length by layer (um), via count by cut, use and wire box by net."""
    lines = Path(path).read_text().splitlines()
    units = 1000.0
    for line in lines[:200]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
    start = next((i for i, line in enumerate(lines) if line.startswith("VIAS ")), None)
    def_vias = via_cuts(lines[start:start + 2000]) if start is not None else {}
    first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))

    nets = {}
    statement = []
    for line in lines[first + 1:]:
        if line.startswith("END NETS"):
            break
        statement.append(line.strip())
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(statement)
        statement = []
        name = text.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", text)
        routed = text.split("+ ROUTED", 1)
        if len(routed) < 2:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        xs, ys = [], []
        for element in re.split(r"\bNEW\b", routed[1].rstrip(" ;")):
            layer, length, via = route_element(element, def_vias)
            if layer in lengths:
                lengths[layer] += length / units
            if via in vias:
                vias[via] += 1
            for x, y in POINT.findall(element):
                if x != "*":
                    xs.append(int(x))
                if y != "*":
                    ys.append(int(y))
        box = (max(xs) - min(xs) + max(ys) - min(ys)) / units if xs and ys else 0.0
        nets[name] = {"use": use.group(1) if use else "SIGNAL", "length": lengths, "vias": vias, "box": box}
    return nets


# ============================================================================
# SPEF totals
# ============================================================================

def read_spef(path):
    """Total capacitance (pF), coupling share and total resistance (kohm) by net."""
    names = {}
    nets = {}
    c_unit = 1.0
    r_unit = 1.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * {"OHM": 1e-3, "KOHM": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                current = {"cap": float(total) * c_unit, "coupling": 0.0, "res": 0.0}
                nets[names.get(key, key).replace("\\", "")] = current
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "names" and re.match(r"\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
            elif section == "names" and line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 4:
                    current["coupling"] += float(fields[3]) * c_unit
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    current["res"] += float(fields[3]) * r_unit
    return nets


# ============================================================================
# Technology LEF
# ============================================================================

def lef_resistance(path):
    """Sheet resistance over default width of each routing layer (kohm/um)."""
    values = {}
    layer = None
    width = sheet = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            layer, width, sheet = fields[1], None, None
        elif layer and fields[:1] == ["WIDTH"] and len(fields) >= 2 and width is None:
            width = float(fields[1].rstrip(";"))
        elif layer and fields[:2] == ["RESISTANCE", "RPERSQ"]:
            sheet = float(fields[2].rstrip(";"))
        elif layer and fields[:1] == ["END"] and len(fields) >= 2 and fields[1] == layer:
            if width and sheet:
                values[layer] = sheet / width * 1e-3
            layer = None
    return values


# ============================================================================
# Fit
# ============================================================================

def nonnegative_fit(matrix, target):
    """Least squares under x >= 0, by trying every set of free terms."""
    best = None
    columns = matrix.shape[1]
    for size in range(columns, 0, -1):
        for free in itertools.combinations(range(columns), size):
            solution, *_ = np.linalg.lstsq(matrix[:, free], target, rcond=None)
            if np.any(solution < 0):
                continue
            values = np.zeros(columns)
            values[list(free)] = solution
            error = float(np.sum((matrix @ values - target) ** 2))
            if best is None or error < best[1]:
                best = (values, error)
    return best[0]


def residuals(matrix, values, target):
    predicted = matrix @ values
    error = predicted - target
    total = float(np.sum((target - target.mean()) ** 2))
    relative = error / np.maximum(target, 1e-12)
    return {
        "r2": 1.0 - float(np.sum(error ** 2)) / total if total else 0.0,
        "sum_ratio": float(predicted.sum() / target.sum()),
        "median_relative": float(np.median(np.abs(relative))),
        "p90_relative": float(np.percentile(np.abs(relative), 90)),
    }


# ============================================================================
# RC files
# ============================================================================

def read_rc(text):
    layer_rc = re.search(r"set layer_rc \{(.*?)\}", text, re.S).group(1).split()
    layers = {layer_rc[i]: (float(layer_rc[i + 1]), float(layer_rc[i + 2])) for i in range(0, len(layer_rc), 3)}
    signal = tuple(float(v) for v in re.search(r"set signal_rc \{(.*?)\}", text).group(1).split())
    clock = tuple(float(v) for v in re.search(r"set clock_rc +\{(.*?)\}", text).group(1).split())
    return layers, signal, clock


def write_rc(text, layers, signal, clock):
    width = max(len(name) for name in layers)
    rows = "".join(f"  {name:<{width}} {res:.5e} {cap:.5e}\n" for name, (res, cap) in layers.items())
    text = re.sub(r"set layer_rc \{.*?\}", lambda _: "set layer_rc {\n" + rows + "}", text, count=1, flags=re.S)
    text = re.sub(r"set signal_rc \{.*?\}", lambda _: f"set signal_rc {{{signal[0]:.5e} {signal[1]:.5e}}}", text, count=1)
    text = re.sub(r"set clock_rc +\{.*?\}", lambda _: f"set clock_rc  {{{clock[0]:.5e} {clock[1]:.5e}}}", text, count=1)
    return text


def scale_capacitance(rc_in, rc_out, factor):
    text = Path(rc_in).read_text()
    layers, signal, clock = read_rc(text)
    layers = {name: (res, cap * factor) for name, (res, cap) in layers.items()}
    Path(rc_out).write_text(write_rc(text, layers, (signal[0], signal[1] * factor), (clock[0], clock[1] * factor)))


# ============================================================================
# Estimates against extraction
# ============================================================================

LENGTH_BINS = [("0-20", 0, 20), ("20-100", 20, 100), ("100-300", 100, 300), (">300", 300, float("inf")),
               ("all", 0, float("inf"))]


def compare_estimates(def_file, extracted_spef, estimate_spefs, table):
    """Wire capacitance and resistance of estimates over extraction, by routed length."""
    routes = read_def(def_file)
    extracted = read_spef(extracted_spef)
    rows = [f"# {'estimate':<14} {'length_um':<11} {'nets':>7} {'cap_ratio':>10} {'res_ratio':>10} {'cap_coupling_%':>15}"]
    compared = 0
    for spef in estimate_spefs:
        estimated = read_spef(spef)
        label = Path(spef).stem
        for span, low, high in LENGTH_BINS:
            names = [name for name, route in routes.items()
                     if name in extracted and name in estimated and route["use"] != "CLOCK"
                     and low <= sum(route["length"].values()) < high]
            if not names:
                continue
            cap_ext = sum(extracted[name]["cap"] for name in names)
            cap_est = sum(estimated[name]["cap"] for name in names)
            res_ext = sum(extracted[name]["res"] for name in names)
            res_est = sum(estimated[name]["res"] for name in names)
            coupling = sum(extracted[name]["coupling"] for name in names)
            compared += span == "all"
            rows.append(f"  {label:<14} {span:<11} {len(names):7d} {cap_est / cap_ext:10.3f} "
                        f"{res_est / max(res_ext, 1e-12):10.3f} {100 * coupling / cap_ext:15.1f}")
    Path(table).write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return compared == len(estimate_spefs)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Fit wire RC for estimates to an extraction.")
    parser.add_argument("--def", dest="def_file", help="routed DEF of the layout")
    parser.add_argument("--spef", help="nominal SPEF of the same layout")
    parser.add_argument("--rc", help="RC file of the flow")
    parser.add_argument("--lef", help="technology LEF, for layers that the fit leaves without resistance")
    parser.add_argument("--out", help="output folder")
    parser.add_argument("--scale-capacitance", type=float, metavar="FACTOR",
                        help="write only a copy of the RC file with every capacitance scaled")
    parser.add_argument("--write", help="copy for --scale-capacitance, or table for --compare")
    parser.add_argument("--compare", nargs="+", metavar="SPEF",
                        help="only compare these estimate SPEF files with --spef, net by net")
    arguments = parser.parse_args()

    if arguments.compare:
        if not (arguments.def_file and arguments.spef and arguments.write):
            parser.error("--def, --spef and --write are needed for --compare")
        if not compare_estimates(arguments.def_file, arguments.spef, arguments.compare, arguments.write):
            print("rc_fit: the estimate files share too few nets with the extraction")
            return 1
        return 0
    if arguments.scale_capacitance:
        scale_capacitance(arguments.rc, arguments.write, arguments.scale_capacitance)
        return 0
    if not (arguments.def_file and arguments.spef and arguments.rc and arguments.out):
        parser.error("--def, --spef, --rc and --out are needed for a fit")

    routes = read_def(arguments.def_file)
    extracted = read_spef(arguments.spef)
    names = sorted(name for name in routes if name in extracted and sum(routes[name]["length"].values()) > 0)
    missing = len(routes) - len(names)
    if len(names) < 1000:
        print(f"rc_fit: only {len(names)} routed nets found in both files")
        return 1

    lengths = np.array([[routes[name]["length"][layer] for layer in LAYERS] for name in names])
    vias = np.array([sum(routes[name]["vias"].values()) for name in names], dtype=float)
    capacitance = np.array([extracted[name]["cap"] for name in names])
    coupling = np.array([extracted[name]["coupling"] for name in names])
    resistance = np.array([extracted[name]["res"] for name in names])
    clock = np.array([routes[name]["use"] == "CLOCK" for name in names])
    box = np.array([routes[name]["box"] for name in names])

    # Capacitance by layer
    cap_values = nonnegative_fit(lengths, capacitance)
    cap_check = residuals(lengths, cap_values, capacitance)

    # Resistance by layer, with one term for each via
    res_matrix = np.column_stack([lengths, vias])
    res_values = nonnegative_fit(res_matrix, resistance)
    res_check = residuals(res_matrix, res_values, resistance)

    # A layer with too little wire for a fit keeps its current values. A
    # thick layer's resistance is lost beside the via term, so where the fit
    # gives none it is taken from the technology LEF instead.
    text = Path(arguments.rc).read_text()
    current_layers, current_signal, current_clock = read_rc(text)
    sheet = lef_resistance(arguments.lef) if arguments.lef else {}
    totals = lengths.sum(axis=0)
    fitted = {}
    notes = []
    for index, layer in enumerate(LAYERS):
        res, cap = res_values[index], cap_values[index]
        if totals[index] < 0.001 * totals.sum():
            res, cap = current_layers.get(layer, (res, cap))
            notes.append(f"{layer} carries {totals[index]:.0f} um of wire, too little to fit, so it keeps its current values")
        if res <= 0 and layer in sheet:
            res = sheet[layer]
            notes.append(f"{layer} fitted no resistance, so it takes the LEF's {res:.3e} kohm/um")
        if cap <= 0:
            cap = current_layers.get(layer, (0.0, 1e-10))[1]
            notes.append(f"{layer} fitted no capacitance, so it keeps {cap:.1e} pF/um")
        fitted[layer] = (res, cap)

    # Averages for placement estimates
    def average(mask):
        share = lengths[mask].sum(axis=0)
        share = share / share.sum()
        return (float(sum(share[i] * fitted[layer][0] for i, layer in enumerate(LAYERS))),
                float(sum(share[i] * fitted[layer][1] for i, layer in enumerate(LAYERS)))), share

    signal_rc, signal_share = average(~clock)
    clock_rc, clock_share = average(clock)

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "rc_refit.tcl").write_text(write_rc(text, fitted, signal_rc, clock_rc))

    # Table and checks
    routed = lengths.sum(axis=1)
    rows = []
    rows.append("# Wire RC fitted to the nominal extraction (kohm/um, pF/um)")
    rows.append(f"# {len(names)} nets in both files, {missing} routed nets of the DEF left out (no wire or not in the SPEF)")
    rows.append("")
    rows.append("# layer_rc")
    rows.append(f"# {'layer':<10} {'res_fit':>12} {'cap_fit':>12} {'res_now':>12} {'cap_now':>12} {'length_um':>12} {'signal_%':>9} {'clock_%':>9}")
    for index, layer in enumerate(LAYERS):
        now = [f"{value:12.5e}" for value in current_layers[layer]] if layer in current_layers else [f"{'none':>12}"] * 2
        rows.append(f"  {layer:<10} {fitted[layer][0]:12.5e} {fitted[layer][1]:12.5e} {now[0]} {now[1]} "
                    f"{totals[index]:12.0f} {100 * signal_share[index]:9.2f} {100 * clock_share[index]:9.2f}")
    rows.append("")
    rows.append(f"# {'list':<10} {'res_fit':>12} {'cap_fit':>12} {'res_now':>12} {'cap_now':>12}")
    rows.append(f"  {'signal_rc':<10} {signal_rc[0]:12.5e} {signal_rc[1]:12.5e} {current_signal[0]:12.5e} {current_signal[1]:12.5e}")
    rows.append(f"  {'clock_rc':<10} {clock_rc[0]:12.5e} {clock_rc[1]:12.5e} {current_clock[0]:12.5e} {current_clock[1]:12.5e}")
    rows.append("")
    rows.append("# via term of the resistance fit (kohm per via, all cut layers)")
    rows.append(f"  via        {res_values[-1]:12.5e}")
    rows.append("")
    rows.append("# residuals (predicted against extracted, by net)")
    rows.append(f"# {'fit':<14} {'r2':>8} {'sum_ratio':>10} {'median_%':>9} {'p90_%':>9}")
    for label, check in (("capacitance", cap_check), ("resistance", res_check)):
        rows.append(f"  {label:<14} {check['r2']:8.4f} {check['sum_ratio']:10.4f} "
                    f"{100 * check['median_relative']:9.2f} {100 * check['p90_relative']:9.2f}")
    rows.append("")
    rows.append("# what the fit leaves out")
    rows.append(f"  coupling_share_%        {100 * coupling.sum() / capacitance.sum():8.2f}")
    rows.append(f"  coupling_share_clock_%  {100 * coupling[clock].sum() / capacitance[clock].sum():8.2f}")
    detour = routed[box > 0].sum() / box[box > 0].sum()
    rows.append(f"  routed_over_box         {detour:8.4f}")
    rows.append(f"  routed_length_um        {routed.sum():8.0f}")
    rows.append(f"  clock_nets              {int(clock.sum()):8d}")
    for note in notes:
        rows.append(f"# {note}")
    (out / "rc_fit.txt").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
