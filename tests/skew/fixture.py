#!/usr/bin/env python3
"""Small mha_top with four heads and two macros, for the tree check and skew schedule.

    python3 tests/skew/fixture.py --lead 0 --out DIR

Writes DIR/mha_head.v, DIR/mha_top.v and DIR/mha_top.spef. The core_clk tree is a
chain of buffers with leaf buffers at its end for the top's flops and each macro, and
the heads' pins halfway along it. The 64x256 macro's leaf taps the chain --lead stages
early.
"""

import argparse
import os

BUFFER = "BUFx2_ASAP7_75t_R"
MACRO_BUFFER = "BUFx12_ASAP7_75t_R"
FLOP = "DFFHQNx1_ASAP7_75t_R"
RAM = "fakeram7_64x256"
REGFILE = "fakeregfile_64x64"

OUTPUTS = {BUFFER: {"Y"}, MACRO_BUFFER: {"Y"}, FLOP: {"QN"}, RAM: {"rd_out[0]"}, REGFILE: {"rdata_out[0]"}}
# Macro buses as the kit's Liberty declares them; the fixture uses bit 0 of each.
WIDTHS = {"addr_in": 6, "wd_in": 256, "rd_out": 256, "raddr_in": 6, "waddr_in": 6, "wdata_in": 64, "rdata_out": 64}

# Buffer stages of core_clk: to the top's sinks, to the heads' pins, inside a head
TOP_STAGES = 12
PIN_STAGES = 6
HEAD_STAGES = TOP_STAGES - PIN_STAGES
LINK_STAGES = 4

# Ports of the top that the functional constraints name
TOP_INPUTS = (["core_clk", "cfg_clk", "scan_en", "test_mode", "core_rst_n", "cfg_rst_n",
               "mc0_rsp_valid", "reg_req"]
              + [f"head_clk_{head}" for head in range(4)]
              + [f"head_rst_n_{head}" for head in range(4)]
              + [f"h{head}_m2s_valid" for head in range(4)]
              + [f"h{head}_s2m_ready" for head in range(4)])
TOP_OUTPUTS = (["mc0_req_valid", "reg_ack"]
               + [f"h{head}_m2s_ready" for head in range(4)]
               + [f"h{head}_s2m_valid" for head in range(4)])
SCAN_WIDTH = 23


def chain(instances, prefix, source, stages):
    """Buffers in a row from the source net; the net after each stage by its number."""
    nets = [source]
    for stage in range(1, stages + 1):
        net = f"{prefix}_{stage}"
        instances.append((f"{prefix}_buffer{stage}", BUFFER, {"A": nets[-1], "Y": net}))
        nets.append(net)
    return nets


def head_module():
    instances = []
    core = chain(instances, "core_clk", "core_clk", HEAD_STAGES)[-1]
    link = chain(instances, "head_clk", "head_clk", LINK_STAGES)[-1]
    instances += [
        ("core_first", FLOP, {"CLK": core, "D": "dn_data", "QN": "core_first_q"}),
        ("core_second", FLOP, {"CLK": core, "D": "core_first_q", "QN": "up_data"}),
        ("link_first", FLOP, {"CLK": link, "D": "link_second_q", "QN": "link_first_q"}),
        ("link_second", FLOP, {"CLK": link, "D": "link_first_q", "QN": "link_second_q"}),
    ]
    ports = {"core_clk": "input", "head_clk": "input", "dn_data": "input", "up_data": "output"}
    return ports, instances


def top_module(lead):
    instances = []
    trunk = chain(instances, "core_clk", "core_clk", TOP_STAGES - 1)
    leaves = {"flops": (BUFFER, trunk[-1]), "table": (MACRO_BUFFER, trunk[-1]),
              "ram": (MACRO_BUFFER, trunk[-1 - lead])}
    for leaf, (cell, source) in leaves.items():
        instances.append((f"core_clk_{leaf}_buffer", cell, {"A": source, "Y": f"core_clk_{leaf}"}))
    sinks = "core_clk_flops"
    cfg = chain(instances, "cfg_clk", "cfg_clk", 1)[-1]
    instances += [
        ("u_request", FLOP, {"CLK": sinks, "D": "response_q", "QN": "request_q"}),
        ("u_read", FLOP, {"CLK": sinks, "D": "ram_data", "QN": "read_q"}),
        ("u_response", FLOP, {"CLK": sinks, "D": "table_data", "QN": "response_q"}),
        ("u_ram", RAM, {"clk": "core_clk_ram", "addr_in[0]": "request_q", "wd_in[0]": "request_q",
                        "rd_out[0]": "ram_data"}),
        ("u_table", REGFILE, {"rclk": "core_clk_table", "wclk": "core_clk_table", "raddr_in[0]": "read_q",
                              "waddr_in[0]": "read_q", "wdata_in[0]": "read_q",
                              "rdata_out[0]": "table_data"}),
        ("u_config", FLOP, {"CLK": cfg, "D": "config_q", "QN": "config_q"}),
    ]
    for head in range(4):
        instances.append((f"u_up{head}", FLOP, {"CLK": sinks, "D": f"up_data{head}", "QN": f"up_q{head}"}))
        instances.append((f"u_head{head}", "mha_head", {
            "core_clk": trunk[PIN_STAGES], "head_clk": f"head_clk_{head}",
            "dn_data": "response_q", "up_data": f"up_data{head}"}))
    ports = {name: "input" for name in TOP_INPUTS}
    ports.update({name: "output" for name in TOP_OUTPUTS})
    ports[f"scan_in[{SCAN_WIDTH - 1}:0]"] = "input"
    ports[f"scan_out[{SCAN_WIDTH - 1}:0]"] = "output"
    return ports, instances


def verilog(name, ports, instances):
    names = [port.split("[")[0] for port in ports]
    lines = [f"module {name} ({', '.join(names)});"]
    for port, direction in ports.items():
        if "[" in port:
            base, width = port.split("[")
            lines.append(f"  {direction} [{width} {base};")
        else:
            lines.append(f"  {direction} {port};")
    wires = sorted({net for _, _, pins in instances for net in pins.values()} - set(names))
    lines += [f"  wire {net};" for net in wires]
    for instance, cell, pins in instances:
        connections = []
        for pin, net in pins.items():
            if "[" not in pin:
                connections.append(f".{pin}({net})")
                continue
            # Bits above 0 get nets of their own that connect nothing else.
            bus = pin.split("[")[0]
            bits = [f"{instance}_{bus}_{bit}" for bit in range(WIDTHS[bus] - 1, 0, -1)] + [net]
            lines += [f"  wire {bit};" for bit in bits[:-1]]
            connections.append(f".{bus}({{{', '.join(bits)}}})")
        lines.append(f"  {cell} {instance} ({', '.join(connections)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def flat_nets(top_ports, top_instances, head_ports, head_instances):
    """Each flat net's connections as (SPEF name, I or O, is a top port)."""
    nets = {}

    def connect(net, name, direction, port=False):
        nets.setdefault(net, []).append((name, direction, port))

    for port, direction in top_ports.items():
        if "[" not in port:
            connect(port, port, "I" if direction == "input" else "O", True)
    for instance, cell, pins in top_instances:
        if cell != "mha_head":
            for pin, net in pins.items():
                connect(net, f"{instance}:{pin}", "O" if pin in OUTPUTS[cell] else "I")
            continue
        for inner, inner_cell, inner_pins in head_instances:
            for pin, net in inner_pins.items():
                flat = pins[net] if net in head_ports else f"{instance}/{net}"
                connect(flat, f"{instance}/{inner}:{pin}", "O" if pin in OUTPUTS[inner_cell] else "I")
    return nets


def spef(nets):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "mha_top"', '*DATE "fixture"', '*VENDOR "fixture"',
             '*PROGRAM "tests/skew/fixture.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
             "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net in sorted(nets):
        pins = nets[net]
        drivers = [pin for pin in pins if (pin[2] and pin[1] == "I") or (not pin[2] and pin[1] == "O")]
        if not drivers or len(pins) < 2:
            continue
        # A star from one wire node, 0.4 fF and 20 ohm a branch
        middle = f"{net}:1"
        total = 0.4 * (len(pins) + 1)
        lines.append(f"*D_NET {net} {total:.3f}")
        lines.append("*CONN")
        for name, direction, port in pins:
            lines.append(f"{'*P' if port else '*I'} {name} {direction}")
        lines.append("*CAP")
        nodes = [middle] + [name for name, _, _ in pins]
        lines += [f"{index} {node} 0.400" for index, node in enumerate(nodes, 1)]
        lines.append("*RES")
        lines += [f"{index} {middle} {name} 20.0" for index, (name, _, _) in enumerate(pins, 1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lead", type=int, required=True, help="stages by which the 64x256 clock is early")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not 0 <= arguments.lead < TOP_STAGES:
        parser.error(f"--lead must lie from 0 to {TOP_STAGES - 1}")

    head_ports, head_instances = head_module()
    top_ports, top_instances = top_module(arguments.lead)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "mha_head.v"), "w") as out:
        out.write(verilog("mha_head", head_ports, head_instances))
    with open(os.path.join(arguments.out, "mha_top.v"), "w") as out:
        out.write(verilog("mha_top", top_ports, top_instances))
    with open(os.path.join(arguments.out, "mha_top.spef"), "w") as out:
        out.write(spef(flat_nets(top_ports, top_instances, head_ports, head_instances)))


if __name__ == "__main__":
    main()
