#!/usr/bin/env python3
# ============================================================================
# damage_cone.py : anchored cone and spare mix with faults
# ============================================================================

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cone", help="an anchored cone of eco/cone_anchor.py")
    parser.add_argument("config", help="a make file with SPARE_CLUSTER")
    parser.add_argument("--cone-out", required=True)
    parser.add_argument("--config-out", required=True)
    parser.add_argument("--kind", default="sg13g2_dlygate4sd3_1",
                        help="a cell that no spare cluster carries")
    args = parser.parse_args()

    # The first register of a nearest-register anchor gets a name that no
    # layout has.
    cone = json.load(open(args.cone))
    damaged = None
    for anchor in cone["anchors"]:
        for side in ("fanin", "fanout"):
            for member in anchor.get(side, {}).get("members", []):
                if "register" in member and damaged is None:
                    member["register"] += "_absent"
                    damaged = member["register"]
    if damaged is None:
        print(f"{args.cone}: no anchor by nearest registers to damage")
        return 1
    json.dump(cone, open(args.cone_out, "w"), indent=1)

    # One kind more in the spare mix, which the layout does not carry.
    text = open(args.config).read()
    mix = re.compile(r"^(\s*(?:export\s+)?SPARE_CLUSTER\s*[:?]?=)", re.M)
    if not mix.search(text):
        print(f"{args.config}: no SPARE_CLUSTER")
        return 1
    open(args.config_out, "w").write(mix.sub(rf"\1 {args.kind} 1", text, count=1))

    print(f"register {damaged}, kind {args.kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
