#!/usr/bin/env python3
# ============================================================================
# bad_arc.py : faulty copy of a block timing model
# ============================================================================
"""Copy a timing model with the delay tables of one output raised by 100 ps
and every timing group of one input removed.

Usage: bad_arc.py SOURCE TARGET [--late OUTPUT] [--remove INPUT]
(by default video_ch0[3] and sample_ch1[4])"""
import argparse
import re

SHIFT_NS = 0.100


def pin_span(text, name):
    """Start and end of the pin group of one port."""
    start = text.index(f'pin("{name}")')
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise SystemExit(f"unbalanced pin group of {name}")


def shift_delays(group, name):
    """Raise every value of the cell_rise and cell_fall tables."""
    def shift_table(match):
        values = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group()) + SHIFT_NS:.5f}",
                        match.group(2))
        return match.group(1) + values
    changed, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)", shift_table, group)
    if not count:
        raise SystemExit(f"{name} has no delay table")
    return changed


def drop_timing(group, name):
    """Remove every timing() group."""
    kept, count = [], 0
    position = 0
    while True:
        start = group.find("timing()", position)
        if start < 0:
            kept.append(group[position:])
            break
        depth, end = 0, None
        for index in range(group.index("{", start), len(group)):
            if group[index] == "{":
                depth += 1
            elif group[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        kept.append(group[position:start])
        position = end
        count += 1
    if not count:
        raise SystemExit(f"{name} has no timing group")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--late", default="video_ch0[3]", help="output whose delays are raised")
    parser.add_argument("--remove", default="sample_ch1[4]", help="input whose timing groups are removed")
    args = parser.parse_args()
    text = open(args.source).read()
    for name, edit in ((args.late, shift_delays), (args.remove, drop_timing)):
        start, end = pin_span(text, name)
        text = text[:start] + edit(text[start:end], name) + text[end:]
    text = text.replace("/* generated-by:", "/* faulty copy for the liberty check, from", 1)
    open(args.target, "w").write(text)
    print(f"{args.target}: {args.late} delays +{SHIFT_NS * 1000:.0f} ps, {args.remove} timing removed")


if __name__ == "__main__":
    main()
