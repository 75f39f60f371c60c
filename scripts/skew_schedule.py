#!/usr/bin/env python3
"""Write doc/skew_schedule.rst from the slow and fast reports of scripts/skew_schedule.tcl.

    python3 scripts/skew_schedule.py --slow SLOW.txt --fast FAST.txt \
        --source "the routed top of cb21c30 (eco) with the head of eco2" --out doc/skew_schedule.rst
"""

import argparse
import re
import sys
import textwrap

NUMBER = r"-?\d+(?:\.\d+)?"
SIGNED = r"[-+]\d+(?:\.\d+)?"
LINES = {
    "report": re.compile(r"^report skew_schedule corner (slow|fast)$"),
    "input": re.compile(r"^input (TOP_NETLIST|HEAD_NETLIST|FLAT_SPEF) (\S+)$"),
    "clock": re.compile(rf"^clock (\S+) limit (\d+) window ({NUMBER}) ({NUMBER}) inside (\d+) sinks (\d+) scheduled (\d+)$"),
    "group": re.compile(rf"^group (\S+) (top|u_head[0-3]) (registers|srams) (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER})$"),
    "scheduled": re.compile(rf"^scheduled (\S+) (\S+) ({NUMBER}) ({SIGNED})$"),
    "pin": re.compile(rf"^pin (\S+) (u_head[0-3]) ({NUMBER})$"),
    "setup": re.compile(rf"^setup (\S+) (capture|launch) (\S+) (\S+) ({NUMBER}) ({NUMBER})$"),
    "hold": re.compile(rf"^hold (\S+) (capture|launch) (\S+) (\S+) ({NUMBER}) ({NUMBER}) (\d+)$"),
    "end": re.compile(r"^end$"),
}
HEADS = [f"u_head{head}" for head in range(4)]

# The specification's limits, in ps
INSERTION = 595
SKEW = {"core_clk": 80, "hierarchy": 100, "head_clk": 80}
PIN = {"core_clk": 300, "head_clk": 100}
INSIDE = {"core_clk": 250, "head_clk": 400}
OFFSET = 150


def fail(message):
    print(f"skew_schedule: {message}", file=sys.stderr)
    sys.exit(1)


def read(path, corner):
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read the {corner} report {path}: {error.strerror}")
    found = {"inputs": {}, "clocks": {}, "groups": {}, "scheduled": [], "pins": {}, "setup": [], "hold": []}
    ended = False
    for number, line in enumerate(lines, 1):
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
        elif kind == "clock":
            clock, limit, low, high, inside, sinks, scheduled = values
            found["clocks"][clock] = {"limit": int(limit), "window": (float(low), float(high)),
                                      "inside": int(inside), "sinks": int(sinks), "scheduled": int(scheduled)}
        elif kind == "group":
            clock, level, sort, count, earliest, latest, mean = values
            found["groups"][(clock, level, sort)] = (int(count), float(earliest), float(latest), float(mean))
        elif kind == "scheduled":
            found["scheduled"].append((values[0], values[1], float(values[2]), float(values[3])))
        elif kind == "pin":
            found["pins"][(values[0], values[1])] = float(values[2])
        elif kind == "setup":
            found["setup"].append((values[0], values[1], values[2], values[3], float(values[4]), float(values[5])))
        elif kind == "hold":
            found["hold"].append((values[0], values[1], values[2], values[3], float(values[4]), float(values[5]),
                                  int(values[6])))
        elif kind == "end":
            ended = True
    if not ended:
        fail(f"{path} has no end line, so the run that wrote it stopped early")
    for clock in ["core_clk", "cfg_clk"] + [f"head_clk_{head}" for head in range(4)]:
        if clock not in found["clocks"]:
            fail(f"{path} has no line for clock {clock}")
    for clock, entry in found["clocks"].items():
        listed = sum(1 for sink in found["scheduled"] if sink[0] == clock)
        if listed != entry["scheduled"]:
            fail(f"{path}: {clock} counts {entry['scheduled']} scheduled sinks and lists {listed}")
    return found


def span(groups, keys):
    """Count, earliest and latest over several groups, of which one may lack its sinks
    when every one is scheduled."""
    parts = [groups[key] for key in keys if key in groups]
    if not parts:
        fail(f"no sinks in {keys}")
    return sum(part[0] for part in parts), min(part[1] for part in parts), max(part[2] for part in parts)


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def verdict(ok):
    return "met" if ok else "missed"


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), width=84) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--source", required=True, help="the build that was measured, as the document names it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slow = read(arguments.slow, "slow")
    fast = read(arguments.fast, "fast")
    if slow["inputs"] != fast["inputs"]:
        fail("the slow and fast reports read different netlists or parasitics")
    scheduled = set(sink[1] for sink in slow["scheduled"])
    if set(sink[1] for sink in fast["scheduled"]) != scheduled:
        fail("the slow and fast reports schedule different sinks")
    if not set(path[0] for path in fast["hold"]) <= scheduled:
        fail("the fast report costs hold for a sink that the slow report does not schedule")
    for name in sorted(scheduled):
        if not any(path[0] == name for path in slow["setup"]):
            fail(f"the slow report gives no setup path of the scheduled sink {name}")
        if not any(path[0] == name for path in fast["hold"]):
            fail(f"the fast report gives no hold path of the scheduled sink {name}")
    fast_offsets = {name: offset for _, name, _, offset in fast["scheduled"]}

    # Insertion and skew rows at SS, with the skew at FF beside them
    rows = []

    def row(label, keys, skew_limit, insertion_limit=INSERTION, note=""):
        count, earliest, latest = span(slow["groups"], keys)
        _, fast_earliest, fast_latest = span(fast["groups"], keys)
        skew = latest - earliest
        ok = latest <= insertion_limit and (skew_limit is None or skew <= skew_limit)
        target = f"{insertion_limit}" + ("" if skew_limit is None else f", skew {skew_limit}")
        rows.append([label, f"{count:,}", f"{earliest:.1f} to {latest:.1f}", f"{skew:.1f}",
                     f"{fast_latest - fast_earliest:.1f}", target + note, verdict(ok)])

    top = [("core_clk", "top", "registers"), ("core_clk", "top", "srams")]
    row("``core_clk``, top registers and SRAM clock pins", top, SKEW["core_clk"])
    row("``core_clk``, top registers", top[:1], None)
    if top[1] in slow["groups"]:
        row("``core_clk``, SRAM clock pins", top[1:], None)
    for head in HEADS:
        row(f"``core_clk``, ``{head}`` registers", [("core_clk", head, "registers")], None)
    row("``core_clk``, all sinks", top + [("core_clk", head, "registers") for head in HEADS], SKEW["hierarchy"])
    for index, head in enumerate(HEADS):
        row(f"``head_clk_{index}``, ``{head}`` registers", [(f"head_clk_{index}", head, "registers")],
            SKEW["head_clk"])
    count, earliest, latest = span(slow["groups"], [("cfg_clk", "top", "registers")])
    _, fast_earliest, fast_latest = span(fast["groups"], [("cfg_clk", "top", "registers")])
    rows.append(["``cfg_clk``, top registers", f"{count:,}", f"{earliest:.1f} to {latest:.1f}",
                 f"{latest - earliest:.1f}", f"{fast_latest - fast_earliest:.1f}", "none", "not judged"])

    # Split of each head's clocks at its pin
    split_rows = []
    for index, head in enumerate(HEADS):
        for clock, port, kind in [("core_clk", "core_clk", "core_clk"), (f"head_clk_{index}", "head_clk", "head_clk")]:
            if (clock, head) not in slow["pins"]:
                fail(f"the slow report has no {clock} arrival at {head}/{port}")
            pin = slow["pins"][(clock, head)]
            latest = slow["groups"][(clock, head, "registers")][2] if (clock, head, "registers") in slow["groups"] else None
            if latest is None:
                fail(f"the slow report has no {clock} registers in {head}")
            inside = latest - pin
            ok = pin <= PIN[kind] and inside <= INSIDE[kind]
            split_rows.append([f"``{head}/{port}``", f"{pin:.1f}", f"{PIN[kind]}", f"{inside:.1f}", f"{INSIDE[kind]}",
                               verdict(ok)])

    clocks = list(slow["clocks"].items())
    lines = [
        ".. Generated by scripts/skew_schedule.py (make skew-schedule) from the reports of "
        "scripts/skew_schedule.tcl; do not edit",
        "",
        "=============",
        "Skew schedule",
        "=============",
        "",
        *paragraph(f"""Measured on {arguments.source}, flat with its four heads on one joined
            SPEF, in the functional mode at SS, with the skew and the hold cost at FF."""),
        *paragraph(f"""Each clock tree is balanced into one window: every ``core_clk`` sink of the
            top and the heads, SRAM clock pins included, and every ``head_clk_N`` sink of head N.
            The specification lets a sink be scheduled off that window by at most {OFFSET} ps,
            inside the {INSERTION} ps insertion limit, and such a sink then leaves the skew
            figures. The hazard and sharer loops are designed to close without one, because an
            early macro clock returns as hold at the fast corner."""),
        "How a sink counts as scheduled",
        "==============================",
        "",
        *paragraph("""A sink is a register clock pin or an SRAM clock pin (the clock of a 64x256
            macro, and both the read and the write clock of a regfile). The balanced window of
            a clock is the span of its skew limit that holds the most sinks (100 ps for
            ``core_clk``, across the hierarchy, and 80 ps for ``head_clk_N``; ``cfg_clk`` has no
            limit of its own and takes the top's 80 ps). A sink whose clock arrives more than that
            limit outside the window is taken as scheduled, and its offset is counted from the mean
            of the other sinks. A smaller offset stays in the skew figures below, where the skew
            limit judges it, so no offset escapes both. SRAM clock pins are judged as registers
            are. An SRAM clock pin off the window is either listed below with its offset, paths
            and hold cost, or counted in the top's 80 ps and the hierarchy's 100 ps of
            ``core_clk`` skew."""),
        *table(["clock", "sinks", "balanced window at SS (ps)", "sinks inside", "scheduled"],
               [[f"``{clock}``", f"{entry['sinks']:,}", f"{entry['window'][0]:.1f} to {entry['window'][1]:.1f}",
                 f"{entry['inside']:,}", str(entry["scheduled"])] for clock, entry in clocks]),
        "",
        "Scheduled sinks",
        "===============",
        "",
    ]
    if not slow["scheduled"]:
        lines += paragraph("""None. No sink of this build lies outside its clock's balanced window by
            more than the limit, so every sink stays in the skew figures below.""")
    else:
        lines += table(["sink", "clock", "arrival at SS (ps)", "offset at SS (ps)", "offset at FF (ps)", "result"],
                       [[f"``{name}``", f"``{clock}``", f"{time:.1f}", f"{offset:+.1f}", f"{fast_offsets[name]:+.1f}",
                         verdict(abs(offset) <= OFFSET and time <= INSERTION)]
                        for clock, name, time, offset in slow["scheduled"]])
        lines += [""] + paragraph("""The paths that each one serves at SS, with the setup slack
            that each path would have with its sink at the mean (its offset taken off the slack,
            slews unchanged):""")
        lines += table(["sink", "side", "launch", "capture", "slack (ps)", "without the offset (ps)"],
                       [[f"``{name}``", side, f"``{start}``", f"``{end}``", f"{slack:.1f}", f"{without:.1f}"]
                        for name, side, start, end, slack, without in slow["setup"]])
        lines += [""] + paragraph("""Their cost in hold at FF, on the worst hold path that each
            captures and launches, with the hold slack that the path would have with its sink at
            the mean (the offset at FF taken off). An early sink costs hold on the paths that it
            launches, and a late one on those that it captures.""")
        lines += table(["sink", "side", "launch", "capture", "hold slack (ps)", "without the offset (ps)",
                        "hold buffers on the path"],
                       [[f"``{name}``", side, f"``{start}``", f"``{end}``", f"{slack:.1f}", f"{without:.1f}",
                         str(buffers)]
                        for name, side, start, end, slack, without, buffers in fast["hold"]])
        lines.append("")
    lines += [
        "Insertion and skew",
        "==================",
        "",
        *paragraph("""Arrivals are counted from the clock's root pin at the top, at the midpoint of
            each sink's early and late arrival, and scheduled sinks are left out. The SRAM clock
            pins count in the top's skew with its registers and in the skew across the
            hierarchy. Their own row and those of the top's registers and each head's are
            shown for reference and judged against the insertion limit."""),
        *table(["sinks", "count", "arrival at SS (ps)", "skew at SS (ps)", "skew at FF (ps)", "limit (ps)", "result"],
               rows),
        "",
        *paragraph("""Each head's clocks at its pins, at SS: the arrival at the cells behind the
            pin, and the head's own part from there to its latest register."""),
        *table(["pin", "arrival (ps)", "limit (ps)", "inside (ps)", "limit (ps)", "result"], split_rows),
        "",
    ]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
