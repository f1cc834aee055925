#!/usr/bin/env python3
# ============================================================================
# window_shares.py : activity shares, power window against a real field
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

# ============================================================================
# Real field
# ============================================================================

LINE_SAMPLES   = 1100
FIELD_KINDS    = [("broad", 5), ("blank", 40), ("picture", 1080)]
ENABLES        = 297
ENABLE_PERIOD  = 320
LINES_PER_PASS = 2
VI_COUNT       = 9
PASSES         = 3

# One estimate takes N lines per pass, a skip line after passes 0 and 1 and
# a selection line, so the nine eligible lines of a field hold exactly one.
# They are blank lines 1 to 9, counted from the first line after the last
# broad line.
ESTIMATE_LINES   = PASSES * LINES_PER_PASS + PASSES
ACCUMULATE_LINES = PASSES * LINES_PER_PASS
FIELD_ELIGIBLE   = VI_COUNT
FIELD_ESTIMATES  = FIELD_ELIGIBLE // ESTIMATE_LINES

CHANNELS = ("ch0", "ch1")

CORE_COUNTS = [
    "core.cycles", "core.sample_en", "sel.working",
    "sel.state.read", "sel.state.drain", "sel.state.sort", "sel.state.search",
    "sel.state.search_drain", "sel.state.divide", "sel.state.done",
    "reg.requests", "reg.access",
]
SEL_STATES = [name for name in CORE_COUNTS if name.startswith("sel.state.")]

CHANNEL_COUNTS = [
    "est.write", "est.read", "est.read_accumulate", "est.read_selector", "est.read_host",
    "est.accumulate_lines", "sel.working", "sel.services", "sel.estimates",
    "lms.near_step", "lms.far_step", "lms.load_clear",
    "place.estimate_step", "place.apply_estimate", "place.apply_host", "place.held",
    "line.starts", "line.real", "line.broad", "line.eligible",
]

NUMBER = r"(-?\d+(?:\.\d+)?)"
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\S+)$")
WINDOW_LINE = re.compile(rf"^MONITOR window first_edge_ns {NUMBER} last_edge_ns {NUMBER} period_ns {NUMBER}$")
COUNT_LINE  = re.compile(r"^MONITOR count ([\w.]+) window (\d+) run (\d+)$")
RECORD_LINE = re.compile(rf"^MONITOR line (ch[01]) start_ns {NUMBER} window ([01]) kind (broad|blank|picture) "
                         r"real ([01]) eligible ([01]) samples (\d+) near (\d+) far (\d+) closed (start|end)$")
END_LINE    = re.compile(r"^MONITOR end counts (\d+) lines (\d+)$")


class Failure(Exception):
    pass


def check(condition, message):
    if not condition:
        raise Failure(message)


# ============================================================================
# Reading
# ============================================================================

def read_log(path):
    try:
        with open(path) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    figures = defaultdict(list)
    counts = {}
    records = []
    window = None
    end = None
    passed = False
    for number, line in enumerate(text, 1):
        line = line.rstrip()
        if line.startswith("BENCH FAIL"):
            raise Failure(f"line {number}: the bench failed: {line}")
        if line == "BENCH PASS":
            passed = True
            continue
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)].append((number, match.group(2)))
            continue
        if not line.startswith("MONITOR"):
            continue
        check(end is None, f"line {number}: monitor line after the end line")
        if line == "MONITOR window none":
            check(window is None, f"line {number}: second window line")
            window = "none"
            continue
        match = WINDOW_LINE.match(line)
        if match:
            check(window is None, f"line {number}: second window line")
            window = tuple(float(value) for value in match.groups())
            continue
        match = COUNT_LINE.match(line)
        if match:
            name = match.group(1)
            check(name not in counts, f"line {number}: count {name} given twice")
            counts[name] = (int(match.group(2)), int(match.group(3)))
            continue
        match = RECORD_LINE.match(line)
        if match:
            channel, start, windowed, kind, real, eligible, samples, near, far, closed = match.groups()
            records.append({
                "channel": channel, "start": float(start), "window": windowed == "1", "kind": kind,
                "real": real == "1", "eligible": eligible == "1", "samples": int(samples),
                "near": int(near), "far": int(far), "closed": closed,
            })
            continue
        match = END_LINE.match(line)
        if match:
            end = (int(match.group(1)), int(match.group(2)))
            continue
        raise Failure(f"line {number}: monitor line not understood: {line}")

    check(passed, "no BENCH PASS in the log")
    for name in ("steady_from_ns", "steady_to_ns"):
        check(len(figures[name]) > 0, f"no FIGURE {name} in the log")
        check(len(figures[name]) == 1, f"FIGURE {name} given {len(figures[name])} times")
    bounds = []
    for name in ("steady_from_ns", "steady_to_ns"):
        number, value = figures[name][0]
        try:
            bounds.append(float(value))
        except ValueError:
            raise Failure(f"line {number}: FIGURE {name} is not a number: {value}")
    check(window is not None, "no monitor window line in the log")
    check(end is not None, "no monitor end line in the log (output cut short)")
    check(end[0] == len(counts), f"monitor end line names {end[0]} counts, the log holds {len(counts)}")
    check(end[1] == len(records), f"monitor end line names {end[1]} lines, the log holds {len(records)}")
    return bounds, window, counts, records


def channel_count(counts, channel, name):
    return counts[f"{channel}.{name}"]


# ============================================================================
# Checks
# ============================================================================

def check_counts(bounds, window, counts, records):
    t1, t2 = bounds
    check(t2 > t1, f"window from {t1:.3f} to {t2:.3f} ns: T2 <= T1")
    check(window != "none", "the monitor saw no edge in the window: window with no cycles")

    expected = set(CORE_COUNTS) | {f"{c}.{name}" for c in CHANNELS for name in CHANNEL_COUNTS}
    missing = sorted(expected - set(counts))
    unknown = sorted(set(counts) - expected)
    check(not missing, f"counts missing from the log: {' '.join(missing)}")
    check(not unknown, f"counts not known: {' '.join(unknown)}")

    cycles, run_cycles = counts["core.cycles"]
    check(cycles > 0, "window with no cycles")
    first, last, period = window
    check(period > 0, f"clock period {period} ns")
    span = (t2 - t1) / period
    check(abs(span - round(span)) < 1e-6, f"window of {t2 - t1:.3f} ns is no whole number of {period} ns cycles")
    check(round(span) == cycles, f"window of {round(span)} cycles from the FIGURE lines, monitor counted {cycles}")
    check(abs(first - t1 - period / 2) < 1e-3, f"first edge counted at {first:.3f} ns, window opens at {t1:.3f} ns")
    check(abs(t2 - last - period / 2) < 1e-3, f"last edge counted at {last:.3f} ns, window closes at {t2:.3f} ns")

    for name, (inside, run) in counts.items():
        check(inside <= run, f"{name}: {inside} in the window but {run} in the whole run")
        check(inside <= cycles, f"{name}: {inside} in a window of {cycles} cycles")
        check(run <= run_cycles, f"{name}: {run} in a run of {run_cycles} cycles")

    for column, label in ((0, "window"), (1, "run")):
        states = sum(counts[name][column] for name in SEL_STATES)
        working = counts["sel.working"][column]
        check(states == working, f"selector states sum to {states} cycles, working {working} ({label})")
        split = sum(channel_count(counts, c, "sel.working")[column] for c in CHANNELS)
        check(split == working, f"selector cycles per channel sum to {split}, working {working} ({label})")
        for c in CHANNELS:
            reads = channel_count(counts, c, "est.read")[column]
            parts = sum(channel_count(counts, c, name)[column]
                        for name in ("est.read_accumulate", "est.read_selector", "est.read_host"))
            check(parts == reads, f"{c}: SRAM reads split into {parts}, read cycles {reads} ({label})")

    samples = counts["core.sample_en"][0]
    for c in CHANNELS:
        lines = [r for r in records if r["channel"] == c and r["window"]]
        every = [r for r in records if r["channel"] == c]
        check(lines, f"{c}: no line starts in the window")
        check(len(every) == channel_count(counts, c, "line.starts")[1],
              f"{c}: {len(every)} line records, {channel_count(counts, c, 'line.starts')[1]} line starts in the run")
        for name, key in (("line.starts", None), ("line.real", "real"), ("line.eligible", "eligible")):
            seen = len([r for r in lines if key is None or r[key]])
            check(seen == channel_count(counts, c, name)[0],
                  f"{c}: {seen} window lines for {name}, count {channel_count(counts, c, name)[0]}")
        broad = len([r for r in lines if r["kind"] == "broad"])
        check(broad == channel_count(counts, c, "line.broad")[0],
              f"{c}: {broad} broad window lines, count {channel_count(counts, c, 'line.broad')[0]}")
        for key, name in (("near", "lms.near_step"), ("far", "lms.far_step")):
            total = sum(r[key] for r in lines)
            check(total == channel_count(counts, c, name)[0],
                  f"{c}: window lines hold {total} {name} cycles, count {channel_count(counts, c, name)[0]}")
        held = sum(r["samples"] for r in lines)
        check(held == samples, f"{c}: window lines hold {held} samples, the window {samples} (not whole lines)")
        check(all(r["real"] for r in lines), f"{c}: the window holds a line that is not real")
        check(all(r["samples"] == LINE_SAMPLES for r in lines),
              f"{c}: a window line is not {LINE_SAMPLES} samples long")

        estimates = channel_count(counts, c, "sel.estimates")[0]
        check(estimates > 0, f"{c}: no estimate served in the window")
        check(channel_count(counts, c, "place.estimate_step")[0] == estimates,
              f"{c}: {channel_count(counts, c, 'place.estimate_step')[0]} estimate steps for {estimates} estimates")
        check(channel_count(counts, c, "sel.services")[0] == PASSES * estimates,
              f"{c}: {channel_count(counts, c, 'sel.services')[0]} selector services for {estimates} estimates")
        check(channel_count(counts, c, "est.accumulate_lines")[0] == ACCUMULATE_LINES * estimates,
              f"{c}: {channel_count(counts, c, 'est.accumulate_lines')[0]} accumulating lines for {estimates} estimates")
        check(channel_count(counts, c, "line.eligible")[0] == ESTIMATE_LINES * estimates,
              f"{c}: {channel_count(counts, c, 'line.eligible')[0]} eligible lines for {estimates} estimates")


# ============================================================================
# Derivation
# ============================================================================

def field_pairs():
    kinds = [kind for kind, lines in FIELD_KINDS for _ in range(lines)]
    pairs = defaultdict(int)
    for index, kind in enumerate(kinds):
        pairs[(kinds[index - 1], kind)] += 1
    return pairs


# The window sees each kind of line after its own kind of predecessor, since
# an echo reaches at most 802 samples, less than one line, into the next.
def step_rates(records, channel):
    series = [r for r in records if r["channel"] == channel]
    sums = defaultdict(lambda: [0, 0, 0])
    for index, record in enumerate(series):
        if not record["window"]:
            continue
        check(index > 0, f"{channel}: the first window line has no line before it")
        pair = (series[index - 1]["kind"], record["kind"])
        sums[pair][0] += 1
        sums[pair][1] += record["near"]
        sums[pair][2] += record["far"]
    rates = {}
    for pair, (lines, near, far) in sums.items():
        rates[pair] = (lines, near / lines, far / lines)
    return rates


def derive(counts, records):
    field_lines = sum(lines for _, lines in FIELD_KINDS)
    field_samples = field_lines * LINE_SAMPLES
    field_cycles = field_samples * ENABLE_PERIOD / ENABLES
    pairs = field_pairs()

    rows = []
    costs = []

    def row(unit, name, bench, field):
        rows.append((unit, name, bench, field))

    row("core", "sample_en", counts["core.sample_en"][0], field_samples)

    total_estimates = sum(channel_count(counts, c, "sel.estimates")[0] for c in CHANNELS)
    field_estimates = FIELD_ESTIMATES * len(CHANNELS)
    per_estimate = counts["sel.working"][0] / total_estimates
    row("sel", "working", counts["sel.working"][0], per_estimate * field_estimates)
    costs.append(("sel", "selector cycles per estimate", per_estimate))
    for name in SEL_STATES:
        cost = counts[name][0] / total_estimates
        row("sel", name.replace("sel.", ""), counts[name][0], cost * field_estimates)
    row("reg", "requests", counts["reg.requests"][0], 0)
    row("reg", "access", counts["reg.access"][0], 0)

    for c in CHANNELS:
        def get(name):
            return channel_count(counts, c, name)[0]

        estimates = get("sel.estimates")
        lines = get("est.accumulate_lines")
        write_cost = get("est.write") / lines
        read_cost = get("est.read_accumulate") / lines
        select_cost = get("est.read_selector") / estimates
        costs.append((c, "SRAM writes per accumulating line", write_cost))
        costs.append((c, "SRAM accumulate reads per accumulating line", read_cost))
        costs.append((c, "SRAM selector reads per estimate", select_cost))
        field_reads = (read_cost * ACCUMULATE_LINES + select_cost) * FIELD_ESTIMATES
        row(c, "est.write", get("est.write"), write_cost * ACCUMULATE_LINES * FIELD_ESTIMATES)
        row(c, "est.read", get("est.read"), field_reads)
        row(c, "est.read_accumulate", get("est.read_accumulate"), read_cost * ACCUMULATE_LINES * FIELD_ESTIMATES)
        row(c, "est.read_selector", get("est.read_selector"), select_cost * FIELD_ESTIMATES)
        row(c, "est.read_host", get("est.read_host"), 0)

        cost = get("sel.working") / estimates
        costs.append((c, "selector cycles per estimate", cost))
        row(c, "sel.working", get("sel.working"), cost * FIELD_ESTIMATES)

        rates = step_rates(records, c)
        near = 0.0
        far = 0.0
        for pair, field_count in sorted(pairs.items()):
            check(pair in rates, f"{c}: no window line of kind {pair[1]} after a {pair[0]} line")
            bench_lines, near_rate, far_rate = rates[pair]
            near += field_count * near_rate
            far += field_count * far_rate
            costs.append((c, f"near steps per {pair[1]} line after {pair[0]} ({bench_lines} seen)", near_rate))
            costs.append((c, f"far steps per {pair[1]} line after {pair[0]} ({bench_lines} seen)", far_rate))
        row(c, "lms.near_step", get("lms.near_step"), near)
        row(c, "lms.far_step", get("lms.far_step"), far)

        for name in ("lms.load_clear", "place.estimate_step", "place.apply_estimate", "place.held"):
            cost = get(name) / estimates
            costs.append((c, f"{name} cycles per estimate", cost))
            row(c, name, get(name), cost * FIELD_ESTIMATES)
        row(c, "place.apply_host", get("place.apply_host"), 0)

    lines = []
    for c in CHANNELS:
        lines.append((c, "real lines", channel_count(counts, c, "line.real")[0], field_lines))
        lines.append((c, "broad lines", channel_count(counts, c, "line.broad")[0], dict(FIELD_KINDS)["broad"]))
        lines.append((c, "eligible lines", channel_count(counts, c, "line.eligible")[0], FIELD_ELIGIBLE))
        lines.append((c, "accumulating lines", channel_count(counts, c, "est.accumulate_lines")[0],
                      ACCUMULATE_LINES * FIELD_ESTIMATES))
        lines.append((c, "selector services", channel_count(counts, c, "sel.services")[0], PASSES * FIELD_ESTIMATES))
        lines.append((c, "estimates served", channel_count(counts, c, "sel.estimates")[0], FIELD_ESTIMATES))
    return field_lines, field_cycles, rows, costs, lines


# ============================================================================
# Report
# ============================================================================

def share(count, cycles):
    return 100.0 * count / cycles


def factor(bench, field):
    if field == 0:
        return "-" if bench == 0 else "n/a"
    return f"{bench / field:.2f}"


def report(bounds, counts, field_lines, field_cycles, rows, costs, lines):
    cycles = counts["core.cycles"][0]
    t1, t2 = bounds
    print("Activity shares of the steady power window and of a real field")
    print()
    print(f"bench window   {t1:.3f} to {t2:.3f} ns, {cycles} core cycles")
    print(f"real field     {field_lines} lines of {LINE_SAMPLES} samples, {field_cycles:.0f} core cycles"
          f" ({ENABLES} enables per {ENABLE_PERIOD} cycles)")
    print()
    header = f"{'unit':<5} {'event':<22} {'bench':>9} {'bench %':>9} {'field':>11} {'field %':>9} {'factor':>7}"
    print(header)
    print("-" * len(header))
    for unit, name, bench, field in rows:
        bench_share = share(bench, cycles)
        field_share = share(field, field_cycles)
        print(f"{unit:<5} {name:<22} {bench:>9d} {bench_share:>9.4f} {field:>11.1f} {field_share:>9.4f}"
              f" {factor(bench_share, field_share):>7}")
    print()
    print(f"{'unit':<5} {'count':<22} {'bench':>9} {'field':>11}")
    for unit, name, bench, field in lines:
        print(f"{unit:<5} {name:<22} {bench:>9d} {field:>11d}")
    print()
    print("Per-event costs from the bench window")
    for unit, name, value in costs:
        print(f"{unit:<5} {name:<58} {value:>9.2f}")
    print()
    print("WINDOW PASS")


def main():
    parser = argparse.ArgumentParser(description="Activity shares of the steady power window")
    parser.add_argument("log", help="workload log with the FIGURE and MONITOR lines")
    arguments = parser.parse_args()
    try:
        bounds, window, counts, records = read_log(arguments.log)
        check_counts(bounds, window, counts, records)
        field_lines, field_cycles, rows, costs, lines = derive(counts, records)
    except Failure as failure:
        print(f"WINDOW FAIL: {failure}")
        return 1
    report(bounds, counts, field_lines, field_cycles, rows, costs, lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
