#!/usr/bin/env python3
# ============================================================================
# sweep_sets.py : the runs of the peak analysis sweeps of release 4.4
# ============================================================================
# Writes one line per testbench run: name, TAPS, sync pulse in samples, and
# the echoes of channel 0 and channel 1 as delay:gain pairs joined by commas
# (gains in 1/256). Sets:
#   wide     one echo of +-0.12 and +-0.2 (31 and 51) at every delay from
#            W - 4 to 300, on pulses of 36, 44, 53, 60, 80, 100 and 127
#            samples, at TAPS 9 and 4; channel 1 has the gain negated
#   pairs    two echoes, +-0.12/+-0.12 and +-0.15/+-0.12 (31 and 38), one
#            and two widths apart, the first at delays 100 to 260, pulses of
#            44 samples, TAPS 9; channel 1 has both gains negated
#   triples  COUNT random sets of three echoes of +-0.08 to +-0.25 (20 to
#            64), 10 to 24 samples apart, the first at delays 12 to 231,
#            pulses of 44 samples, TAPS 9; one set a channel, drawn from a
#            fixed seed so that every run of the script gives the same sets
import argparse
import random


def wide():
    for pulse in (36, 44, 53, 60, 80, 100, 127):
        for taps in (9, 4):
            for gain in (31, 51):
                for delay in range(pulse - 4, 301):
                    yield f"w{pulse}_t{taps}_g{gain}_d{delay}", taps, pulse, f"{delay}:{gain}", f"{delay}:{-gain}"


def pairs():
    for apart in (1, 2):
        for first, second in ((31, 31), (31, -31), (38, 31), (38, -31)):
            for delay in range(100, 261):
                later = delay + 44 * apart
                name = f"p{apart}_g{first}_{second}_d{delay}".replace("-", "m")
                yield (name, 9, 44, f"{delay}:{first},{later}:{second}", f"{delay}:{-first},{later}:{-second}")


def triples(count):
    draw = random.Random(42)
    sets = []
    for _ in range(count):
        first = draw.randint(12, 231)
        second = first + draw.randint(10, 24)
        third = second + draw.randint(10, 24)
        sets.append(",".join(f"{d}:{draw.choice((-1, 1)) * draw.randint(20, 64)}" for d in (first, second, third)))
    for i in range(0, count - 1, 2):
        yield f"tr{i:03d}", 9, 44, sets[i], sets[i + 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=("wide", "pairs", "triples"))
    parser.add_argument("--count", type=int, default=120, help="sets of three echoes (even)")
    args = parser.parse_args()
    runs = {"wide": wide, "pairs": pairs, "triples": lambda: triples(args.count)}[args.set]()
    for name, taps, pulse, first, second in runs:
        print(name, taps, pulse, first, second)


if __name__ == "__main__":
    main()
