#!/usr/bin/env python3
# ============================================================================
# make_bad_defs.py : faulty copies of a placed DEF for the floorplan check
# ============================================================================
import pathlib
import re
import sys

# ============================================================================
# Faults
# ============================================================================


def move_pin_east(text):
    """sample_en leaves the west edge for the east edge."""
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    east = int(die.group(3))
    pattern = re.compile(r"(- sample_en \+ NET sample_en .*?\+ FIXED \( )(\d+) (\d+)( \) )N", re.S)
    return pattern.sub(lambda m: f"{m.group(1)}{east - 360} {m.group(3)}{m.group(4)}S", text, count=1)


def cell_into_keepout(text):
    """One standard cell moves to (100, 100) um, inside the keep-out."""
    pattern = re.compile(r"^(    - \S+ sg13g2_\S+ .*?\+ PLACED \( )\d+ \d+( \) \w+ ;)", re.M)
    return pattern.sub(r"\g<1>100320 100800\g<2>", text, count=1)


def cut_chain(text):
    """The scan input of the first flop on chain 3 is taken off its net."""
    pattern = re.compile(r"^(    - scan_chain_3_in \( scan_in_buffer_3 X \)) \( \S+ SCD \)", re.M)
    return pattern.sub(r"\g<1>", text, count=1)


def flip_macro(text):
    """Channel 1's estimator SRAM is mirrored, so its pins face north."""
    pattern = re.compile(r"^(    - u_ch1\.u_est\.u_ram\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )N ;", re.M)
    return pattern.sub(r"\g<1>FS ;", text, count=1)


def chip_layer_strap(text):
    """One supply strap moves from TopMetal1 to TopMetal2."""
    start = text.index("\nSPECIALNETS")
    head, tail = text[:start], text[start:]
    return head + re.sub(r"NEW TopMetal1 ", "NEW TopMetal2 ", tail, count=1)


FAULTS = [
    ("pin_moved",      move_pin_east,     "FAIL pins",     "sample_en on east"),
    ("cell_in_keep",   cell_into_keepout, "FAIL keep-out", "such as cell"),
    ("chain_cut",      cut_chain,         "FAIL scan",     "chain 3"),
    ("macro_flipped",  flip_macro,        "FAIL macros",   "u_ch1.u_est.u_ram.u_macro pins face north"),
    ("chip_layer",     chip_layer_strap,  "FAIL layers",   "1 shapes on TopMetal2"),
]

# ============================================================================
# Main
# ============================================================================


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: make_bad_defs.py PLACED.def OUT_DIR")
    source = pathlib.Path(sys.argv[1])
    out_dir = pathlib.Path(sys.argv[2])
    out_dir.mkdir(parents=True, exist_ok=True)
    text = source.read_text()

    with open(out_dir / "faults.txt", "w") as listing:
        for name, damage, line, detail in FAULTS:
            damaged = damage(text)
            if damaged == text:
                sys.exit(f"{name}: the fault found nothing to change in {source}")
            (out_dir / f"{name}.def").write_text(damaged)
            listing.write(f"{name}\t{line}\t{detail}\n")
    print(f"{len(FAULTS)} faulty copies of {source.name} in {out_dir}")


if __name__ == "__main__":
    main()
