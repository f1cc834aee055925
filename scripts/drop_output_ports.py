#!/usr/bin/env python3
# ============================================================================
# drop_output_ports.py : netlist copy with chosen top outputs made wires
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_output_ports.py NETLIST.v OUT.v TOP PORT...")
    source, target, top = sys.argv[1:4]
    ports = set(sys.argv[4:])
    text = open(source).read()

    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit(f"drop_output_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_output_ports: {top} has no port {', '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    start, end = header.span()
    body = text[end:]

    # The declarations stay as wires, so the drivers inside keep their nets.
    module_end = body.index("endmodule")
    declarations = body[:module_end]
    for port in ports:
        pattern = rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;"
        declarations, count = re.subn(pattern, rf"\1wire\2{port};", declarations, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_output_ports: {port} is not declared as an output of {top}")

    with open(target, "w") as out:
        out.write(text[:start] + f"module {top} ({kept});" + declarations + body[module_end:])


if __name__ == "__main__":
    main()
