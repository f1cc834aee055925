#!/usr/bin/env python3
"""Write the design file of a speed grade: a copy of design.json with the
core clock's period and target set to the grade's period.

Sign-off adds the design's first clock period to every bench run, so the
fast grade's configuration (signoff/lufira_gcr_fast.toml) names this copy,
and its bench, power and throughput runs take the grade's period. The copy
is written into build/ and never committed; the file list and every other
key stay those of design.json.

usage: design_grade.py DESIGN_JSON PERIOD_NS OUT_JSON
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, period, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    design = json.load(open(source))
    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(core) != 1 or design["clocks"][0] is not core[0]:
        sys.exit(f"design_grade: {source} must name core_clk first, once")
    if not 0.0 < period <= core[0]["period_ns"]:
        sys.exit(f"design_grade: a grade's period must lie in (0, {core[0]['period_ns']}] ns, not {period}")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_grade: {out}: core_clk at {period} ns")


if __name__ == "__main__":
    main()
