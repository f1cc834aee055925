#!/usr/bin/env python3
# ============================================================================
# em_check.py : DC electromigration of the supply grid
# ============================================================================

import argparse
import collections
import csv
import math
import pathlib
import re
import sys

BUCKET = 20000
CELL_ROW = 5.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


# ============================================================================
# Geometry
# ============================================================================


# Rotation or mirror of a point about the origin, as DEF orients a pin or cell.
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def turn(rect, orient):
    corners = [ORIENT[orient](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def shift(rect, dx, dy):
    return (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy)


class Index:
    """Rectangles of one net and layer, in square buckets for point and line look-ups."""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, rect, item):
        for bx in range(rect[0] // BUCKET, rect[2] // BUCKET + 1):
            for by in range(rect[1] // BUCKET, rect[3] // BUCKET + 1):
                self.buckets[(bx, by)].append((rect, item))

    def near(self, x0, y0, x1, y1):
        seen = set()
        for bx in range(min(x0, x1) // BUCKET, max(x0, x1) // BUCKET + 1):
            for by in range(min(y0, y1) // BUCKET, max(y0, y1) // BUCKET + 1):
                for rect, item in self.buckets.get((bx, by), ()):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield rect, item


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# The narrowest place along a straight segment, where at each place the widest
# rectangle across it counts. None where some part of it lies on no metal.
def segment_width(index, x0, y0, x1, y1):
    if x0 != x1 and y0 != y1:
        return diagonal_width(index, x0, y0, x1, y1)
    horizontal = y0 == y1 and x0 != x1
    if horizontal:
        across, start, end = y0, min(x0, x1), max(x0, x1)
    else:
        across, start, end = x0, min(y0, y1), max(y0, y1)
    pieces = []
    for rect, _ in index.near(x0, y0, x1, y1):
        if horizontal and rect[1] <= across <= rect[3] and rect[0] <= end and rect[2] >= start:
            pieces.append((rect[0], rect[2], rect[3] - rect[1]))
        elif not horizontal and rect[0] <= across <= rect[2] and rect[1] <= end and rect[3] >= start:
            pieces.append((rect[1], rect[3], rect[2] - rect[0] if start != end else min(rect[2] - rect[0], rect[3] - rect[1])))
    if start == end:
        return max((width for _, _, width in pieces), default=None)
    marks = sorted({start, end} | {low for low, _, _ in pieces if start < low < end}
                   | {high for _, high, _ in pieces if start < high < end})
    narrowest = None
    for low, high in zip(marks, marks[1:]):
        widths = [width for first, last, width in pieces if first <= low and last >= high]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


# The solver also joins two nodes of one rectangle on a slant. The width is then
# that of the rectangle across the longer of the two directions.
def diagonal_width(index, x0, y0, x1, y1):
    widths = [rect[3] - rect[1] if abs(x1 - x0) >= abs(y1 - y0) else rect[2] - rect[0]
              for rect, _ in index.near(x0, y0, x1, y1) if inside(rect, x0, y0) and inside(rect, x1, y1)]
    return max(widths, default=None)


# ============================================================================
# LEF
# ============================================================================


def statements(text):
    text = re.sub(r'"[^"]*"|#[^\n]*', lambda found: '""' if found.group().startswith('"') else "", text)
    for line in text.splitlines():
        for part in line.split(";"):
            words = part.split()
            if words:
                yield words


def read_lef(path, lef):
    """Adds the layers, vias and macro pins that one LEF file defines."""
    block = None
    name = None
    pin = None
    layer = None
    # Keywords are not case-sensitive, and this LEF writes "Via" and "ViaRULE".
    for words in statements(read_text(path)):
        key = words[0].upper()
        if block is None:
            if key in ("LAYER", "VIA", "MACRO") and len(words) >= 2:
                block, name = key, words[1]
                if key == "LAYER":
                    lef["order"].append(name)
                    lef["layers"][name] = {"type": None, "limit": None}
                elif key == "VIA":
                    lef["vias"][name] = {"rects": collections.defaultdict(list)}
                else:
                    lef["macros"][name] = {"size": None, "class": None, "origin": (0.0, 0.0), "pins": collections.defaultdict(list)}
            elif key in ("UNITS", "PROPERTYDEFINITIONS", "SITE", "VIARULE", "NONDEFAULTRULE", "SPACING"):
                block, name = "skip", words[1] if key in ("SITE", "VIARULE", "NONDEFAULTRULE") else key
            continue
        if key == "END" and (len(words) == 1 or words[1] != name):
            if block == "MACRO" and len(words) == 2 and pin and words[1] == pin["name"]:
                pin = None
            layer = None
            continue
        if key == "END":
            block = name = pin = layer = None
            continue
        if block == "LAYER":
            entry = lef["layers"][name]
            if key == "TYPE":
                entry["type"] = words[1]
            elif key == "DCCURRENTDENSITY":
                if len(words) == 3 and words[1] == "AVERAGE":
                    entry["limit"] = number(words[2], f"{path}: DCCURRENTDENSITY of {name}")
                else:
                    entry["limit"] = "table"
        elif block == "VIA":
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer:
                lef["vias"][name]["rects"][layer].append(tuple(number(value, f"{path}: via {name}") for value in words[1:5]))
            elif key in ("VIARULE", "CUTSIZE"):
                raise Unreadable(f"{path}: via {name} is given by a rule, which is not read here")
        elif block == "MACRO":
            macro = lef["macros"][name]
            if key == "SIZE" and len(words) == 4:
                macro["size"] = (number(words[1], f"{path}: {name}"), number(words[3], f"{path}: {name}"))
            elif key == "CLASS" and not pin:
                macro["class"] = words[1].upper()
            elif key == "ORIGIN" and len(words) == 3:
                macro["origin"] = (number(words[1], f"{path}: {name}"), number(words[2], f"{path}: {name}"))
            elif key == "PIN":
                pin = {"name": words[1]}
            elif key == "LAYER" and pin:
                layer = words[1]
            elif key == "RECT" and pin and layer:
                values = [value for value in words[1:] if value != "MASK"]
                macro["pins"][pin["name"]].append((layer, tuple(number(value, f"{path}: {name}") for value in values[-4:])))
            elif key == "OBS":
                pin = None
    if block is not None:
        raise Unreadable(f"{path} ends inside {block} {name}")


# ============================================================================
# DEF
# ============================================================================


def tokens(text):
    return re.findall(r"\(|\)|[^\s()]+", text)


def generated_via(name, fields, where):
    """Metal rectangles and cut count of a via that the DEF gives by its rule."""
    def values(key, count):
        if key not in fields:
            return None
        found = fields[key][:count]
        if len(found) < count:
            raise Unreadable(f"{where}: via {name} has a short {key}")
        return [int(value) for value in found]

    if "PATTERN" in fields:
        raise Unreadable(f"{where}: via {name} has a cut pattern, which is not read here")
    cut_w, cut_h = values("CUTSIZE", 2)
    space_x, space_y = values("CUTSPACING", 2)
    enclose = values("ENCLOSURE", 4)
    rows, cols = values("ROWCOL", 2) or [1, 1]
    origin = values("ORIGIN", 2) or [0, 0]
    offset = values("OFFSET", 4) or [0, 0, 0, 0]
    width = cols * cut_w + (cols - 1) * space_x
    height = rows * cut_h + (rows - 1) * space_y
    cut = (-width // 2 + origin[0], -height // 2 + origin[1], width - width // 2 + origin[0], height - height // 2 + origin[1])
    bottom, cut_layer, top = fields["LAYERS"][:3]
    lower = (cut[0] - enclose[0] + offset[0], cut[1] - enclose[1] + offset[1],
             cut[2] + enclose[0] + offset[0], cut[3] + enclose[1] + offset[1])
    upper = (cut[0] - enclose[2] + offset[2], cut[1] - enclose[3] + offset[3],
             cut[2] + enclose[2] + offset[2], cut[3] + enclose[3] + offset[3])
    return {"cut": cut_layer, "cuts": rows * cols, "rects": {bottom: [lower], top: [upper]}}


def lef_via(name, lef, units):
    rects = lef["vias"][name]["rects"]
    cuts = [layer for layer in rects if lef["layers"].get(layer, {}).get("type") == "CUT"]
    if len(cuts) != 1:
        raise Unreadable(f"via {name} of the LEF has no single cut layer")
    scaled = {layer: [tuple(round(value * units) for value in rect) for rect in found] for layer, found in rects.items()}
    return {"cut": cuts[0], "cuts": len(rects[cuts[0]]), "rects": {layer: found for layer, found in scaled.items() if layer != cuts[0]}}


def sections(path):
    """Yields (section, text) for the DEF sections that this check reads."""
    wanted = {"VIAS", "PINS", "COMPONENTS", "SPECIALNETS"}
    current = None
    lines = []
    try:
        with open(path) as stream:
            for line in stream:
                head = line.split(None, 2)
                if current is None:
                    if head and head[0] == "UNITS":
                        yield "UNITS", line
                    elif head and head[0] in wanted:
                        current, lines = head[0], []
                elif head[:2] == ["END", current]:
                    yield current, "".join(lines)
                    current = None
                else:
                    lines.append(line)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if current is not None:
        raise Unreadable(f"{path} ends inside its {current} section")


def read_def(path, lef, nets):
    """Metal rectangles and via instances of the supply nets."""
    units = None
    vias = {}
    metal = {net: collections.defaultdict(Index) for net in nets}
    cuts = {net: collections.defaultdict(Index) for net in nets}
    seen = set()
    placed = {}
    joins = {}
    outlines = Index()
    for section, text in sections(path):
        if section == "UNITS":
            units = int(text.split()[3])
        elif section == "VIAS":
            for entry in text.split(";"):
                words = tokens(entry)
                if len(words) < 2 or words[0] != "-":
                    continue
                fields = {}
                key = None
                for word in words[2:]:
                    if word == "+":
                        key = None
                    elif key is None:
                        key = word
                        fields[key] = []
                    else:
                        fields[key].append(word)
                if "RECT" in fields or "POLYGON" in fields:
                    raise Unreadable(f"{path}: via {words[1]} is drawn with rectangles, which is not read here")
                vias[words[1]] = generated_via(words[1], fields, path)
        elif section == "PINS":
            for entry in text.split(";"):
                found = re.search(r"\+\s*NET\s+(\S+)", entry)
                if not found or found.group(1) not in nets:
                    continue
                net = found.group(1)
                place = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
                if not place:
                    continue
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                for layer, *corners in re.findall(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                    rect = shift(turn(tuple(int(value) for value in corners), orient), x, y)
                    metal[net][layer].add(rect, ["pin", rect])
                    seen.add(net)
        elif section == "COMPONENTS":
            for found in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text):
                instance, master, x, y, orient = found.groups()
                macro = lef["macros"].get(master)
                if macro is None:
                    raise Unreadable(f"{path}: {instance} is a {master}, which no LEF given here defines")
                if not macro["size"]:
                    raise Unreadable(f"macro {master} has no SIZE")
                size = turn((0, 0, round(macro["size"][0] * units), round(macro["size"][1] * units)), orient)
                outlines.add(shift(size, int(x) - size[0], int(y) - size[1]), [instance])
                if macro["class"] == "BLOCK":
                    placed[instance] = (master, int(x), int(y), orient)
        elif section == "SPECIALNETS":
            for entry in text.split(";"):
                words = tokens(entry)
                if len(words) < 2 or words[0] != "-" or words[1] not in nets:
                    continue
                seen.add(words[1])
                joins[words[1]] = special_wiring(words, path, lef, vias, metal[words[1]], cuts[words[1]], units)
    if units is None:
        raise Unreadable(f"{path} has no UNITS")
    if missing := [net for net in nets if net not in seen]:
        raise Unreadable(f"{path} has no special wiring for {', '.join(missing)}")

    # Supply pins of the macros, on the nets that the special wiring joins them to
    for instance, (master, x, y, orient) in placed.items():
        macro = lef["macros"][master]
        if not macro["size"]:
            raise Unreadable(f"macro {master} has no SIZE")
        frame = turn((0, 0, round(macro["size"][0] * units), round(macro["size"][1] * units)), orient)
        for net, pins in joins.items():
            for pin in pins.get(instance, set()) | pins.get("*", set()):
                for layer, rect in macro["pins"].get(pin, ()):
                    moved = tuple(round((value + macro["origin"][i % 2]) * units) for i, value in enumerate(rect))
                    moved = shift(turn(moved, orient), x - frame[0], y - frame[1])
                    metal[net][layer].add(moved, ["macro pin", moved])
    return units, metal, cuts, outlines


def special_wiring(words, path, lef, vias, metal, cuts, units):
    net = words[1]
    at = 2
    layer = width = None
    last = None
    joins = collections.defaultdict(set)
    while at < len(words) and words[at] == "(":
        close = words.index(")", at)
        if close - at >= 3:
            joins[words[at + 1]].add(words[at + 2])
        at = close + 1
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            at += 2 if word == "SHIELD" else 1
            layer, width = words[at], int(words[at + 1])
            at += 2
            last = None
            continue
        if word == "+" and at + 1 < len(words):
            option = words[at + 1]
            if option in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                at += 1
                continue
            if option in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "VOLTAGE"):
                at += 3
                continue
            if option == "RECT":
                values = [int(value) for value in words[at + 3:at + 11] if value not in ("(", ")")][:4]
                rect = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
                metal[words[at + 2]].add(rect, ["rect", rect])
                at += 11
                continue
            if option in ("POLYGON", "VIA"):
                raise Unreadable(f"{path}: net {net} has a {option} shape, which is not read here")
            at += 2
            continue
        if word == "(":
            close = words.index(")", at)
            values = words[at + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and width:
                half = width // 2
                rect = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half, max(last[1], y) + half)
                metal[layer].add(rect, ["wire", rect])
            last = (x, y)
            at = close + 1
            continue
        if word == "MASK":
            at += 2
            continue
        if last is not None and (word in vias or word in lef["vias"]):
            shape = vias[word] if word in vias else lef_via(word, lef, units)
            via = {"name": word, "at": last, "cuts": shape["cuts"], "current": 0.0, "rows": 0, "rects": {}}
            for via_layer, found in shape["rects"].items():
                via["rects"][via_layer] = [shift(rect, *last) for rect in found]
                for rect in via["rects"][via_layer]:
                    metal[via_layer].add(rect, ["via metal", rect])
            box = [shift(rect, *last) for found in shape["rects"].values() for rect in found]
            cuts[shape["cut"]].add((min(r[0] for r in box), min(r[1] for r in box), max(r[2] for r in box), max(r[3] for r in box)), via)
            at += 1
            if at < len(words) and words[at] == "DO":
                raise Unreadable(f"{path}: net {net} has a via array (DO), which is not read here")
            continue
        raise Unreadable(f"{path}: net {net}: cannot read the wiring at '{word}'")
    return joins


# ============================================================================
# Currents
# ============================================================================


def read_currents(path, known):
    """(layer, x0, y0, layer, x1, y1, amperes) for each row, in microns."""
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Unreadable(f"{path}: the first line is not the header {','.join(HEADER)}")
        for row in reader:
            where = f"{path}:{reader.line_num}"
            if len(row) != 7:
                raise Unreadable(f"{where}: {len(row)} fields, where 7 are wanted")
            for layer in (row[0], row[3]):
                if layer not in known:
                    raise Unreadable(f"{where}: layer {layer} is not in the technology LEF")
            values = [number(row[i], where) for i in (1, 2, 4, 5, 6)]
            rows.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    if not rows:
        raise Unreadable(f"{path} holds no currents")
    return rows


def judge(net, rows, lef, units, metal, cuts, outlines, faults, in_cells):
    """Items of one net as (ratio, layer, kind, net, place, mA, size, limit mA)."""
    routing = [layer for layer in lef["order"] if lef["layers"][layer]["type"] in ("ROUTING", "CUT")]
    items = []
    vias = {}
    for layer0, x0, y0, layer1, x1, y1, amperes in rows:
        x0, y0, x1, y1 = (round(value * units) for value in (x0, y0, x1, y1))
        place = f"({x0 / units:g}, {y0 / units:g})-({x1 / units:g}, {y1 / units:g})"

        # Wires
        if layer0 == layer1:
            width = segment_width(metal[layer0], x0, y0, x1, y1)
            if width is not None:
                items.append([layer0, "wire", place, amperes * 1e3, f"w {width / units:.3f} um", width / units])
                continue

            # The solver meshes the cells' own supply pins as well, across the
            # rail that two rows of cells share. A short row off the grid's
            # metal with both ends in cells carries cell current, which the
            # library answers for, so it is counted apart.
            short = max(abs(x1 - x0), abs(y1 - y0)) <= CELL_ROW * units
            if short and all(any(inside(rect, x, y) for rect, _ in outlines.near(x, y, x, y)) for x, y in ((x0, y0), (x1, y1))):
                in_cells[layer0] = (in_cells[layer0][0] + 1, max(in_cells[layer0][1], amperes * 1e3))
                continue
            faults.append(f"{net} {layer0} {place}: no metal of {net} along the segment")
            continue

        # Vias
        low, high = sorted((layer0, layer1), key=routing.index)
        between = routing[routing.index(low) + 1:routing.index(high)]
        if len(between) != 1 or lef["layers"][between[0]]["type"] != "CUT":
            faults.append(f"{net} {place}: {layer0} and {layer1} are not joined by one cut layer")
            continue
        lower, upper = ((x0, y0), (x1, y1)) if layer0 == low else ((x1, y1), (x0, y0))

        # The solver may put the two nodes of a via beside its cuts, so a via
        # that the row's span crosses is taken when no via holds either end.
        found = []
        span = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        for box, via in cuts[between[0]].near(*span):
            on_low = any(inside(rect, *lower) for rect in via["rects"].get(low, ()))
            on_high = any(inside(rect, *upper) for rect in via["rects"].get(high, ()))
            crossed = box[0] <= span[2] and box[2] >= span[0] and box[1] <= span[3] and box[3] >= span[1]
            if on_low or on_high or crossed:
                found.append((2 - on_low - on_high, math.dist(via["at"], upper), id(via), via))
        if not found:
            faults.append(f"{net} {between[0]} {place}: no via of {net} at or between its ends")
            continue
        via = min(found)[3]
        via["current"] += amperes
        via["rows"] += 1
        vias[id(via)] = (between[0], via)

    # A via array can stand as several resistors, so its rows add up.
    for cut_layer, via in vias.values():
        place = f"({via['at'][0] / units:g}, {via['at'][1] / units:g}) {via['name']}"
        items.append([cut_layer, "via", place, via["current"] * 1e3 / via["cuts"], f"{via['cuts']} cuts, {via['rows']} rows", 1.0])

    # Limits: mA per micron of width on wires, mA per cut on vias
    judged = []
    unlimited = collections.Counter()
    for layer, kind, place, milliamps, size, scale in items:
        limit = lef["layers"][layer]["limit"]
        if not isinstance(limit, float):
            unlimited[(layer, limit)] += 1
            continue
        allowed = limit * scale
        ratio = milliamps / allowed if allowed > 0 else math.inf
        judged.append((ratio, layer, kind, net, place, milliamps, size, allowed))
    for (layer, limit), count in unlimited.items():
        reason = "gives no DCCURRENTDENSITY" if limit is None else "gives DCCURRENTDENSITY as a table, which is not read here"
        faults.append(f"{net} {layer}: {count} items, and the technology LEF {reason}")
    return judged


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder, whose ir/ holds NET.current.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="a LEF of cells or macros placed in the DEF")
    parser.add_argument("--worst", type=int, default=3, help="items shown for each layer")
    args = parser.parse_args()

    faults = []
    try:
        currents = sorted(pathlib.Path(args.run, "ir").glob("*.current.csv"))
        if not currents:
            raise Unreadable(f"no *.current.csv in {pathlib.Path(args.run, 'ir')}")
        lef = {"order": [], "layers": {}, "vias": {}, "macros": {}}
        read_lef(args.tech_lef, lef)
        if not any(layer["limit"] is not None for layer in lef["layers"].values()):
            raise Unreadable(f"{args.tech_lef} gives no DCCURRENTDENSITY")
        for path in args.cell_lef:
            read_lef(path, lef)
        names = [path.name[:-len(".current.csv")] for path in currents]
        if pathlib.Path(args.def_file).stat().st_mtime > min(path.stat().st_mtime for path in currents):
            print(f"note: {args.def_file} is newer than the currents, which may be of an earlier layout")
        units, metal, cuts, outlines = read_def(args.def_file, lef, set(names))
        judged = []
        in_cells = collections.defaultdict(lambda: (0, 0.0))
        for name, path in zip(names, currents):
            rows = read_currents(path, lef["layers"])
            judged += judge(name, rows, lef, units, metal[name], cuts[name], outlines, faults, in_cells)
            print(f"read {path}: {len(rows)} rows")
    except (Unreadable, OSError, KeyError, IndexError, ValueError) as error:
        print(f"EM FAIL: {error}")
        return 1

    # Worst items by layer
    by_layer = collections.defaultdict(list)
    for item in judged:
        by_layer[item[1]].append(item)
    print()
    print(f"{'layer':<10} {'kind':<5} {'net':<5} {'place':<44} {'mA':>9} {'limit mA':>9} {'ratio':>7}  size")
    for layer in [name for name in lef["order"] if name in by_layer]:
        worst = sorted(by_layer[layer], key=lambda item: item[0], reverse=True)
        for ratio, _, kind, net, place, milliamps, size, allowed in worst[:args.worst]:
            print(f"{layer:<10} {kind:<5} {net:<5} {place:<44} {milliamps:>9.4f} {allowed:>9.4f} {ratio:>7.3f}  {size}")
        print(f"{layer:<10} {len(worst)} items, {sum(item[0] > 1 for item in worst)} over the limit")
    print()

    for layer, (count, milliamps) in in_cells.items():
        print(f"note: {count} rows on {layer} lie in cells, off the grid's metal, and are not judged (at most {milliamps:.4f} mA)")
        if not any(item[2] == "wire" for item in by_layer.get(layer, ())):
            faults.append(f"{layer}: rows lie in cells, but no wire of the grid was judged on the layer")
    for fault in faults[:10]:
        print(f"FAIL    {fault}")
    if len(faults) > 10:
        print(f"FAIL    and {len(faults) - 10} more items that cannot be judged")
    over = [item for item in judged if item[0] > 1]
    for ratio, layer, kind, net, place, milliamps, size, allowed in sorted(over, reverse=True)[:10]:
        print(f"FAIL    {net} {layer} {kind} {place}: {milliamps:.4f} mA against {allowed:.4f} mA ({ratio:.2f} times)")
    worst = max(judged, default=None)
    figure = f"worst ratio {worst[0]:.3f} ({worst[1]} {worst[2]}, {worst[3]})" if worst else "no item judged"
    if faults or over or not judged:
        print(f"EM FAIL: {len(judged)} items, {len(over)} over the limit, {len(faults)} not judged, {figure}")
        return 1
    print(f"EM PASS: {len(judged)} items on {len(by_layer)} layers, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
