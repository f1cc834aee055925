#!/usr/bin/env python3
"""Path classes of a speed grade, from the reports of scripts/grade_paths.tcl.

    grade_paths.py endpoints REPORT          endpoint pins, one a line
    grade_paths.py table REPORT [NOWIRE]     the class table

A path belongs to the first class whose rule matches its startpoint or
endpoint, in the order of CLASSES. For each class the table gives the
endpoints under 0 ns and in all, the worst slack and the total of the
negative ones, and for the worst path its logic depth (cells between the
launching register or port and the endpoint, and how many of them are
buffers or inverters) and its wire share: the part of its data delay that
the same endpoint loses when the nets keep only their pin loads (the
NOWIRE report, timed without parasitics). A report that holds no path, a
path that can't be parsed or an endpoint missing from NOWIRE stops the
script with exit 1.
"""
import re
import sys

def is_port(name):
    return not re.search(r"[./$]", name)


# (class, description, rule on (start, end))
CLASSES = [
    ("reset", "reset input's maximum delay and the synchronized reset's recovery",
     lambda s, e: s in ("core_rst_n", "reg_rst_n") or s.startswith(("u_core_rst_sync.", "u_reg_rst_sync."))),
    ("reg_read", "register read into the LMS coefficient port and the register file",
     lambda s, e: s.startswith("u_reg_port.") and (".coef_rdata" in e or "bus_rdata" in e)),
    ("gates", "clock-gate enables (GATE pins)", lambda s, e: ".u_cg" in e),
    ("sram", "SRAM paths (read data out of, address and data into a macro)",
     lambda s, e: ".u_ram.u_macro" in s or ".u_ram.u_macro" in e),
    ("ports", "ports", lambda s, e: is_port(s) or is_port(e)),
    ("error_sign", "LMS error sign", lambda s, e: ".u_lms.error_" in s),
    ("enable", "broadcast and enable nets (sample_en, en_q, broadcast, valid and lock)",
     lambda s, e: re.search(r"(\.en_q|\.broadcast_|sample_en|\.valid_p|\.u_sync\.locked|host_pending)", s) is not None),
    ("coef", "coefficients into the products, and register settings into the LMS accumulators",
     lambda s, e: re.search(r"(far_acc|near_acc|coef_wr_q|lms_mu)", s + " " + e) is not None),
    ("near_loop", "output-to-near-tap loop (y, the delay-2 product, the near sums)",
     lambda s, e: re.search(r"u_filter\.(y\b|y\[|u_near\.)", s + " " + e) is not None),
    ("other", "other paths", lambda s, e: True),
]

BUFFERS = re.compile(r"\(sg13g2_(buf|inv|dly)")


def parse(path):
    text = open(path).read()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        match_end = re.search(r"Endpoint: (\S+)", block)
        match_slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        match_arrival = re.search(r"(-?\d+\.\d+)\s+data arrival time", block)
        if not (match_end and match_slack and match_arrival):
            sys.exit(f"grade_paths: {path}: a path from {start} can't be parsed")
        end = match_end.group(1)
        lines = block.split("data arrival time")[0].splitlines()
        pins = []
        for line in lines:
            m = re.match(r"^\s*(\d+)?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)", line)
            if m:
                pins.append((m.group(1) is not None, float(m.group(3)), m.group(4), m.group(5)))
        if not pins:
            sys.exit(f"grade_paths: {path}: no pins on the path from {start}")
        begin = pins[0][1]
        outputs = [pin for pin in pins[1:] if pin[0]]
        # the launching register's clock to output is not a logic level
        cells = outputs[1:] if pins[0][2].endswith("/CLK") and outputs else outputs
        if pins[0][3] == "in":
            cells = [pin for pin in outputs]
        depth = len(cells)
        buffers = sum(1 for pin in cells if re.match(r"sg13g2_(buf|inv|dly)", pin[3]))
        paths.append(dict(start=start, end=end, end_pin=pins[-1][2], slack=float(match_slack.group(1)),
                          delay=float(match_arrival.group(1)) - begin, depth=depth, buffers=buffers))
    if not paths:
        sys.exit(f"grade_paths: {path}: no paths")
    return paths


def short(name):
    return re.sub(r"\$_\w+", "", name)


def classify(p):
    for name, _, rule in CLASSES:
        if rule(short(p["start"]), short(p["end"])):
            return name
    return "other"


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("endpoints", "table"):
        sys.exit(__doc__)
    paths = parse(sys.argv[2])
    if sys.argv[1] == "endpoints":
        for p in paths:
            print(p["end_pin"])
        return
    nowire = {}
    if len(sys.argv) > 3:
        for p in parse(sys.argv[3]):
            nowire[p["end_pin"]] = p
        missing = [p["end_pin"] for p in paths if p["end_pin"] not in nowire]
        if missing:
            sys.exit(f"grade_paths: {len(missing)} endpoints are not in {sys.argv[3]}, such as {missing[0]}")
    rows = {}
    for p in paths:
        rows.setdefault(classify(p), []).append(p)
    print(f"{'class':<11} {'miss':>5} {'all':>5} {'worst':>8} {'total':>8} {'depth':>5} {'bufs':>4} "
          f"{'wire':>5}  worst path")
    for name, description, _ in CLASSES:
        group = rows.get(name, [])
        if not group:
            print(f"{name:<11} {0:>5} {0:>5} {'-':>8} {'-':>8}  none under the report's slack bound")
            continue
        worst = min(group, key=lambda p: p["slack"])
        misses = [p for p in group if p["slack"] < 0]
        total = sum(p["slack"] for p in misses)
        wire = "-"
        if nowire:
            if worst["end_pin"] not in nowire:
                sys.exit(f"grade_paths: {worst['end_pin']} is not in {sys.argv[3]}")
            bare = nowire[worst["end_pin"]]["delay"]
            wire = f"{100 * (worst['delay'] - bare) / worst['delay']:.0f}%"
        print(f"{name:<11} {len(misses):>5} {len(group):>5} {worst['slack']:>+8.3f} {total:>+8.3f} "
              f"{worst['depth']:>5} {worst['buffers']:>4} {wire:>5}  {short(worst['start'])} -> {short(worst['end'])}")
    print("classes: " + "; ".join(f"{name}: {description}" for name, description, _ in CLASSES))


if __name__ == "__main__":
    main()
