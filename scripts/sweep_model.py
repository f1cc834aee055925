#!/usr/bin/env python3
# ============================================================================
# sweep_model.py : the peak analysis sweeps on the model's placements
# ============================================================================
# sweep_model.py cases DIR SET...   writes DIR/cases_<TAPS>.txt, one case a
#                                   line for tb/gcr_sel_harness.sv
# sweep_model.py judge DIR SET...   reads DIR/cases_<TAPS>.txt and the
#                                   harness's DIR/result_<TAPS>.log, prints a
#                                   table a set and the misses, and exits 1
#                                   on any miss or any case without a result
# The sets are those of scripts/sweep_sets.py with every first delay (step
# 1), each channel of a run one case. A case is placed when every echo
# beyond the near group (delay above TAPS + 1) has a used group whose
# starting tap lies at its delay with a coefficient of its sign within 25%
# of 8 times its gain in 1/256 (the specification, section 5.5: gain times
# 2048), and no group starts a tap at any other delay. This judges the
# placement alone; the residual of section 6.2 needs the testbench's runs
# (make selector-sweeps, selector-sweeps-4-5).
import argparse
import collections
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def runs(name):
    out = subprocess.run([sys.executable, os.path.join(HERE, "sweep_sets.py"), name, "--step", "1"],
                         check=True, capture_output=True, text=True).stdout
    for line in out.splitlines():
        run, taps, pulse, first, second = line.split()
        if float(pulse) != int(float(pulse)):
            sys.exit(f"sweep_model: the harness takes whole-sample pulses, not {pulse} ({run})")
        yield f"{name}.{run}.0", int(taps), int(float(pulse)), first
        yield f"{name}.{run}.1", int(taps), int(float(pulse)), second


def echoes_of(text):
    return [tuple(int(v) for v in part.split(":")) for part in text.split(",")]


def placed(taps, echoes, line):
    parts = line.split()
    if parts[2] != "ok" or parts[3] != "1":
        return False
    groups = {}
    for item in parts[parts.index("groups") + 1:]:
        match = re.fullmatch(r"(\d+)\+(\d+):(-?\d+)p?", item)
        if not match:
            raise ValueError(f"unparsed group '{item}' in: {line}")
        groups[int(match.group(1)) + int(match.group(2))] = int(match.group(3))
    delays = [d for d, _ in echoes]
    for delay, gain in echoes:
        if delay <= taps + 1:
            continue
        want = 8 * gain
        if delay not in groups or abs(groups[delay] - want) > 0.25 * abs(want):
            return False
    return all(delay in delays for delay in groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("cases", "judge"))
    parser.add_argument("dir")
    parser.add_argument("sets", nargs="+")
    parser.add_argument("--show", type=int, default=20, help="misses to print")
    args = parser.parse_args()
    cases = [case for name in args.sets for case in runs(name)]
    by_taps = collections.defaultdict(list)
    for case in cases:
        by_taps[case[1]].append(case)

    if args.action == "cases":
        os.makedirs(args.dir, exist_ok=True)
        for taps, listed in sorted(by_taps.items()):
            with open(os.path.join(args.dir, f"cases_{taps}.txt"), "w") as out:
                for name, _, pulse, echoes in listed:
                    out.write(f"{name} {pulse} {echoes}\n")
        print(" ".join(str(taps) for taps in sorted(by_taps)))
        return 0

    results = {}
    for taps in sorted(by_taps):
        path = os.path.join(args.dir, f"result_{taps}.log")
        done = None
        with open(path) as log:
            for line in log:
                if line.startswith("RES "):
                    results[(taps, line.split()[1])] = line.strip()
                elif line.startswith("HARNESS DONE "):
                    done = int(line.split()[2])
        if done != len(by_taps[taps]):
            print(f"sweep_model: {path} reports {done} cases, not {len(by_taps[taps])}")
            return 1
    table = collections.OrderedDict((name, [0, 0]) for name in args.sets)
    misses = []
    for name, taps, pulse, echoes in cases:
        line = results.get((taps, name))
        if line is None:
            print(f"sweep_model: no result for {name}")
            return 1
        table[name.split(".")[0]][0] += 1
        if not placed(taps, echoes_of(echoes), line):
            table[name.split(".")[0]][1] += 1
            misses.append(f"miss  TAPS {taps} pulse {pulse} echoes {echoes}: {line}")
    for line in misses[:args.show]:
        print(line)
    total = 0
    for name, (count, missed) in table.items():
        print(f"sweep_model {name}: {count} cases, {missed} not placed")
        total += missed
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
