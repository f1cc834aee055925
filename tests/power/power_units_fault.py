#!/usr/bin/env python3
# ============================================================================
# power_units_fault.py : damaged inputs that power_units.py must reject
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import re
import shutil
import subprocess
import sys

INVERTER = re.compile(r"^ (sg13g2_inv_\d+) (_\d+_) \(\.Y\((\w+)\),\n\s*\.A\((.*?)\)\);$", re.M)
FLOP = re.compile(r"^ (sg13g2_s?dfrbpq?_\d+) \\(\S+) +\((.*?)\);$", re.M | re.S)
CLOCK_PIN = re.compile(r"\.CLK\((\w+)\)")
SCALAR_INPUT = re.compile(r"^ input (\w+);$", re.M)
CELL_AREA = r"(cell\s*\(\s*\"?{}\"?\s*\)\s*\{{\s*)area\s*:\s*[^;]*;"
TIMEOUT = 300


class Source:
    """The good inputs and the cells that the damaged copies are made from."""

    def __init__(self, args):
        self.report = pathlib.Path(args.report).read_text()
        self.netlist = pathlib.Path(args.netlist).read_text()
        self.figures = json.loads(pathlib.Path(args.figures).read_text())
        self.liberty = list(args.liberty)
        self.area_liberty = list(args.area_liberty)
        self.lines = self.report.split("\n")
        self.rows = {line.split("\t", 1)[0]: number for number, line in enumerate(self.lines) if line}

        inverters = [found for found in INVERTER.finditer(self.netlist) if found.group(2) in self.rows][:2]
        if len(inverters) < 2:
            raise ValueError("the netlist has no two synthesized inverters to damage")
        self.inverter, self.second = inverters
        flop = next((found for found in FLOP.finditer(self.netlist)
                     if found.group(2) in self.rows and CLOCK_PIN.search(found.group(3))), None)
        if flop is None:
            raise ValueError("the netlist has no flop with a clock pin to damage")
        self.flop = flop
        self.sram = next((name for name, number in self.rows.items()
                          if self.lines[number].split("\t")[1].startswith("RM_IHPSG13_")), None)
        if self.sram is None:
            raise ValueError("the report has no SRAM to damage")
        inputs = SCALAR_INPUT.findall(self.netlist)
        self.clock_port = next((name for name in inputs if "clk" in name), None)
        self.data_port = next((name for name in inputs if "clk" not in name), None)
        if self.clock_port is None or self.data_port is None:
            raise ValueError("the netlist has no scalar clock and data input")

    def fields(self, name):
        return self.lines[self.rows[name]].split("\t")

    def report_with(self, replace=None, drop=(), append=()):
        lines = list(self.lines)
        for name, line in (replace or {}).items():
            lines[self.rows[name]] = line
        for name in drop:
            lines[self.rows[name]] = None
        lines = [line for line in lines if line is not None]
        while lines and lines[-1] == "":
            lines.pop()
        return "\n".join(lines + list(append)) + "\n"

    def row_with(self, name, **changes):
        fields = self.fields(name)
        columns = {"instance": 0, "cell": 1, "internal_w": 2, "switching_w": 3, "leakage_w": 4, "total_w": 5}
        for column, value in changes.items():
            fields[columns[column]] = str(value)
        return "\t".join(fields)

    def netlist_with(self, old, new):
        if old not in self.netlist:
            raise ValueError(f"'{old[:40]}' is not in the netlist")
        return self.netlist.replace(old, new, 1)

    def netlist_adding(self, text):
        end = self.netlist.rindex("endmodule")
        return self.netlist[:end] + text + "\n" + self.netlist[end:]

    def figures_with(self, **changes):
        figures = json.loads(json.dumps(self.figures))
        for name, value in changes.items():
            if value is None:
                del figures["figures"][name]
            else:
                figures["figures"][name] = value
        return json.dumps(figures, indent=1)

    def liberty_with(self, index, edit, files=None):
        path = pathlib.Path((files or self.liberty)[index])
        return path.name, edit(path.read_text())


def cases(source):
    """Name, expected message and a maker of the damaged inputs for each case."""
    statement = source.inverter.group(0)
    cell, name, output, input_net = source.inverter.groups()
    second = source.second.group(0)
    flop_text = source.flop.group(0)
    flop_name = source.flop.group(2)
    clock_net = CLOCK_PIN.search(flop_text).group(1)
    other_cell = "sg13g2_inv_2" if cell != "sg13g2_inv_2" else "sg13g2_inv_1"
    internal, total = float(source.fields(name)[2]), float(source.fields(name)[5])
    sram = source.sram
    sram_internal, sram_total = float(source.fields(sram)[2]), float(source.fields(sram)[5])
    stdcells, sram_lib = 0, len(source.liberty) - 1

    def renamed(new_cell, new_name):
        escaped = new_name if re.fullmatch(r"[A-Za-z_]\w*", new_name) else f"\\{new_name}"
        return {
            "report": source.report_with({name: source.row_with(name, instance=new_name, cell=new_cell)}),
            "netlist": source.netlist_with(statement, statement.replace(f" {cell} {name} ",
                                                                        f" {new_cell} {escaped} ")),
        }

    def report_row(**changes):
        return {"report": source.report_with({name: source.row_with(name, **changes)})}

    def netlist_statement(new):
        return {"netlist": source.netlist_with(statement, new)}

    def added(instance, cell_name, text):
        return {"report": source.report_with(append=[f"{instance}\t{cell_name}\t0.0\t0.0\t0.0\t0.0"]),
                "netlist": source.netlist_adding(text)}

    def liberty_edit(index, edit):
        liberty = list(source.liberty)
        liberty[index] = source.liberty_with(index, edit)
        return {"liberty": liberty}

    def area_edit(edit):
        if not source.area_liberty:
            return liberty_edit(stdcells, edit)
        area_liberty = list(source.area_liberty)
        area_liberty[0] = source.liberty_with(0, edit, source.area_liberty)
        return {"area_liberty": area_liberty}

    def area_of_cell(value):
        def edit(text):
            changed, count = re.subn(CELL_AREA.format(cell), rf"\g<1>{value}", text, count=1)
            if not count:
                raise ValueError(f"no area of {cell} in the liberty")
            return changed
        return area_edit(edit)

    # Report
    yield "report_missing", "cannot read", lambda: {"report": None}
    yield "report_header", "header is not", lambda: {"report": source.report.replace("total_w", "power_w", 1)}
    yield "report_truncated", "3 fields, 6 expected", lambda: {
        "report": source.report_with({name: "\t".join(source.fields(name)[:3])})}
    yield "report_number", "is not a number", lambda: report_row(internal_w="0.0x3")
    yield "report_infinite", "is not a finite number", lambda: report_row(leakage_w="inf")
    yield "report_empty_name", "empty instance or cell name", lambda: report_row(cell="")
    yield "report_twice", "is listed twice", lambda: {
        "report": source.report_with(append=[source.lines[source.rows[name]]])}
    yield "report_no_rows", "no instances", lambda: {"report": source.lines[0] + "\n"}
    yield "row_sum", "add up to", lambda: report_row(total_w=2 * total + 1e-6)

    # Report against netlist
    yield "not_in_netlist", "of the report is not in the netlist", lambda: report_row(instance="_999997_")
    yield "not_in_report", "instances of the netlist not in the report", lambda: {"report": source.report_with(drop=[name])}
    yield "cell_differs", "in the report,", lambda: report_row(cell=other_cell)

    # Sums against report.json
    yield "total_off", "against power_mw", lambda: report_row(internal_w=internal + 1e-3, total_w=total + 1e-3)
    yield "sram_off", "against macro_power_mw", lambda: {
        "report": source.report_with({sram: source.row_with(sram, internal_w=sram_internal + 1e-3,
                                                            total_w=sram_total + 1e-3)}),
        "figures": source.figures_with(power_mw=source.figures["figures"]["power_mw"] + 1.0)}
    yield "figures_missing", "figure macro_power_mw is missing", lambda: {
        "figures": source.figures_with(macro_power_mw=None)}
    yield "figures_broken", "no figures", lambda: {"figures": '{"figures": '}

    # Netlist syntax
    yield "netlist_syntax", "')' expected, found '.'", lambda: netlist_statement(statement.replace("),\n", ")\n", 1))
    yield "netlist_character", "unexpected '@'", lambda: netlist_statement(statement.replace(f" {name} ", f" {name}@ "))
    yield "netlist_end", "endmodule expected before the end of the file", lambda: {
        "netlist": source.netlist[:source.netlist.rindex("endmodule")]}
    yield "netlist_second_module", "a flat netlist of one module expected", lambda: {
        "netlist": source.netlist + "module spare_block;\nendmodule\n"}
    yield "netlist_width", "assign of unequal widths", lambda: {
        "netlist": source.netlist_adding(" assign spare_a = {spare_b, spare_c};")}
    yield "netlist_inout", "inout port spare_pad is not supported", lambda: {
        "netlist": source.netlist_adding(" inout spare_pad;")}
    yield "netlist_twice", "is defined twice", lambda: netlist_statement(statement + "\n" + statement)

    # Connectivity
    yield "no_liberty", "is in no liberty", lambda: renamed("sg13g2_spare_1", name)
    yield "no_pin", "has no input or output pin B", lambda: netlist_statement(statement.replace("    .A(", "    .B("))
    yield "two_drivers", "has two drivers", lambda: {
        "netlist": source.netlist_with(second, re.sub(r"\.Y\(\w+\)", f".Y({output})", second, count=1))}
    yield "no_driver", "has no driver", lambda: netlist_statement(statement.replace(f".Y({output})", ".Y(spare_y)"))

    # Kinds and units
    yield "no_clock", "registers without a clock from a port", lambda: {
        "netlist": source.netlist_with(flop_text, flop_text.replace(f".CLK({clock_net})", f".CLK({output})"))}
    yield "no_rule_name", "no rule places this name", lambda: renamed(cell, "spare_inv")
    yield "no_channel", "no channel 2", lambda: renamed(cell, "u_ch2.spare_inv")
    yield "unnamed_register", "has no hierarchical name", lambda: {
        "report": source.report_with({flop_name: source.row_with(flop_name, instance="_999998_")}),
        "netlist": source.netlist_with(flop_text, flop_text.replace(f"\\{flop_name} ", "_999998_ ", 1))}
    yield "loop", "combinational loop", lambda: netlist_statement(
        statement.replace(f".A({input_net})", f".A({output})"))
    yield "floating_logic", "reaches no register and is reached from none", lambda: added(
        "_999999_", "sg13g2_buf_1", f" sg13g2_buf_1 _999999_ (.A({source.data_port}),\n    .X(spare_x));")
    yield "idle_clock_buffer", "feeds no register, gate or SRAM", lambda: added(
        "clkbuf_spare", "sg13g2_buf_1", f" sg13g2_buf_1 clkbuf_spare (.A({source.clock_port}),\n    .X(spare_clock));")

    # Liberty
    yield "liberty_missing", "cannot read", lambda: {"liberty": source.liberty + ["missing.lib"]}
    yield "liberty_truncated", "ends inside group", lambda: liberty_edit(sram_lib, lambda text: text[:len(text) // 2])
    yield "liberty_brace", "unbalanced brace", lambda: liberty_edit(sram_lib, lambda text: text + "\n}\n")
    yield "liberty_gate", "no clock or gated clock pin", lambda: liberty_edit(
        stdcells, lambda text: text.replace("clock_gate_out_pin", "spare_pin"))
    yield "liberty_clock", "has no clock pin", lambda: liberty_edit(
        stdcells, lambda text: re.sub(r"\bclock\s*:\s*true\s*;", "", text))

    # Census
    yield "census_prefix", "unknown flow prefix slewfix", lambda: renamed(cell, "slewfix1")
    yield "census_tie_name", "carries the name of a tie or physical cell", lambda: renamed(cell, "eco1_tie_9")
    yield "census_no_area", f"cell {cell}: no area", lambda: area_of_cell("")
    yield "census_area_text", "area 'wide' of cell", lambda: area_of_cell("area : wide;")
    yield "census_area_figure", "figure cell_area_um2 is missing", lambda: {
        "figures": source.figures_with(cell_area_um2=None)}


def run_case(args, name, expected, make):
    folder = pathlib.Path(args.out, name)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    try:
        damage = make()
    except (OSError, ValueError, KeyError, IndexError) as error:
        return name, False, f"cannot make the damaged copy: {error}"
    paths = {"report": args.report, "netlist": args.netlist, "figures": args.figures}
    for key, file_name in (("report", "instances.tsv"), ("netlist", "6_final.v"), ("figures", "report.json")):
        if key in damage:
            paths[key] = str(folder / file_name)
            if damage[key] is not None:
                pathlib.Path(paths[key]).write_text(damage[key])
    liberty = {"liberty": [], "area_liberty": []}
    for key in liberty:
        for item in damage.get(key, getattr(args, key)):
            if isinstance(item, tuple):
                path = folder / item[0]
                path.write_text(item[1])
                liberty[key].append(str(path))
            else:
                liberty[key].append(item)
    command = ([sys.executable, args.script, paths["report"], paths["netlist"], paths["figures"],
                "--out", str(folder / "out")]
               + [part for path in liberty["liberty"] for part in ("--liberty", path)]
               + [part for path in liberty["area_liberty"] for part in ("--area-liberty", path)])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return name, False, f"no answer within {TIMEOUT} s"
    (folder / "run.log").write_text(result.stdout + result.stderr)
    failures = [line for line in result.stdout.splitlines() if line.startswith("POWER FAIL")]
    matching = [line for line in failures if expected in line]
    message = (matching or failures or result.stderr.strip().splitlines() or ["no output"])[-1]
    passed = result.returncode == 1 and bool(matching)
    if passed:
        for path in folder.iterdir():
            if path.name != "run.log" and path.is_file():
                path.unlink()
        shutil.rmtree(folder / "out", ignore_errors=True)
    return name, passed, f"exit {result.returncode}: {message}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--script", required=True, help="power_units.py")
    parser.add_argument("report")
    parser.add_argument("netlist")
    parser.add_argument("figures")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--area-liberty", action="append", default=[])
    parser.add_argument("--out", required=True, help="folder for the damaged copies and logs")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    try:
        damaged = list(cases(Source(args)))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAULT FAIL: cannot read the good inputs: {error}")
        return 1

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        runs = [pool.submit(run_case, args, name, expected, make) for name, expected, make in damaged]
        for run, (_, expected, _) in zip(runs, damaged):
            name, passed, message = run.result()
            failed += not passed
            verdict = "PASS" if passed else f"FAIL (wanted '{expected}')"
            print(f"{verdict} {name}: {message}")
    print(f"FAULT {'FAIL' if failed else 'PASS'}: {len(damaged) - failed} of {len(damaged)} damaged inputs rejected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
