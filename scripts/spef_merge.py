#!/usr/bin/env python3
"""One flat SPEF of mha_top with a block's SPEF under each of its instances.

OpenSTA keeps one parasitic network per net, so a net that crosses a block's edge
cannot take the top's SPEF on one side and the block's on the other. Here each such
net becomes one *D_NET under the top's name: the top's wire up to the block pin, and
the block's wire from its port to its cells, joined at that pin.

    python3 scripts/spef_merge.py --top TOP.spef --block HEAD.spef \
        --instance u_head0 --instance u_head1 --out FLAT.spef

After writing, the joined nets are read back. It fails when one's total or summed
capacitance differs from the sum of its parts, or its resistors leave a pin apart.
"""

import argparse
import collections
import re
import sys

SETTINGS = ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")
MAPPED = re.compile(r"^\*(\d+)(?::(\S+))?$")


def fail(message):
    print(f"spef_merge: {message}", file=sys.stderr)
    sys.exit(1)


def scan(path, instances=(), keep_ports=False):
    """First pass: settings, name map, each net's totals and highest node number, the
    nets on the given instances' pins, and (keep_ports) the block's port nets whole."""
    settings = {}
    names = {}
    indices = {}
    ports = {}
    pins = collections.defaultdict(list)
    nets = {}
    section = "header"
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if section != "nets" and key != "*D_NET":
                if key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif section == "header" and key in SETTINGS:
                    settings[key] = " ".join(words[1:])
                elif section == "map":
                    match = MAPPED.match(key)
                    if not match or match.group(2) is not None or len(words) != 2:
                        fail(f"{path} line {number}: unread name map entry: {line.strip()}")
                    names[int(match.group(1))] = words[1]
                continue
            if section != "nets":
                section = "nets"
                by_name = {name: index for index, name in names.items()}
                for instance in instances:
                    if instance not in by_name:
                        fail(f"{path} names no instance {instance}")
                    indices[by_name[instance]] = instance
            if key == "*D_NET":
                if net is not None or len(words) != 3 or not MAPPED.match(words[1]):
                    fail(f"{path} line {number}: unread *D_NET line: {line.strip()}")
                net = {"ref": words[1], "total": float(words[2]), "cap": 0.0, "node": 0,
                       "ports": [], "lines": [line], "part": None}
                nets[words[1]] = net
                continue
            if net is None:
                fail(f"{path} line {number}: outside a *D_NET: {line.strip()}")
            if key in ("*CONN", "*CAP", "*RES"):
                net["part"] = key
            elif key == "*END":
                if not (keep_ports and net["ports"]):
                    del net["lines"]
                net = None
                continue
            elif net["part"] == "*CONN" and key == "*P":
                net["ports"].append(words[1])
                ports[words[1]] = net["ref"]
            elif net["part"] == "*CONN" and key == "*I":
                match = MAPPED.match(words[1])
                if match and match.group(2) and int(match.group(1)) in indices:
                    pins[(indices[int(match.group(1))], match.group(2))].append(net["ref"])
            elif net["part"] in ("*CAP", "*RES") and len(words) in (3, 4):
                if net["part"] == "*CAP":
                    net["cap"] += float(words[-1])
                prefix = net["ref"] + ":"
                for word in words[1:-1]:
                    if word.startswith(prefix) and word[len(prefix):].isdigit():
                        net["node"] = max(net["node"], int(word[len(prefix):]))
            else:
                fail(f"{path} line {number}: unread line: {line.strip()}")
            if keep_ports:
                net["lines"].append(line)
    if net is not None:
        fail(f"{path}: the last *D_NET has no *END")
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        fail(f"{path}: no {', '.join(missing)} in the header")
    if not names or not nets:
        fail(f"{path}: no name map or no *D_NET")
    return settings, names, {index: name for index, name in indices.items()}, ports, pins, nets


def sections(lines):
    """A stored *D_NET's *CONN, *CAP and *RES entries, split into words."""
    parts = {"*CONN": [], "*CAP": [], "*RES": []}
    part = None
    for line in lines[1:]:
        words = line.split()
        if not words or words[0] == "*END":
            continue
        if words[0] in parts:
            part = words[0]
        else:
            parts[part].append(words)
    return parts


def find(parent, node):
    parent.setdefault(node, node)
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def write_joined(out, held, parts, block_nets, renamers):
    """The top net's entries, then each block part's, with one node at each block pin."""
    top_ref = held[0].split()[1]
    top = sections(held)
    total = float(held[0].split()[2])
    conn = [" ".join(words) for words in top["*CONN"]]
    ground = collections.OrderedDict()
    coupling = []
    resistors = [words[1:] for words in top["*RES"]]
    for words in top["*CAP"]:
        if len(words) == 3:
            ground[words[1]] = ground.get(words[1], 0.0) + float(words[2])
        else:
            coupling.append(words[1:])
    for copy, block_ref in parts:
        rename = renamers[copy]
        block = block_nets[block_ref]
        total += block["total"]
        entries = sections(block["lines"])
        for words in entries["*CONN"]:
            if words[0] == "*I":
                conn.append(" ".join(["*I", rename(words[1])] + words[2:]))
        for words in entries["*CAP"]:
            nodes = [rename(word) for word in words[1:-1]]
            if len(nodes) == 1:
                ground[nodes[0]] = ground.get(nodes[0], 0.0) + float(words[-1])
            else:
                coupling.append(nodes + [words[-1]])
        for words in entries["*RES"]:
            resistors.append([rename(words[1]), rename(words[2]), words[3]])

    out.write(f"*D_NET {top_ref} {total:.9g}\n*CONN\n")
    for line in conn:
        out.write(line + "\n")
    out.write("*CAP\n")
    number = 0
    for node, value in ground.items():
        number += 1
        out.write(f"{number} {node} {value:.9g}\n")
    for words in coupling:
        number += 1
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*RES\n")
    for number, words in enumerate(resistors, 1):
        out.write(f"{number} {' '.join(words)}\n")
    out.write("*END\n\n")


def verify(path, expected):
    """Totals, summed capacitance and one resistive tree for each joined net, read back."""
    seen = 0
    faults = []
    worst = 0.0
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*D_NET":
                net = None
                if words[1] in expected:
                    net = {"ref": words[1], "total": float(words[2]), "cap": 0.0, "pins": [],
                           "parent": {}, "part": None}
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                net["part"] = key
            elif key == "*END":
                seen += 1
                total, cap = expected[net["ref"]]
                for name, value, want in (("total", net["total"], total), ("summed", net["cap"], cap)):
                    error = abs(value - want) / max(abs(want), 1e-30)
                    worst = max(worst, error)
                    if error > 1e-6:
                        faults.append(f"{net['ref']}: {name} capacitance {value:.9g} pF, parts {want:.9g} pF")
                roots = {find(net["parent"], pin) for pin in net["pins"]}
                if len(roots) > 1:
                    faults.append(f"{net['ref']}: {len(net['pins'])} pins in {len(roots)} parts")
                net = None
            elif net["part"] == "*CONN":
                net["pins"].append(words[1])
            elif net["part"] == "*CAP":
                net["cap"] += float(words[-1])
            elif net["part"] == "*RES":
                first = find(net["parent"], words[1])
                second = find(net["parent"], words[2])
                if first != second:
                    net["parent"][first] = second
    if seen != len(expected):
        faults.append(f"{len(expected)} joined nets written, {seen} read back")
    return seen, worst, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--instance", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    top_settings, top_names, instances, _, top_pins, top_nets = scan(options.top, options.instance)
    block_settings, block_names, _, ports, _, block_nets = scan(options.block, keep_ports=True)
    for key in SETTINGS:
        if top_settings[key] != block_settings[key]:
            fail(f"{key} is {top_settings[key]} in {options.top}, {block_settings[key]} in {options.block}")
    divider = top_settings["*DIVIDER"]
    top_index = {name: index for index, name in instances.items()}

    # Each copy's names go above the top's, at the next power of ten.
    step = 10 ** len(str(max(max(top_names), max(block_names))))
    copies = []
    joined = collections.defaultdict(list)
    for number, instance in enumerate(options.instance):
        base = (number + 1) * step
        join = {}
        merged = {}
        for port, block_ref in ports.items():
            top_refs = top_pins.get((instance, port), [])
            if len(top_refs) > 1:
                fail(f"{instance}{divider}{port} is on {len(top_refs)} nets in {options.top}")
            if top_refs:
                join[port] = f"*{top_index[instance]}:{port}"
                merged[block_ref] = top_refs[0]
                joined[top_refs[0]].append((number, block_ref))
            else:
                # A pin that the top leaves open keeps its net inside, the port as a node of it.
                join[port] = f"*{base + int(block_ref[1:])}:{block_nets[block_ref]['node'] + 1}"
        for pin_instance, port in top_pins:
            if pin_instance == instance and port not in ports:
                fail(f"{options.top} connects {instance}{divider}{port}, no port of {options.block}")
        copies.append({"instance": instance, "base": base, "join": join, "merged": merged, "offset": {}})

    # Node numbers of a joined block net follow those of the top net.
    for top_ref, parts in joined.items():
        next_node = top_nets[top_ref]["node"] + 1
        for number, block_ref in parts:
            copies[number]["offset"][block_ref] = next_node
            next_node += block_nets[block_ref]["node"] + 1

    def renamer(copy):
        prefix = copy["instance"] + divider

        def rename(word):
            match = MAPPED.match(word)
            if match:
                index = int(match.group(1))
                suffix = match.group(2)
                ref = "*" + match.group(1)
                if suffix is None:
                    if block_names.get(index) not in copy["join"]:
                        fail(f"{options.block}: node {word} is no pin, net node or port")
                    return copy["join"][block_names[index]]
                if ref in copy["merged"] and suffix.isdigit():
                    return f"{copy['merged'][ref]}:{int(suffix) + copy['offset'][ref]}"
                return f"*{copy['base'] + index}:{suffix}"
            if ":" in word:
                return prefix + word
            if word not in copy["join"]:
                fail(f"{options.block}: node {word} is no pin, net node or port")
            return copy["join"][word]

        return rename

    renamers = [renamer(copy) for copy in copies]

    with open(options.out, "w") as out:
        # Top, with the copies' names and the joined nets
        with open(options.top) as top:
            section = "header"
            held = []
            for line in top:
                words = line.split()
                key = words[0] if words else ""
                if section == "header" and key == "*NAME_MAP":
                    out.write(f"// Written by scripts/spef_merge.py from {options.top}, with"
                              f" {options.block} under {', '.join(options.instance)}\n")
                    section = "map"
                elif section == "map" and key in ("*PORTS", "*D_NET"):
                    for copy in copies:
                        for index in sorted(block_names):
                            out.write(f"*{copy['base'] + index} {copy['instance']}{divider}{block_names[index]}\n")
                    out.write("\n")
                    section = "nets"
                if section == "nets" and key == "*D_NET" and words[1] in joined:
                    held = [line]
                    section = "joined"
                    continue
                if section == "joined":
                    held.append(line)
                    if key == "*END":
                        write_joined(out, held, joined[held[0].split()[1]], block_nets, renamers)
                        section = "nets"
                    continue
                out.write(line)

        # Block nets inside each copy
        for copy, rename in zip(copies, renamers):
            with open(options.block) as block:
                inside = None
                for line in block:
                    words = line.split()
                    if not words:
                        if inside:
                            out.write(line)
                        continue
                    key = words[0]
                    if key == "*D_NET":
                        inside = words[1] not in copy["merged"]
                        if inside:
                            out.write(f"*D_NET *{copy['base'] + int(words[1][1:])} {words[2]}\n")
                    elif not inside:
                        continue
                    elif key in ("*CONN", "*CAP", "*RES", "*END"):
                        out.write(line)
                    elif key == "*P":
                        continue
                    elif key == "*I":
                        out.write(" ".join(["*I", rename(words[1])] + words[2:]) + "\n")
                    else:
                        out.write(" ".join([key] + [rename(word) for word in words[1:-1]] + [words[-1]]) + "\n")

    expected = {}
    for top_ref, parts in joined.items():
        expected[top_ref] = (
            top_nets[top_ref]["total"] + sum(block_nets[ref]["total"] for _, ref in parts),
            top_nets[top_ref]["cap"] + sum(block_nets[ref]["cap"] for _, ref in parts))
    seen, worst, faults = verify(options.out, expected)
    pins = sum(len(parts) for parts in joined.values())
    print(f"spef_merge: {options.out}: {seen} nets joined across {pins} block pins of "
          f"{len(copies)} instances; largest difference of a joined net's capacitance "
          f"from the sum of its parts {worst:.1e} of it")
    if faults:
        for fault in faults[:10]:
            print(f"spef_merge: {fault}", file=sys.stderr)
        fail(f"{len(faults)} faults in the joined nets of {options.out}")


if __name__ == "__main__":
    main()
