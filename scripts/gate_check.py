#!/usr/bin/env python3
# ============================================================================
# gate_check.py : writes the gated-group register monitor from a netlist
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
FLOP_CELL = re.compile(r"^sg13g2_s?df")

# ---------------------------------------------------------------- netlist
def read_cells(path):
    text = open(path).read()
    cells = []
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells.append((master, name.lstrip("\\"), pins))
    return cells


def register_ref(name):
    name = re.sub(r"\$.*$", "", name)
    if not re.fullmatch(r"[A-Za-z_][\w.\[\]]*", name):
        raise ValueError(f"register name not usable as a reference: {name}")
    return name


# ---------------------------------------------------------------- monitor text
def write_monitor(groups, top, clock, out):
    lines = []
    add = lines.append
    add("// ============================================================================")
    add("// gcr_gate_check.sv : written by scripts/gate_check.py, do not edit")
    add("// ============================================================================")
    add("")
    add("module gcr_gate_check;")
    add("")
    for index, (gate, parent, registers) in enumerate(groups):
        width = len(registers)
        add(f"  // ---------------------------------------------------------------- {gate}")
        add(f"  logic [{width - 1}:0] state_{index};")
        add(f"  logic [{width - 1}:0] snap_{index};")
        add(f"  logic closed_{index} = 1'b0;")
        add(f"  logic enable_prev_{index} = 1'b1;")
        add(f"  logic reset_seen_{index} = 1'b1;")
        add(f"  longint closed_cycles_{index} = 0;")
        add(f"  longint changes_{index} = 0;")
        add("")
        add(f"  assign state_{index} = {{")
        refs = [f"    {top}.{ref}" for ref in registers]
        add(",\n".join(refs))
        add("  };")
        add("")
        add(f"  always @({top}.{parent}.rst_n) begin")
        add(f"    if ({top}.{parent}.rst_n !== 1'b1) reset_seen_{index} = 1'b1;")
        add("  end")
        add("")
        add(f"  always @(posedge {top}.{clock}) begin")
        add(f"    if (closed_{index} && !reset_seen_{index}) begin")
        add(f"      closed_cycles_{index}++;")
        add(f"      if (state_{index} !== snap_{index}) begin")
        add(f"        changes_{index}++;")
        add(f"        if (changes_{index} <= 3) begin")
        add(f"          $display(\"GATE CHECK: {gate} closed at %0t ns, registers changed: %0d bits\", $realtime, $countones(state_{index} ^ snap_{index}));")
        add("        end")
        add("      end")
        add("    end")
        add("`ifdef GATE_CHECK_LATE")
        add(f"    closed_{index} = (enable_prev_{index} === 1'b0);")
        add(f"    enable_prev_{index} = {top}.{gate}.enable;")
        add("`else")
        add(f"    closed_{index} = ({top}.{gate}.enable === 1'b0);")
        add("`endif")
        add(f"    reset_seen_{index} = ({top}.{parent}.rst_n !== 1'b1);")
        add(f"    snap_{index} = state_{index};")
        add("  end")
        add("")
    add("  final begin")
    for index, (gate, parent, registers) in enumerate(groups):
        add(f"    $display(\"GATE CHECK {gate}: {len(registers)} registers, %0d closed cycles, %0d with a change\",")
        add(f"             closed_cycles_{index}, changes_{index});")
    add("  end")
    add("")
    add("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")


# ---------------------------------------------------------------- verdict
def summarize(logs, groups_file, expect_changes):
    groups = [line.split()[0] for line in open(groups_file) if line.strip()]
    closed = {gate: 0 for gate in groups}
    changed = {gate: 0 for gate in groups}
    failed = []
    for log in logs:
        text = open(log).read()
        if not re.search(r"^BENCH PASS$", text, re.M):
            failed.append(f"{log}: no BENCH PASS")
        for gate in groups:
            match = re.search(rf"^GATE CHECK {re.escape(gate)}: (\d+) registers, (\d+) closed cycles, (\d+) with a change$", text, re.M)
            if not match:
                failed.append(f"{log}: no summary for {gate}")
                continue
            closed[gate] += int(match.group(2))
            changed[gate] += int(match.group(3))
    for gate in groups:
        if closed[gate] == 0:
            failed.append(f"{gate}: never closed, so never checked")
        elif expect_changes and changed[gate] == 0:
            failed.append(f"{gate}: the late enable changed no register (fault missed)")
        elif not expect_changes and changed[gate] != 0:
            failed.append(f"{gate}: {changed[gate]} closed cycles with a register change")
        print(f"{gate:28s} {closed[gate]:10d} closed cycles {changed[gate]:8d} with a change")
    for line in failed:
        print(f"FAIL {line}")
    label = "GATE CHECK FAULT" if expect_changes else "GATE CHECK"
    print(f"{label} {'FAIL' if failed else 'PASS'}: {len(groups)} groups, {len(logs)} runs")
    return 1 if failed else 0


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--gates", nargs="+", help="gate instance patterns, without .u_cell")
    parser.add_argument("--top", default="lufira_gcr_tb.dut")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out")
    parser.add_argument("--summarize", nargs="+", metavar="LOG")
    parser.add_argument("--groups", help="group list written with the monitor")
    parser.add_argument("--expect-changes", action="store_true")
    args = parser.parse_args()

    if args.summarize:
        sys.exit(summarize(args.summarize, args.groups, args.expect_changes))

    cells = read_cells(args.netlist)
    gates = {}
    for master, name, pins in cells:
        if master == GATE_CELL and name.endswith(".u_cell"):
            path = name[: -len(".u_cell")]
            if any(fnmatch.fnmatchcase(path, pattern) for pattern in args.gates):
                gates[pins["GCLK"]] = path
    for pattern in args.gates:
        if not any(fnmatch.fnmatchcase(path, pattern) for path in gates.values()):
            sys.exit(f"gate-check: no clock gate matches {pattern}")

    members = {net: [] for net in gates}
    for master, name, pins in cells:
        if FLOP_CELL.match(master) and pins.get("CLK") in members:
            members[pins["CLK"]].append(register_ref(name))

    groups = []
    for net, path in sorted(gates.items(), key=lambda item: item[1]):
        if not members[net]:
            sys.exit(f"gate-check: clock gate {path} drives no register")
        parent = path.rsplit(".", 1)[0]
        groups.append((path, parent, sorted(members[net])))

    write_monitor(groups, args.top, args.clock, args.out)
    with open(os.path.splitext(args.out)[0] + ".groups", "w") as listing:
        for path, parent, registers in groups:
            listing.write(f"{path} {len(registers)}\n")
            print(f"gate-check: {path}: {len(registers)} registers")


if __name__ == "__main__":
    main()
