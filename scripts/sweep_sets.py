#!/usr/bin/env python3
# ============================================================================
# sweep_sets.py : the runs of the peak analysis sweeps of releases 4.4 and 4.5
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
# Release 4.5 (every fourth first delay where the set says 'steps of 4'; the
# step can be set with --step, and --sample keeps every n-th run of a set):
#   held     two echoes, +-0.12/+-0.12, +-0.15/+-0.12 and +-0.12/+-0.15, the
#            second W - 4 to W + 4 after the first, the first at delays 100
#            to 260 in steps of 4, pulses of 36, 44 and 60 samples, TAPS 9;
#            channel 0 has the signs ++ or +-, channel 1 -- or -+
#   places   +-0.12/+-0.12 and +-0.15/+-0.12, one and two widths apart, the
#            first at 100 to 260 in steps of 4, pulses of 44, 52, 53, 56, 60,
#            65 and 80 samples, TAPS 9; signs as in held
#   darkpair +-0.12/+-0.12 and +-0.15/+-0.12, the first at W - 12 to W - 1
#            and the second one width later, every pulse from 70 to 127
#            samples, TAPS 9; signs as in held
#   left     one echo of +-0.12 and +-0.2 at every delay from W - 14 to
#            W - 6, every pulse from 53 to 127 samples, TAPS 4 and 5;
#            channel 1 has the gain negated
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


def signed_pairs(first, second):
    # same signs on channel 0 (+ +) and 1 (- -), opposite on 0 (+ -) and 1 (- +)
    yield "s", (first, second), (-first, -second)
    yield "o", (first, -second), (-first, second)


def pair_run(name, taps, pulse, d1, d2, gains):
    (a0, b0), (a1, b1) = gains
    return (name.replace("-", "m"), taps, pulse, f"{d1}:{a0},{d2}:{b0}", f"{d1}:{a1},{d2}:{b1}")


def held(step):
    for pulse in (36, 44, 60):
        for apart in range(pulse - 4, pulse + 5):
            for first, second in ((31, 31), (38, 31), (31, 38)):
                for tag, g0, g1 in signed_pairs(first, second):
                    for delay in range(100, 261, step):
                        yield pair_run(f"h{pulse}_s{apart}_g{first}_{second}{tag}_d{delay}", 9, pulse,
                                       delay, delay + apart, (g0, g1))


def places(step):
    for pulse in (44, 52, 53, 56, 60, 65, 80):
        for apart in (1, 2):
            for first, second in ((31, 31), (38, 31)):
                for tag, g0, g1 in signed_pairs(first, second):
                    for delay in range(100, 261, step):
                        yield pair_run(f"c{pulse}_a{apart}_g{first}_{second}{tag}_d{delay}", 9, pulse,
                                       delay, delay + apart * pulse, (g0, g1))


def darkpair():
    for pulse in range(70, 128):
        for first, second in ((31, 31), (38, 31)):
            for tag, g0, g1 in signed_pairs(first, second):
                for delay in range(pulse - 12, pulse):
                    yield pair_run(f"k{pulse}_g{first}_{second}{tag}_d{delay}", 9, pulse,
                                   delay, delay + pulse, (g0, g1))


def left():
    for taps in (4, 5):
        for pulse in range(53, 128):
            for gain in (31, 51):
                for delay in range(pulse - 14, pulse - 5):
                    yield f"l{pulse}_t{taps}_g{gain}_d{delay}", taps, pulse, f"{delay}:{gain}", f"{delay}:{-gain}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("set", choices=("wide", "pairs", "triples", "held", "places", "darkpair", "left"))
    parser.add_argument("--count", type=int, default=120, help="sets of three echoes (even)")
    parser.add_argument("--step", type=int, default=4, help="step of the first delay in held and places")
    parser.add_argument("--sample", type=int, default=1, help="keep every SAMPLE-th run, from the first")
    args = parser.parse_args()
    runs = {"wide": wide, "pairs": pairs, "triples": lambda: triples(args.count),
            "held": lambda: held(args.step), "places": lambda: places(args.step),
            "darkpair": darkpair, "left": left}[args.set]()
    for index, (name, taps, pulse, first, second) in enumerate(runs):
        if index % args.sample == 0:
            print(name, taps, pulse, first, second)


if __name__ == "__main__":
    main()
