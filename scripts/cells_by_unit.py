#!/usr/bin/env python3
"""Synthesized cells of mha_head and mha_top by unit.

    python3 scripts/cells_by_unit.py --units build/units --flow build/flow --signoff build/signoff mha_head mha_top
"""

import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = ("fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64", "mha_head")
STANDARD_CELL = re.compile(r"^[A-Z][A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def fail(message):
    print(f"cells_by_unit: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    return f"{value:,}"


def git(*arguments):
    result = subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def read_netlist(path, work):
    if not path.is_file():
        fail(f"no netlist {path}")
    handle, name = tempfile.mkstemp(suffix=".json", dir=work)
    os.close(handle)
    output = pathlib.Path(name)
    script = f"read_verilog {path}; write_json {output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not output.is_file():
        fail(f"yosys cannot read {path}: {result.stderr.strip() or result.stdout.strip()}")
    return json.loads(output.read_text())["modules"]


def kind(cell_type, modules):
    if cell_type in modules:
        return "module"
    if cell_type in MACROS:
        return "macro"
    if STANDARD_CELL.match(cell_type):
        return "flop" if FLOP.match(cell_type) else "other"
    fail(f"cell type {cell_type} is neither a standard cell, a macro nor a module of the netlist")


class Count:
    def __init__(self):
        self.flops = 0
        self.other = 0
        self.macros = collections.Counter()
        self.modules = collections.Counter()

    @property
    def cells(self):
        return self.flops + self.other

    def add(self, count):
        self.flops += count.flops
        self.other += count.other
        self.macros.update(count.macros)
        self.modules.update(count.modules)


def module_count(modules, name, memo):
    """Cells of one module with everything under it, and its submodule instances by base name."""
    if name in memo:
        return memo[name]
    count = Count()
    for cell in modules[name]["cells"].values():
        cell_type = cell["type"]
        cell_kind = kind(cell_type, modules)
        if cell_kind == "module":
            count.modules[base_name(cell_type)] += 1
            count.add(module_count(modules, cell_type, memo))
        elif cell_kind == "macro":
            count.macros[cell_type] += 1
        elif cell_kind == "flop":
            count.flops += 1
        else:
            count.other += 1
    memo[name] = count
    return count


def base_name(module):
    """The RTL module's name; the frontend appends the instance path after a '$'."""
    return module.split("$", 1)[0]


def unit_key(instance):
    return re.sub(r"\[\d+\]", "[*]", instance)


def credit_depth(modules, level):
    """Credit-queue entries in the synthesized head against the RTL default of CREDIT_DEPTH."""
    source = (ROOT / "rtl/head/mha_head.sv").read_text()
    defaults = re.findall(r"parameter\s+int\s+CREDIT_DEPTH\s*=\s*(\d+)", source)
    if len(defaults) != 1:
        fail(f"rtl/head/mha_head.sv holds {len(defaults)} defaults of CREDIT_DEPTH, not one")
    queues = [name for name in modules if base_name(name) == "mha_head_credit_queue"]
    if len(queues) != 1:
        fail(f"{level} holds {len(queues)} credit queues, not one")
    entries = set()
    for cell_name, cell in modules[queues[0]]["cells"].items():
        found = re.match(r"g_entry\[(\d+)\]\.", cell_name)
        if found and FLOP.match(cell["type"]):
            entries.add(int(found.group(1)))
    if entries != set(range(len(entries))) or not entries:
        fail(f"credit-queue entries of {level} are not numbered from 0: {sorted(entries)}")
    if len(entries) != int(defaults[0]):
        fail(f"{len(entries)} credit-queue entries synthesized, CREDIT_DEPTH defaults to {defaults[0]}")
    return len(entries)


def signoff_figures(path):
    if not path.is_file():
        fail(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    size = report.get("checks", {}).get("size")
    if not isinstance(size, dict) or size.get("status") not in ("pass", "fail", "open"):
        fail(f"{path} has no size check that ran")
    figures = {}
    for name in ("synth_cells", "logic_cells", "registers"):
        value = size.get("figures", {}).get(name, {}).get("value")
        if not isinstance(value, int):
            fail(f"{path} has no {name} figure in its size check")
        figures[name] = value
    item = next((item for item in size.get("items", []) if item.get("name") == "cells"), None)
    if item is None:
        fail(f"{path} has no cells item in its size check")
    return figures, f"{item['status']}, {item['text']}."


def table(header, rows, right_from):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    lines = []
    for row in [header, None, *rows]:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if column >= right_from else text.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


def macro_text(counter):
    return ", ".join(f"{counter[name]} {name}" for name in sorted(counter)) or "none"


def report_level(level, units_dir, flow_dir, signoff_dir, work):
    units_path = units_dir / level / "results/asap7" / level / "base/1_2_yosys.v"
    flat_path = flow_dir / level / "results/asap7" / level / "base/1_2_yosys.v"
    units = read_netlist(units_path, work)
    flat = read_netlist(flat_path, work)
    if level not in units or level not in flat:
        fail(f"{level} is not a module of {units_path} and {flat_path}")
    if len(flat) != 1:
        fail(f"{flat_path} is not flat: {len(flat)} modules")
    lines = [f"== {level}", ""]

    # Units
    memo = {}
    groups = collections.OrderedDict()
    own = Count()
    partitions = collections.Counter()
    for instance, cell in sorted(units[level]["cells"].items()):
        cell_kind = kind(cell["type"], units)
        if cell_kind == "module":
            key = unit_key(instance)
            group = groups.setdefault(key, {"module": base_name(cell["type"]), "instances": [], "count": Count()})
            if group["module"] != base_name(cell["type"]):
                fail(f"{key} holds more than one module")
            group["instances"].append(instance)
            group["count"].add(module_count(units, cell["type"], memo))
        elif cell_kind == "macro":
            partitions[cell["type"]] += 1
        elif cell_kind == "flop":
            own.flops += 1
        else:
            own.other += 1

    # Flops of the flat netlist by the instance path that begins their name
    prefixes = sorted(((instance + ".", key) for key, group in groups.items()
                       for instance in group["instances"]), key=lambda pair: -len(pair[0]))
    flat_flops = collections.Counter()
    flat_count = Count()
    for name, cell in flat[level]["cells"].items():
        cell_kind = kind(cell["type"], flat)
        if cell_kind == "macro":
            flat_count.macros[cell["type"]] += 1
            continue
        if cell_kind != "flop":
            flat_count.other += 1
            continue
        flat_count.flops += 1
        owner = next((key for prefix, key in prefixes if name.startswith(prefix)), None)
        flat_flops[owner] += 1

    if flat_count.macros != sum((group["count"].macros for group in groups.values()), partitions.copy()):
        fail(f"{units_path} and {flat_path} hold different macros")

    rows = []
    total = Count()
    for key, group in sorted(groups.items(), key=lambda item: -item[1]["count"].cells):
        count = group["count"]
        total.add(count)
        rows.append([key, group["module"], len(group["instances"]), number(count.flops), number(count.other),
                     number(count.cells), number(flat_flops[key]), sum(count.macros.values()) or ""])
    total.add(own)
    rows.append([f"{level}'s own logic", "", "", number(own.flops), number(own.other), number(own.cells),
                 number(flat_flops[None]), ""])
    rows.append(["all units", "", "", number(total.flops), number(total.other), number(total.cells),
                 number(flat_count.flops), sum(total.macros.values()) or ""])
    header = ["unit", "module", "instances", "flops", "other", "cells", "flops flat", "macros"]
    lines += table(header, rows, 2)
    lines.append("")

    if level == "mha_head":
        depth = credit_depth(units, level)
        lines.append(f"CREDIT_DEPTH {depth}: the default in mha_head, which the flow and mha_top leave as it is "
                     f"(u_credit_queue has {depth} entries in the netlist).")
    lines.append(f"Macros inside the units: {macro_text(total.macros)}.")
    if partitions:
        lines.append(f"Instances at this level that are counted elsewhere: {macro_text(partitions)}.")
    lines.append("")

    # Modules
    instances = module_count(units, level, memo).modules
    by_module = collections.defaultdict(Count)
    for name in units:
        if name == level:
            continue
        for cell in units[name]["cells"].values():
            cell_kind = kind(cell["type"], units)
            if cell_kind == "flop":
                by_module[base_name(name)].flops += 1
            elif cell_kind == "other":
                by_module[base_name(name)].other += 1
    rows = [[module_name, instances[module_name], number(count.flops), number(count.other), number(count.cells)]
            for module_name, count in sorted(by_module.items(), key=lambda item: -item[1].cells)]
    lines.append("By module, each module's own cells without those of its submodules, summed over its instances:")
    lines.append("")
    lines += table(["module", "instances", "flops", "other", "cells"], rows, 1)
    lines.append("")

    # Totals against the flow and the sign-off
    figures, verdict = signoff_figures(signoff_dir / f"size_{level}/report.json")
    difference = total.cells - flat_count.cells
    rows = [
        ["all units, synthesized with every module kept", number(total.cells), number(total.flops)],
        ["the flow's flat synthesis", number(flat_count.cells), number(flat_count.flops)],
        ["the sign-off's size check, synth_cells and registers", number(figures["synth_cells"]),
         number(figures["registers"])],
    ]
    lines += table(["count", "cells", "flops"], rows, 1)
    lines.append("")
    lines.append(f"Keeping every module gives {number(abs(difference))} cells "
                 f"({abs(difference) / flat_count.cells:.1%}) {'more' if difference >= 0 else 'fewer'} than the "
                 f"flat synthesis. Each module is mapped on its own there, so no logic is shared or "
                 f"removed across its ports, and a port that passes a net straight through gets a buffer.")
    if figures["synth_cells"] == flat_count.cells and figures["registers"] == flat_count.flops:
        lines.append("The sign-off's synth_cells and registers equal the flat synthesis's standard cells "
                     "and flops, macros and heads left out.")
    else:
        lines.append(f"The sign-off's synth_cells differs from the flat synthesis's standard cells by "
                     f"{number(figures['synth_cells'] - flat_count.cells)}.")
    lines.append(f"Its bar counts {number(figures['logic_cells'])} of them, and its cells item reads: {verdict}")
    lines.append("The flops flat column gives each flop of the flat netlist to the unit whose instance path "
                 "begins its name. A flop named after a wire of the level itself is counted as the level's own.")
    lines.append("")
    lines.append(f"Netlists: {units_path} (every module kept) and {flat_path} (the flow's).")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="synthesized cells by unit")
    parser.add_argument("--units", type=pathlib.Path, required=True,
                        help="work folder of the synthesis that keeps every module")
    parser.add_argument("--flow", type=pathlib.Path, required=True, help="work folder of the flow")
    parser.add_argument("--signoff", type=pathlib.Path, required=True,
                        help="folder holding size_LEVEL/report.json of 'signoff run --only size'")
    parser.add_argument("levels", nargs="+", choices=("mha_head", "mha_top"))
    arguments = parser.parse_args()

    commit = git("rev-parse", "--short", "HEAD")
    rtl_commit = git("log", "-1", "--format=%h", "--", "rtl")
    changes = git("status", "--porcelain", "--", "rtl", "flow", "constraints")
    state = " with local changes to the RTL or flow" if changes else ""
    lines = [f"Written by scripts/cells_by_unit.py on commit {commit}{state} (RTL last changed in {rtl_commit}): "
             f"synthesized cells by unit of {' and '.join(arguments.levels)}", ""]
    with tempfile.TemporaryDirectory() as work:
        for level in arguments.levels:
            lines += report_level(level, arguments.units, arguments.flow, arguments.signoff, work)
    print("\n".join(lines).rstrip())


if __name__ == "__main__":
    main()
