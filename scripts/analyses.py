#!/usr/bin/env python3
"""Write doc/analyses.rst from the reports of scripts/analyses.tcl and the sign-off's outputs.

    python3 scripts/analyses.py --slow SLOW.txt --fast FAST.txt --top build/signoff/mha_top \
        --head build/signoff/mha_head --limits signoff/mha_top.limits.toml --commit cb21c30 \
        --out doc/analyses.rst
"""

import argparse
import csv
import json
import re
import sys
import textwrap
import tomllib

NUMBER = r"-?\d+(?:\.\d+)?"
TIME = rf"(?:{NUMBER}|none)"
LINES = {
    "report": re.compile(r"^report analyses corner (slow|fast)$"),
    "input": re.compile(r"^input (ODB|SPEF|SDC|HEAD_LIB) (\S+)$"),
    "session": re.compile(rf"^session (setup|hold) ({NUMBER}) (\S+) (\S+)$"),
    "path": re.compile(rf"^path (.+) (setup|hold) ({NUMBER}) ({TIME}) ({TIME}) (\S+) (\S+) (\d+)$"),
    "clock": re.compile(rf"^clock (hazard|sharer) (\w+) (\d+) ({NUMBER}) ({NUMBER})$"),
    "spread": re.compile(rf"^spread (\S+) (\d+) (\d+) (\d+) ({NUMBER}) ({NUMBER})$"),
    "tracks": re.compile(r"^tracks (\d+) (\d+)$"),
    "net": re.compile(r"^net ([01]) (read|port) (\S+) ((?:M\d+ \d+\.\d+ ?)+)$"),
    "m7": re.compile(r"^m7 shapes (\d+) blocked (\d+) bus_tracks (\d+) signal_tracks (\d+)$"),
    "blocked": re.compile(r"^blocked (.+)$"),
    "end": re.compile(r"^end$"),
}
LOOPS = ["hazard", "sharer"]
HEADS = [f"u_head{head}" for head in range(4)]

# The specification's limits
IR_TOTAL = 3.0
IR_TOP = 2.0
IR_HEAD = 1.0


def fail(message):
    print(f"analyses: {message}", file=sys.stderr)
    sys.exit(1)


def lines_of(path, what):
    try:
        with open(path) as source:
            return source.read().splitlines()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


def read_report(path, corner):
    found = {"inputs": {}, "session": {}, "paths": {}, "clocks": {}, "spread": {}, "nets": [], "blocked": []}
    ended = False
    for number, line in enumerate(lines_of(path, f"the {corner} report"), 1):
        kind = line.split(" ", 1)[0]
        match = LINES[kind].match(line) if kind in LINES else None
        if not match or ended:
            fail(f"{path} line {number} is not read: {line}")
        values = match.groups()
        if kind == "report":
            if number != 1 or values[0] != corner:
                fail(f"{path} line {number}: a report of corner {values[0]} where {corner} was expected")
        elif number == 1:
            fail(f"{path} does not begin with its report line")
        elif kind == "input":
            found["inputs"][values[0]] = values[1]
        elif kind == "session":
            found["session"][values[0]] = (float(values[1]), values[2], values[3])
        elif kind == "path":
            label, check, slack, launch, capture, start, end, buffers = values
            found["paths"][label] = {"check": check, "slack": float(slack),
                                     "launch": None if launch == "none" else float(launch),
                                     "capture": None if capture == "none" else float(capture),
                                     "start": start, "end": end, "buffers": int(buffers)}
        elif kind == "clock":
            found["clocks"][(values[0], values[1])] = (int(values[2]), float(values[3]), float(values[4]))
        elif kind == "spread":
            found["spread"][values[0]] = (int(values[1]), int(values[2]), int(values[3]),
                                          float(values[4]), float(values[5]))
        elif kind == "tracks":
            found["tracks"] = (int(values[0]), int(values[1]))
        elif kind == "net":
            words = values[3].split()
            layers = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
            found["nets"].append((int(values[0]), values[1], values[2], layers))
        elif kind == "m7":
            found["m7"] = tuple(int(value) for value in values)
        elif kind == "blocked":
            found["blocked"].append(values[0])
        elif kind == "end":
            ended = True
    if not ended:
        fail(f"{path} has no end line, so the run that wrote it stopped early")
    if set(found["session"]) != {"setup", "hold"}:
        fail(f"{path} lacks a session line")
    for key in ["tracks", "m7"] if corner == "slow" else []:
        if key not in found:
            fail(f"{path} has no {key} line")
    for loop in LOOPS:
        for step in ["read", "write", "address"]:
            if f"{loop} {step}" not in found["paths"]:
                fail(f"{path} has no path line for the {loop} {step} step")
        for group in ["macros", "read_registers", "write_registers", "address_registers"]:
            if (loop, group) not in found["clocks"]:
                fail(f"{path} has no clock line for the {loop} {group}")
    if corner == "fast" and len(found["spread"]) != 14:
        fail(f"{path} covers {len(found['spread'])} macros, not 14")
    if corner == "slow":
        for bank in [0, 1]:
            for step in ["to_register", "to_port", "any"]:
                if f"bank{bank} {step}" not in found["paths"]:
                    fail(f"{path} has no path line for bank {bank} {step}")
            if not any(net[0] == bank for net in found["nets"]):
                fail(f"{path} lists no net of bank {bank}")
    return found


def read_json(path):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def figure(report, path, key):
    if key not in report.get("figures", {}):
        fail(f"{path} has no figure {key}")
    return float(report["figures"][key])


def variant(report, path):
    """The flow variant of the signed database, from the sign-off's list of inputs."""
    for name in report.get("inputs", {}):
        match = re.search(r"/results/asap7/\w+/(\w+)/6_final\.odb$", name)
        if match:
            return match.group(1)
    fail(f"{path} names no 6_final.odb among its inputs")


def supply(folder, rail):
    """The supply voltage and worst drop that the sign-off's IR run printed for a rail."""
    path = f"{folder}/ir/{rail}.log"
    values = {}
    for line in lines_of(path, "the IR log"):
        match = re.match(r"^(Supply voltage|Worstcase IR drop)\s*:\s*(\S+) V$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if len(values) != 2:
        fail(f"{path} has no supply voltage or worst drop line")
    return values["Supply voltage"], values["Worstcase IR drop"]


def voltages(folder, rail):
    """Worst drop in V over every pin, and the drop at each named instance, from NET.voltage.csv."""
    path = f"{folder}/ir/{rail}.voltage.csv"
    volts, logged = supply(folder, rail)
    level = volts if rail == "VDD" else 0.0
    worst = None
    at = {}
    try:
        with open(path, newline="") as source:
            rows = csv.reader(source)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path} does not begin with the voltage file's header: {header}")
            for number, row in enumerate(rows, 2):
                if len(row) != 6 or row[1] != rail:
                    fail(f"{path} line {number} is not read: {row}")
                try:
                    drop = abs(level - float(row[5]))
                except ValueError:
                    fail(f"{path} line {number} has no voltage: {row}")
                name = row[0].replace("\\", "")
                if worst is None or drop > worst[0]:
                    worst = (drop, name)
                at[name] = drop
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if worst is None:
        fail(f"{path} holds no pin")
    # The run's own worst drop is printed to three digits; the file must agree with it.
    if abs(worst[0] - logged) > 0.01e-3 + 0.005 * logged:
        fail(f"{path}: worst drop {worst[0] * 1e3:.3f} mV against {logged * 1e3:.3f} mV in its log")
    return volts, worst, at


UNIT = re.compile(r"^((?:u|g)_[A-Za-z0-9_]+(?:\[\d+\])?)\.")
STEMS = [
    (re.compile(r"^_\d+_$"), "logic of the flat synthesis without a unit name"),
    (re.compile(r"^hold\d+$"), "hold buffers (``hold<N>``)"),
    (re.compile(r"^(clkbuf|clkload|clknet|sram_clk_buf|core_clk_|cfg_clk_|delaybuf|clksplit|gate_clock|portbuf_head_clk|u_head\d_clk_)"),
     "clock tree buffers and loads"),
    (re.compile(r"^(place|wire|input|output|rebuffer|split|load_slew|eco_port_buffer)[\d_]*$"),
     "buffers of the flow's repair steps"),
    (re.compile(r"^[A-Za-z_]+(\[\d+\])?\$_"), "registers of ``mha_top`` itself"),
    (re.compile(r"^u_head\d_\d+$"), "tie cells at the heads' pins"),
    (re.compile(r"^(FILLER|TAP|PHY|DECAP|ENDCAP)"), "taps, end caps and fill"),
]


def unit_of(name):
    match = UNIT.match(name)
    if match:
        return match.group(1)
    if name in HEADS:
        return name
    for pattern, label in STEMS:
        if pattern.match(name):
            return label
    stem = re.sub(r"[\d_]+$", "", name)
    if not stem:
        fail(f"instance {name} has no name to group it by")
    return f"other cells named ``{stem}<N>``"


def power(folder, macro_mw):
    path = f"{folder}/power/instances.tsv"
    units = {}
    header = None
    try:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                fields = line.rstrip("\n").split("\t")
                if number == 1:
                    header = fields
                    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                        fail(f"{path} does not begin with the instance table's header: {header}")
                    continue
                if len(fields) != 6:
                    fail(f"{path} line {number} is not read: {line.strip()}")
                try:
                    watts = float(fields[5])
                except ValueError:
                    fail(f"{path} line {number} has no power: {line.strip()}")
                unit = units.setdefault(unit_of(fields[0]), {"cells": 0, "mw": 0.0, "macros": 0, "estimate": 0.0})
                unit["cells"] += 1
                unit["mw"] += watts * 1e3
                if fields[1] in macro_mw:
                    unit["macros"] += 1
                    unit["estimate"] += macro_mw[fields[1]]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if header is None or not units:
        fail(f"{path} holds no instance")
    return units


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines + [""]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=84) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def code(name):
    return f"``{name}``"


def arrival(value):
    return "" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--head", required=True, help="the head's sign-off output folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--note", default="", help="a sentence on the build, placed after the first paragraph")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slow = read_report(arguments.slow, "slow")
    fast = read_report(arguments.fast, "fast")
    if slow["inputs"]["ODB"] != fast["inputs"]["ODB"]:
        fail("the slow and fast reports read different databases")
    top = read_json(f"{arguments.top}/report.json")
    head = read_json(f"{arguments.head}/report.json")
    run = variant(top, f"{arguments.top}/report.json")
    head_run = variant(head, f"{arguments.head}/report.json")
    try:
        with open(arguments.limits, "rb") as source:
            limits = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {arguments.limits}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if len(macro_mw) != 3:
        fail(f"{arguments.limits} gives the SRAM power of {len(macro_mw)} macros, not 3")

    build = f"run {run} of ``mha_top`` at commit {arguments.commit}"
    lines = [
        f".. Generated by scripts/analyses.py (make analyses) from the reports of scripts/analyses.tcl "
        f"and the sign-off's outputs of {build}; do not edit",
        "",
        *heading("Known-risk analyses", "="),
        *paragraph(f"""The hazard and sharer lookups of ``mha_top`` are read, compare and write loops
            through 1R1W regfiles, which turn around every cycle for back-to-back requests to one
            set. Any skew that the clock tree puts on those loops comes back as hold at the fast
            corner, above all where a macro's clock arrives early. The write buffer's 512-bit reads
            cross the top to the north ports on the two free thirds of M7. These are the known
            risks of the requirements, and we measure them here on the routed layout of {build}
            and on its sign-off outputs, together with the static IR drop through both levels and the power of each
            unit. The head's own figures come from its sign-off of run {head_run}."""),
    ]
    if arguments.note:
        lines += paragraph(arguments.note)
    lines += paragraph(f"""Timing is that of the sign-off's own extraction and constraints as it read
        them (the SPEF and the constraints it wrote for each corner), with the heads by their timing
        views and the SRAMs by their typical-only Liberty, so every slack that runs through a macro is
        an estimate. Setup is taken at SS and hold at FF, both with the 5% derates, in the functional
        mode. A clock arrival is the midpoint of the early and late arrival of the rising edge, counted
        from the ``core_clk`` pin of the top.""")
    setup, hold = slow["session"]["setup"], fast["session"]["hold"]
    lines += paragraph(f"""Over the whole design the timing session found a worst setup slack of
        {setup[0]:+.1f} ps at SS (``{setup[1]}`` to ``{setup[2]}``) and a worst hold slack of
        {hold[0]:+.1f} ps at FF (``{hold[1]}`` to ``{hold[2]}``), against
        {figure(top, 'report.json', 'setup_slack_func_SS_ns') * 1e3:+.1f} and
        {figure(top, 'report.json', 'hold_slack_func_FF_ns') * 1e3:+.1f} ps in the sign-off.""")

    # Loops
    lines += heading("Read-compare-write loops", "=")
    lines += paragraph("""Each loop is timed in its three steps. The read data of the four macros run
        through the P2 merge and compare into the P3 registers ("read"). The P3 registers drive the
        macros' write data, address and enable ("write"). The P1 registers drive the read address and
        enable of the next lookup ("address"). The table gives the worst path of each step, with the
        clock arrival at its launch and capture pins.""")
    rows = []
    for loop in LOOPS:
        for step in ["read", "write", "address"]:
            for corner, report in [("SS setup", slow), ("FF hold", fast)]:
                path = report["paths"][f"{loop} {step}"]
                rows.append([loop, step, corner, f"{path['slack']:+.1f}", arrival(path["launch"]),
                             arrival(path["capture"]), code(path["start"]), code(path["end"])])
    lines += table(["loop", "step", "check", "slack (ps)", "launch clock (ps)", "capture clock (ps)",
                    "from", "to"], rows)
    lines += paragraph("""The clock arrivals of each loop's macros (read and write clock pins) against
        the registers around them: those that the read data reach, and those that drive the write
        port and the read address.""")
    rows = []
    labels = {"macros": "macro clock pins", "read_registers": "registers after the read data",
              "write_registers": "registers into the write port",
              "address_registers": "registers into the read address"}
    for loop in LOOPS:
        for group, label in labels.items():
            count, early, late = slow["clocks"][(loop, group)]
            _, fast_early, fast_late = fast["clocks"][(loop, group)]
            rows.append([loop, label, f"{count:,}", f"{early:.1f} to {late:.1f}", f"{fast_early:.1f} to {fast_late:.1f}"])
    lines += table(["loop", "pins", "count", "arrival at SS (ps)", "arrival at FF (ps)"], rows)

    # Macro read data at FF
    lines += heading("Hold out of the macros' read data", "=")
    lines += paragraph("""A macro clock that arrives early lets its read data change early, so the
        fast corner is where the loops' hold is spent. For each of the 14 macros the table gives the
        worst hold path out of its read data at FF, the clock arrival at the macro and at the
        capturing register, and the hold buffers (the resizer's ``hold<N>`` instances) on that path.
        The last columns take the worst path into every register that the read data reach: how many
        there are, how many of them carry a hold buffer, and how many different hold buffers sit on
        them.""")
    rows = []
    for name, (paths, buffered, buffers, worst, best) in sorted(fast["spread"].items()):
        path = fast["paths"][f"macro {name}"]
        rows.append([code(name), f"{path['slack']:+.1f}", arrival(path["launch"]), arrival(path["capture"]),
                     code(path["end"]), str(path["buffers"]), f"{paths:,}", f"{buffered:,}", f"{buffers:,}"])
    lines += table(["macro", "hold slack (ps)", "macro clock (ps)", "register clock (ps)", "worst path to",
                    "hold buffers on it", "registers reached", "with hold buffers", "hold buffers"], rows)

    # Buffer reads
    reserved, free = slow["tracks"]
    shapes, blocked, bus_tracks, signal_tracks = slow["m7"]
    lines += heading("Buffer reads to the north ports", "=")
    lines += paragraph(f"""Each bank of the write buffer (two ``fakeram7_64x256`` side by side) reads
        one 512-bit line into its MC port's request registers, which drive the ``mcN_req_data`` pins
        on the north edge. The nets below are every net between a bank's read data and those
        registers ("read"), and between the registers and the pins ("port"), as the routed database
        holds them. The die holds {reserved:,} reserved M7 tracks and {free:,} free ones in the top's
        track grid, so the free two thirds are {free:,} tracks.""")
    rows = []
    layer_rows = []
    for bank in [0, 1]:
        for step in ["read", "port"]:
            nets = [net for net in slow["nets"] if net[0] == bank and net[1] == step]
            if not nets:
                fail(f"{arguments.slow} lists no {step} net of bank {bank}")
            lengths = sorted((sum(net[3].values()), net[2]) for net in nets)
            total = sum(length for length, _ in lengths)
            layers = {}
            for net in nets:
                for layer, length in net[3].items():
                    layers[layer] = layers.get(layer, 0.0) + length
            on_m7 = sum(1 for net in nets if net[3].get("M7", 0.0) > 0)
            rows.append([str(bank), step, f"{len(nets):,}", f"{total:,.0f}", f"{total / len(nets):.1f}",
                         f"{lengths[-1][0]:.1f} ({code(lengths[-1][1])})", f"{on_m7:,}"])
            layer_rows.append([str(bank), step] + [f"{layers.get(f'M{index}', 0.0):,.0f}" for index in range(1, 8)])
    lines += table(["bank", "step", "nets", "wire (um)", "mean per net (um)", "longest net (um)", "nets on M7"], rows)
    lines += table(["bank", "step"] + [f"M{index} (um)" for index in range(1, 8)], layer_rows)
    lines += paragraph(f"""The vertical M7 wires of these nets sit on {bus_tracks:,} of the {free:,} free
        tracks ({100.0 * bus_tracks / free:.1f}%), and those of every signal and clock net on
        {signal_tracks:,} ({100.0 * signal_tracks / free:.1f}%).""")
    if blocked == 0:
        lines += paragraph(f"""No reserved track is touched. All {shapes:,} M7 shapes of the layout
            (signal, clock and supply wires, vias to M6 and M8, and pins) were held against the
            footprint of a minimum-width wire on every reserved track, and none overlaps one.""")
    else:
        lines += paragraph(f"""{blocked:,} of the {shapes:,} M7 shapes overlap a reserved track, so the
            reservation is not kept. The first of them (net, box in database units):""")
        lines += [f"* ``{entry}``" for entry in slow["blocked"]] + [""]
    rows = []
    for bank in [0, 1]:
        for step, label in [("to_register", "read data to the request registers"),
                            ("to_port", "request registers to the pins"),
                            ("any", "read data to any register")]:
            path = slow["paths"][f"bank{bank} {step}"]
            rows.append([str(bank), label, f"{path['slack']:+.1f}", code(path["start"]), code(path["end"])])
    lines += table(["bank", "step", "setup slack at SS (ps)", "from", "to"], rows)

    # IR drop
    lines += heading("Static IR drop through both levels", "=")
    lines += paragraph(f"""The drops add, so each rail is taken from the top's pins to the worst cell of a
        head: the top's drop at the head (the sign-off's solver draws the head's current at one node of
        the instance) plus the head's own worst drop in its own sign-off run, where it is fed at its
        pins. The specification shares the {IR_TOTAL:.0f}% limit out as {IR_TOP:.1f}% at the top and
        {IR_HEAD:.1f}% in a head.""")
    rows = []
    volts, _ = supply(arguments.top, "VDD")
    head_volts, _ = supply(arguments.head, "VDD")
    if volts <= 0 or abs(volts - head_volts) > 1e-6:
        fail(f"the top's supply is {volts} V and the head's {head_volts} V")
    for rail in ["VDD", "VSS"]:
        _, top_worst, top_at = voltages(arguments.top, rail)
        _, head_worst, _ = voltages(arguments.head, rail)
        rows.append([rail, "top, worst pin", code(top_worst[1]), f"{top_worst[0] * 1e3:.2f}",
                     f"{100 * top_worst[0] / volts:.3f}", f"{IR_TOP:.1f}"])
        rows.append([rail, "head alone, worst pin", code(head_worst[1]), f"{head_worst[0] * 1e3:.2f}",
                     f"{100 * head_worst[0] / volts:.3f}", f"{IR_HEAD:.1f}"])
        for name in HEADS:
            if name not in top_at:
                fail(f"{arguments.top}/ir/{rail}.voltage.csv has no row for {name}")
            total = top_at[name] + head_worst[0]
            rows.append([rail, f"through {code(name)}", "top at the head plus head alone",
                         f"{top_at[name] * 1e3:.2f} + {head_worst[0] * 1e3:.2f} = {total * 1e3:.2f}",
                         f"{100 * total / volts:.3f}", f"{IR_TOTAL:.0f}"])
    lines += table(["rail", "part", "where", "drop (mV)", "drop (%)", "limit (%)"], rows)

    # Power by unit
    units = power(arguments.top, macro_mw)
    head_mw = figure(head, "the head's report.json", "power_mw")
    top_mw = figure(top, "the top's report.json", "power_mw")
    rows = []
    total = 0.0

    def order(key):
        kind = 1 if key in HEADS else 0 if UNIT.match(key + ".") else 2
        return (kind, key if kind == 1 else "", -(units[key]["mw"] + units[key]["estimate"]))

    for name in sorted(units, key=order):
        unit = units[name]
        own = unit["mw"] + unit["estimate"] + (head_mw if name in HEADS else 0.0)
        total += own
        label = code(name) if name in HEADS or UNIT.match(name + ".") else name
        rows.append([label, f"{unit['cells']:,}", f"{unit['mw']:.3f}",
                     f"{unit['estimate']:.1f}" if unit["macros"] else "",
                     f"{head_mw:.3f}" if name in HEADS else "", f"{own:.3f}"])
    rows.append(["all", f"{sum(unit['cells'] for unit in units.values()):,}",
                 f"{sum(unit['mw'] for unit in units.values()):.3f}",
                 f"{sum(unit['estimate'] for unit in units.values()):.1f}", f"{4 * head_mw:.3f}", f"{total:.3f}"])
    lines += heading("Power by unit", "=")
    workload = figure(top, "the top's report.json", "workload_ns")
    lines += paragraph(f"""Power is the sign-off's, at TT on the saturated workload over its measured
        window ({workload:,.0f} ns), per instance. Instances are grouped by the unit in their names
        (``u_mc_port0``, ``g_dispatch[2]``), and cells that the flow added or that lost their unit's
        name at synthesis are grouped by kind. The SRAMs carry the specification's estimate on top of
        their Liberty power, as the sign-off adds it, and each head counts at the power of its own
        sign-off run ({head_mw:.3f} mW).""")
    lines += table(["unit", "cells", "cells' power (mW)", "SRAM estimate (mW)", "head run (mW)", "total (mW)"], rows)
    difference = top_mw - total
    lines += paragraph(f"""The top's sign-off gives {top_mw:.3f} mW for the whole block, {difference:+.3f} mW
        from the sum above. Read as the heads' part, that puts each head at
        {head_mw + difference / 4:.3f} mW in the top's run.""")

    # Not covered
    lines += heading("What was not measured", "=")
    lines += paragraph("""The loops are timed in the functional mode only, at SS for setup and at FF for
        hold. Paths inside the heads are not part of these figures, since the heads enter by their
        timing views. The IR drop through both levels adds the top's drop at one node of each head to
        the head's worst drop found with the head fed evenly at its pins, so where inside the head the
        top's drop is largest is not resolved. Current density and dynamic drop are not judged.""")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines).rstrip("\n") + "\n")


if __name__ == "__main__":
    main()
