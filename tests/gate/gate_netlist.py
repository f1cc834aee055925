#!/usr/bin/env python3
# ============================================================================
# gate_netlist.py : scan chain walk and faulty netlist copies
# ============================================================================
import argparse
import os
import re
import sys

CHAIN_COUNT = 16
FLOP_CELL = re.compile(r"^sg13g2_s?df")
PASS_CELL = re.compile(r"^sg13g2_(buf|dlygate)")
INVERT_CELL = re.compile(r"^sg13g2_inv_")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}
SYNC_FIRST_STAGE = re.compile(r"\.stage1(\$|$)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

# ============================================================================
# Netlist
# ============================================================================


def strip_name(name):
    """Escaped identifiers lose their backslash and closing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) or name.startswith("1'b"):
        return name
    return f"\\{name} "


def statements(text):
    """Statements of the flat module, each with its offset in the text."""
    text = re.sub(r"//[^\n]*", lambda m: " " * len(m.group(0)), text)
    start = 0
    for match in re.finditer(r";", text):
        yield start, text[start:match.start()]
        start = match.end()


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.offsets = {}
        self.loads = {}
        self.aliases = {}
        self.parse()

    @classmethod
    def read(cls, path):
        with open(path) as handle:
            return cls(handle.read())

    def parse(self):
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        head_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(", re.S)
        for offset, body in statements(self.text):
            words = body.split()
            if not words or words[0] in KEYWORDS:
                if words and words[0] == "assign":
                    left, right = body.split("assign", 1)[1].split("=", 1)
                    self.aliases.setdefault(strip_name(right), []).append(strip_name(left))
                continue
            head = head_pattern.match(body)
            if not head:
                continue
            cell = head.group(1)
            name = strip_name(head.group(2))
            pins = {pin: strip_name(net) for pin, net in pin_pattern.findall(body[head.end():])}
            self.cells[name] = cell
            self.pins[name] = pins
            self.offsets[name] = offset
            for pin, net in pins.items():
                if net:
                    self.loads.setdefault(net, []).append((name, pin))

    def driver(self, net):
        for name, pin in self.loads.get(net, []):
            if pin in OUTPUT_PINS:
                return name
        for source, targets in self.aliases.items():
            if net in targets:
                return self.driver(source)
        return None

    def flop_driving(self, net):
        """The flop behind a net, through buffers and inverters."""
        for _ in range(64):
            name = self.driver(net)
            if name is None:
                return None
            cell = self.cells[name]
            if FLOP_CELL.match(cell):
                return name
            if not (PASS_CELL.match(cell) or INVERT_CELL.match(cell)):
                return None
            net = self.pins[name]["A"]
        return None

    def clock_depth(self, net):
        """Cells between a clock pin and its port, and whether a clock gate
        is among them."""
        depth = 0
        gated = False
        for _ in range(256):
            name = self.driver(net)
            if name is None:
                break
            pins = self.pins[name]
            if "CLK" in pins and "GCLK" in pins:
                gated = True
                net = pins["CLK"]
            elif "A" in pins:
                net = pins["A"]
            else:
                break
            depth += 1
        return depth, gated

    def find_instance(self, name):
        """An instance by its full name, or by its name before the
        synthesis suffix that starts with a dollar sign."""
        if name in self.cells:
            return name
        matches = [other for other in self.cells if other.split("$", 1)[0] == name]
        return matches[0] if len(matches) == 1 else None

    def flops(self):
        return [name for name, cell in self.cells.items() if FLOP_CELL.match(cell)]

    def scan_successors(self, net, inverted=False, seen=None):
        """Scan inputs and ports that the net reaches through buffers and
        inverters, each with the parity of the inverters on the way."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for alias in self.aliases.get(net, []):
            found += self.scan_successors(alias, inverted, seen)
        for name, pin in self.loads.get(net, []):
            cell = self.cells[name]
            if FLOP_CELL.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif PASS_CELL.match(cell) and pin == "A":
                found += self.scan_successors(self.pins[name]["X"], inverted, seen)
            elif INVERT_CELL.match(cell) and pin == "A":
                found += self.scan_successors(self.pins[name]["Y"], not inverted, seen)
        return found

    def edit_pins(self, edits):
        """A copy of the text with pins of instances connected anew, each
        edit being an instance, a pin and the new net."""
        text = self.text
        for instance, pin, net in sorted(edits, key=lambda edit: -self.offsets[edit[0]]):
            start = self.offsets[instance]
            end = text.index(";", start)
            pattern = re.compile(r"(\.%s\s*\()\s*(\\\S+\s|[^()\s]*)\s*\)" % pin)
            body, count = pattern.subn(lambda m: f"{m.group(1)}{verilog_name(net)})", text[start:end], count=1)
            if count != 1:
                raise SystemExit(f"no pin {pin} on {instance}")
            text = text[:start] + body + text[end:]
        return text


# ============================================================================
# Chain walk
# ============================================================================


def walk_chain(netlist, chain):
    """Flops of one chain from scan_in to scan_out, whether the chain as a
    whole inverts, and the faults found on the way."""
    flops = []
    faults = []
    inverted = False
    net = f"scan_in[{chain}]"
    while True:
        successors = netlist.scan_successors(net)
        if len(successors) != 1:
            names = ", ".join(name for _, name, _ in successors) or "nothing"
            faults.append(f"chain {chain}: after {len(flops)} flops the chain reaches {names}")
            return flops, inverted, faults
        kind, name, step_inverted = successors[0]
        inverted ^= step_inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                faults.append(f"chain {chain}: ends on {name}")
            return flops, inverted, faults
        flops.append(name)
        if len(flops) > len(netlist.cells):
            faults.append(f"chain {chain}: loops")
            return flops, inverted, faults
        net = netlist.pins[name].get("Q", "")


def walk_all(netlist):
    chains = []
    inversions = []
    faults = []
    for chain in range(CHAIN_COUNT):
        flops, inverted, chain_faults = walk_chain(netlist, chain)
        chains.append(flops)
        inversions.append(inverted)
        faults += chain_faults
        if flops and SYNC_FIRST_STAGE.search(flops[-1]):
            faults.append(f"chain {chain}: ends on the synchronizer first stage {flops[-1]}")
    return chains, inversions, faults


def write_include(path, netlist_path, chains, inversions):
    lengths = ", ".join(str(len(flops)) for flops in chains)
    inverts = ", ".join(str(int(inverted)) for inverted in inversions)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"// Generated by tests/gate/gate_netlist.py from {netlist_path}\n")
        handle.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")


# ============================================================================
# Commands
# ============================================================================


def command_chains(arguments):
    netlist = Netlist.read(arguments.netlist)
    chains, inversions, faults = walk_all(netlist)

    # Spare flops (flow/spares.tcl) are placed after stitching, with their
    # inputs tied, and belong to no chain until an ECO uses them.
    walked = [name for flops in chains for name in flops]
    every_flop = set(netlist.flops())
    spares = {name for name in every_flop if name.startswith("spare_")}
    every_flop -= spares
    if len(walked) != len(set(walked)):
        faults.append(f"{len(walked) - len(set(walked))} flops are walked twice")
    missing = every_flop - set(walked)
    if missing:
        faults.append(f"{len(missing)} flops are on no chain, such as {sorted(missing)[0]}")

    print(f"{'chain':<6} {'flops':>6}  {'inverts':<8} last")
    for chain, flops in enumerate(chains):
        print(f"{chain:<6} {len(flops):>6}  {'yes' if inversions[chain] else 'no':<8} {flops[-1] if flops else '-'}")

    # Where a flop is clocked later than its scan source, a zero-delay
    # simulation can let the new value through, so these links are counted.
    later = 0
    gated = 0
    for flops in chains:
        for source, target in zip(flops, flops[1:]):
            source_depth, source_gated = netlist.clock_depth(netlist.pins[source]["CLK"])
            target_depth, target_gated = netlist.clock_depth(netlist.pins[target]["CLK"])
            later += target_depth > source_depth
            gated += target_gated and not source_gated
    print(f"{later} links clock their target through more cells than their source, {gated} through a clock gate the source lacks")
    print(f"walked {len(walked)} flops on {CHAIN_COUNT} chains, netlist has {len(every_flop)} flops and {len(spares)} spare flops")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print("CHAINS FAIL")
        return 1
    if arguments.include:
        write_include(arguments.include, arguments.netlist, chains, inversions)
    print("CHAINS PASS")
    return 0


def command_cut_chain(arguments):
    netlist = Netlist.read(arguments.netlist)
    flops, _, faults = walk_chain(netlist, arguments.chain)
    if faults or not flops:
        raise SystemExit(f"chain {arguments.chain} cannot be walked: {faults}")
    victim = flops[len(flops) // 2]
    with open(arguments.output, "w") as handle:
        handle.write(netlist.edit_pins([(victim, "SCD", "1'b0")]))
    print(f"chain {arguments.chain}: scan input of flop {len(flops) // 2 + 1} of {len(flops)} ({victim}) tied low")
    return 0


def command_end_on_sync(arguments):
    netlist = Netlist.read(arguments.netlist)
    chains, _, faults = walk_all(netlist)
    if faults:
        raise SystemExit(f"the netlist cannot be walked: {faults}")
    for chain, flops in enumerate(chains):
        stages = [name for name in flops[:-1] if SYNC_FIRST_STAGE.search(name)]
        if stages:
            break
    else:
        raise SystemExit("no chain holds a synchronizer first stage before its end")

    # The first stage leaves its place and becomes the last flop of its
    # chain, so every flop stays on a chain.
    stage = stages[0]
    position = flops.index(stage)
    edits = [
        (flops[position + 1], "SCD", netlist.pins[stage]["SCD"]),
        (stage, "SCD", netlist.pins[flops[-1]]["Q"]),
        (f"scan_out_buffer_{chain}", "A", netlist.pins[stage]["Q"]),
    ]
    with open(arguments.output, "w") as handle:
        handle.write(netlist.edit_pins(edits))
    print(f"chain {chain}: {stage} moved from flop {position + 1} to the end")
    return 0


def command_tie_reset(arguments):
    netlist = Netlist.read(arguments.netlist)
    if arguments.drives:
        flop = netlist.flop_driving(arguments.drives)
        if flop is None:
            raise SystemExit(f"no flop drives {arguments.drives}")
    else:
        flop = netlist.find_instance(arguments.flop)
        if flop is None:
            raise SystemExit(f"no single instance {arguments.flop}")
    if "RESET_B" not in netlist.pins[flop]:
        raise SystemExit(f"{flop} has no reset pin")
    edits = [(flop, "RESET_B", "1'b1")]
    if arguments.hold:
        edits.append((flop, "D", netlist.pins[flop]["Q"]))
    with open(arguments.output, "w") as handle:
        handle.write(netlist.edit_pins(edits))
    print(f"{flop}: reset pin tied high{', data input on its own output' if arguments.hold else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain walk and faulty copies of a routed netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="walk every chain and check it")
    chains.add_argument("netlist")
    chains.add_argument("--include", help="SystemVerilog include with the chain lengths")
    chains.set_defaults(run=command_chains)

    cut = commands.add_parser("cut-chain", help="tie one scan input low in the middle of a chain")
    cut.add_argument("netlist")
    cut.add_argument("output")
    cut.add_argument("--chain", type=int, default=3)
    cut.set_defaults(run=command_cut_chain)

    sync = commands.add_parser("end-on-sync", help="end a chain on a synchronizer first stage")
    sync.add_argument("netlist")
    sync.add_argument("output")
    sync.set_defaults(run=command_end_on_sync)

    tie = commands.add_parser("tie-reset", help="tie the reset pin of one flop high")
    tie.add_argument("netlist")
    tie.add_argument("output")
    target = tie.add_mutually_exclusive_group(required=True)
    target.add_argument("--flop", help="instance name, with or without its synthesis suffix")
    target.add_argument("--drives", help="output port whose flop is taken")
    tie.add_argument("--hold", action="store_true", help="also feed the flop's output back to its data input")
    tie.set_defaults(run=command_tie_reset)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
