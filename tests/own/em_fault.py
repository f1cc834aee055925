#!/usr/bin/env python3
# ============================================================================
# em_fault.py : copy of IR currents with one wire overloaded
# ============================================================================

import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run folder with ir/NET.current.csv")
    parser.add_argument("out", help="a folder laid out like a run, for the damaged copy")
    parser.add_argument("--layer", default="Metal1")
    parser.add_argument("--factor", type=float, default=100.0)
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.run, "ir").glob("*.current.csv"))
    if not sources:
        print(f"no *.current.csv in {args.run}/ir")
        return 1
    target = pathlib.Path(args.out, "ir")
    target.mkdir(parents=True, exist_ok=True)
    for old in target.glob("*.current.csv"):
        old.unlink()

    # The wire row with the most current on the layer is the one damaged.
    chosen = None
    texts = {}
    for source in sources:
        lines = source.read_text().splitlines()
        texts[source.name] = lines
        for number, line in enumerate(lines[1:], 1):
            fields = line.split(",")
            if len(fields) == 7 and fields[0] == fields[3] == args.layer and (fields[1] == fields[4] or fields[2] == fields[5]):
                current = abs(float(fields[6]))
                if chosen is None or current > chosen[0]:
                    chosen = (current, source.name, number)
    if chosen is None:
        print(f"no wire row on {args.layer}")
        return 1

    current, name, number = chosen
    fields = texts[name][number].split(",")
    fields[6] = f"{current * args.factor:.3e}"
    texts[name][number] = ",".join(fields)
    for source_name, lines in texts.items():
        (target / source_name).write_text("\n".join(lines) + "\n")
    place = f"({float(fields[1]):g}, {float(fields[2]):g})-({float(fields[4]):g}, {float(fields[5]):g})"
    print(f"{name[:-len('.current.csv')]} {args.layer} wire {place}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
