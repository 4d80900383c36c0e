import argparse
import json
import re
import sys
from collections import deque
from pathlib import Path

CLOCK_PINS = {"CLK"}
SCAN_PINS = {"SE", "SI"}
FLAVOURS = ("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")
CHECK = "lane-toggles"


def set_check(name):
    global CHECK
    CHECK = name


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# CELL MODELS

def read_models(model_files):
    """Output pins and kind of every RVT cell, keyed by its name without the flavour."""
    models = {}
    for path in model_files:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            name, body = match.group(1), match.group(3)
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
                outputs.update(pin.strip() for pin in declaration.group(1).split(","))
            sequential = re.search(r"\baltos_(dff|latch)", body) is not None
            models[base_name(name)] = {"outputs": outputs, "sequential": sequential}
    return models


def is_clock_gate(cell):
    return base_name(cell).startswith("ICG")


def base_name(cell):
    for flavour in FLAVOURS:
        if cell.endswith(flavour):
            return cell[: -len(flavour)]
    return cell


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)")
BUS_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)


def read_netlist(path):
    text = Path(path).read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        # A bus pin is written as a concatenation, most significant bit first.
        for pin, nets in BUS_CONNECTION.findall(body):
            nets = [net.strip().lstrip("\\") for net in nets.split(",")]
            for index, net in enumerate(nets):
                pins[f"{pin}[{len(nets) - 1 - index}]"] = net
        instances[name.lstrip("\\")] = {"cell": cell, "pins": pins}
    return instances


# REGISTER NAMES

def split_name(name):
    """Path, field, column and bit of a register bit, where the last index is the bit and any other
    index of the field joins the column (group_cost[2][5] is bit 5 of column group_cost2)."""
    source = name.split("$", 1)[0]
    leaf = source.rsplit(".", 1)[-1]
    match = re.match(r"^(\w+?)((?:\[\d+\])*)$", leaf)
    if match is None:
        return None
    indices = re.findall(r"\d+", match.group(2))
    bit = int(indices.pop()) if indices else 0
    path = source[: len(source) - len(leaf)] + match.group(1) + "".join(f"[{index}]" for index in indices)
    return {"path": path, "field": match.group(1), "column": match.group(1) + "".join(indices), "bit": bit}


def pattern_regex(pattern, anchored):
    """A name pattern in which * stands for any text. Unanchored, it matches the end of a name from
    the start of a hierarchy level."""
    body = "".join("(.*?)" if part == "*" else re.escape(part) for part in re.split(r"(\*)", pattern))
    return re.compile(("^" if anchored else r"(?:^|\.)") + body + "$")


def column_of(parts, rules):
    """Recorded column of a boundary register bit. A rule FIELD=COLUMN matches the field or its end
    after an underscore, and a rule PATH=COLUMN the end of the register's path, with the text
    matched by a * put in place of the * of COLUMN."""
    for left, column in rules:
        if "." in left or "*" in left:
            match = pattern_regex(left, False).search(parts["path"])
            if match:
                return column.replace("*", match.group(1), 1) if match.groups() else column
        elif parts["column"] == parts["field"] and (parts["field"] == left or parts["field"].endswith("_" + left)):
            return column
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", default=CHECK, help="name that heads every finding")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--registers", nargs="+", help="patterns of the registers to cut out")
    parser.add_argument("--pins", nargs="+",
                        help="INSTANCE/PIN=COLUMN:ENABLE rules of the input pins that end the cut, in place of registers")
    parser.add_argument("--label", required=True, help="what the registers are, such as 'lane 7'")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--rules", required=True, help="FIELD=COLUMN pairs that give the recorded input of a boundary net")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    set_check(args.check)
    out = Path(args.out)
    if bool(args.registers) == bool(args.pins):
        fail("give either --registers or --pins")

    models = read_models(args.models)
    instances = read_netlist(args.netlist)
    if not instances:
        fail(f"no cell instances in {args.netlist}")

    def model_of(name):
        cell = instances[name]["cell"]
        model = models.get(base_name(cell))
        if model is None:
            fail(f"no cell model for {cell} ({name})")
        return model

    drivers = {}
    for name, instance in instances.items():
        if instance["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if base_name(instance["cell"]) not in models:
            continue
        for pin, net in instance["pins"].items():
            if pin in models[base_name(instance["cell"])]["outputs"]:
                drivers[net] = (name, pin)

    # REGISTERS
    registers = []
    if args.registers:
        patterns = [pattern_regex(pattern, True) for argument in args.registers for pattern in argument.split()]
        registers = sorted(name for name in instances
                           if any(pattern.match(name.split("$", 1)[0]) for pattern in patterns)
                           and base_name(instances[name]["cell"]) in models and model_of(name)["sequential"]
                           and not is_clock_gate(instances[name]["cell"]))
        if not registers:
            fail(f"no registers named {' '.join(args.registers)} in {args.netlist}")
    register_set = set(registers)

    # END PINS
    # The loads are only read for their nets, so an instance without a cell model (a macro) can end the cut.
    end_pins = []
    for argument in args.pins or []:
        for rule in argument.split():
            target, _, columns = rule.partition("=")
            pattern, _, pin_name = target.rpartition("/")
            column, _, enable = columns.partition(":")
            if not pattern or not pin_name or not column or not enable:
                fail(f"pin rule {rule} is not of the form INSTANCE/PIN=COLUMN:ENABLE")
            matcher = pattern_regex(pattern, True)
            matched = [name for name in instances if matcher.match(name)]
            if not matched:
                fail(f"no instances named {pattern} in {args.netlist}")
            for name in sorted(matched):
                match = matcher.match(name)
                index = match.group(1) if match.groups() else ""
                bits = [(int(pin[len(pin_name) + 1:-1] or 0), net) for pin, net in instances[name]["pins"].items()
                        if pin == pin_name or re.fullmatch(re.escape(pin_name) + r"\[\d+\]", pin)]
                if not bits:
                    fail(f"{name} has no pin {pin_name} in {args.netlist}")
                for bit, net in sorted(bits):
                    if net not in drivers:
                        fail(f"{name}/{pin_name}[{bit}] is on {net}, which no cell drives")
                    end_pins.append({"instance": name, "pin": pin_name, "bit": bit, "layout_net": net,
                                     "column": column.replace("*", index), "enable": enable.replace("*", index)})

    # CLOCK GATES
    # A gate that clocks only cut registers runs in the cut, on the ideal clock and with its own
    # enable cone, since those registers load only in the enabled cycles. Any other gate lies ahead
    # of the recorded clock as well, so the registers behind it take the ideal clock directly.
    loads = {}
    for name, instance in instances.items():
        if base_name(instance["cell"]) not in models:
            continue
        for pin, net in instance["pins"].items():
            if pin not in models[base_name(instance["cell"])]["outputs"]:
                loads.setdefault(net, []).append((name, pin))

    def buffer_input(name):
        model = model_of(name)
        inputs = [pin for pin in instances[name]["pins"] if pin not in model["outputs"]]
        if model["sequential"] or len(inputs) != 1:
            return None
        return instances[name]["pins"][inputs[0]]

    def gate_of(register):
        net = instances[register]["pins"].get("CLK")
        while net in drivers:
            name, _ = drivers[net]
            if is_clock_gate(instances[name]["cell"]):
                return name
            net = buffer_input(name)
            if base_name(instances[name]["cell"]).startswith("INV"):
                fail(f"the clock of {register} passes the inverter {name}")
        return None

    def clocked_by(gate):
        clocked = set()
        stack = [net for pin, net in instances[gate]["pins"].items() if pin in model_of(gate)["outputs"]]
        while stack:
            for name, pin in loads.get(stack.pop(), []):
                if model_of(name)["sequential"]:
                    clocked.add(name)
                elif buffer_input(name) is not None:
                    stack.extend(net for output, net in instances[name]["pins"].items()
                                 if output in model_of(name)["outputs"])
        return clocked

    inside_cut = {}
    for name in registers:
        gate = gate_of(name)
        if gate is not None and gate not in inside_cut:
            inside_cut[gate] = clocked_by(gate) <= register_set
    gates = sorted(gate for gate, inside in inside_cut.items() if inside)
    gated = {register: gate for gate in gates for register in clocked_by(gate)}

    # FAN-IN CONE
    # The walk stops at any register outside the cut, whatever its name, and at the ports of the top.
    cone = set(registers)
    boundary = {}
    queue = deque(instances[gate]["pins"]["ENA"] for gate in gates)
    for name in registers:
        for pin, net in instances[name]["pins"].items():
            if pin not in model_of(name)["outputs"] and pin not in CLOCK_PINS | SCAN_PINS:
                queue.append(net)
    queue.extend(entry["layout_net"] for entry in end_pins)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            boundary[net] = (None, None)
            continue
        name, pin = driver
        if name in cone:
            continue
        if model_of(name)["sequential"]:
            boundary[net] = driver
            continue
        cone.add(name)
        for input_pin, input_net in instances[name]["pins"].items():
            if input_pin not in model_of(name)["outputs"]:
                queue.append(input_net)

    direct = next((entry for entry in end_pins if entry["layout_net"] in boundary), None)
    if direct:
        fail(f"{direct['instance']}/{direct['pin']}[{direct['bit']}] is driven straight from "
             f"{boundary[direct['layout_net']][0] or 'a port'}, with no cell of the cut in between")

    # BOUNDARY TO CUT PORTS
    rules = [rule.split("=", 1) for rule in args.rules.split()]
    ports = []
    for index, net in enumerate(sorted(boundary)):
        name, pin = boundary[net]
        parts = split_name(net if name is None else name)
        if parts is None:
            fail(f"boundary net {net} comes from {name or 'a port'}, with no name of the form FIELD[BIT]")
        column = column_of(parts, rules)
        if column is None:
            fail(f"boundary net {net} from {name or 'the port'} matches no rule of '{args.rules}'")
        ports.append({"index": index, "net": net, "register": name, "pin": pin, "field": parts["field"],
                      "column": column, "bit": parts["bit"], "inverted": pin is not None and pin.endswith("N")})

    # SDF OF THE CUT
    new_names = {name: f"cell_{index}" for index, name in enumerate(sorted(cone))}
    port_of_net = {entry["net"]: entry["index"] for entry in ports}
    sdf_text = Path(args.sdf).read_text().rstrip()
    if not sdf_text.startswith("(DELAYFILE") or not sdf_text.endswith(")"):
        fail(f"{args.sdf} is not a whole SDF file")
    sdf_text = sdf_text[:-1]
    blocks = re.split(r"\n(?= \(CELL\b)", sdf_text)
    header = blocks[0]
    delays = {}
    interconnects = []
    clock_to_output = {}
    registers_outside = {entry["register"]: entry for entry in ports}
    for block in blocks[1:]:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if instance is None:
            continue
        name = instance.group(1).strip().replace("\\", "")
        if name == "":
            for line in block.splitlines():
                parts = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$", line)
                if parts is None:
                    continue
                source, sink, values = parts.groups()
                if "/" not in sink:
                    continue
                sink_name, sink_pin = sink.replace("\\", "").rsplit("/", 1)
                if sink_name not in cone or sink_pin in CLOCK_PINS | SCAN_PINS:
                    continue
                if "/" in source:
                    source_name, source_pin = source.replace("\\", "").rsplit("/", 1)
                    net = instances[source_name]["pins"].get(source_pin)
                else:
                    source_name, net = None, source.replace("\\", "")
                if source_name in cone:
                    source = f"{new_names[source_name]}/{source_pin}"
                elif net in port_of_net:
                    source = f"boundary[{port_of_net[net]}]"
                else:
                    continue
                interconnects.append(f"    (INTERCONNECT {source} {new_names[sink_name]}/{sink_pin} {values})")
        elif name in cone:
            block = block.replace(instance.group(0), f"(INSTANCE {new_names[name]})")
            delays[name] = block
        elif name in registers_outside:
            entry = registers_outside[name]
            path = re.search(r"\(IOPATH\s+CLK\s+" + entry["pin"] + r"\s+\(([^)]*)\)\s+\(([^)]*)\)", block)
            if path:
                values = [float(value) for triple in path.groups() for value in triple.split(":") if value]
                clock_to_output[name] = max(values)

    with_arcs = [name for name in cone if instances[name]["pins"] and
                 any(pin not in model_of(name)["outputs"] for pin in instances[name]["pins"])]
    timed = [name for name in with_arcs if name in delays and "(IOPATH" in delays[name]]
    if not timed:
        fail(f"the SDF {args.sdf} holds no delays of {args.label}")
    untimed = sorted(set(with_arcs) - set(timed))
    if untimed:
        fail(f"the SDF {args.sdf} holds no delays of {len(untimed)} cells of {args.label}, such as {untimed[0]}")
    missing = [entry["register"] for entry in ports if entry["register"] and entry["register"] not in clock_to_output]
    if missing:
        fail(f"the SDF {args.sdf} has no clock-to-output delay of {missing[0]}")
    for entry in ports:
        entry["clock_to_output_ps"] = clock_to_output.get(entry["register"], 0.0)

    # MODULE
    net_names = {}

    def local_net(net):
        if net in port_of_net:
            return f"boundary[{port_of_net[net]}]"
        if net not in net_names:
            net_names[net] = f"net_{len(net_names)}"
        return net_names[net]

    gate_names = {gate: f"gate_{index}" for index, gate in enumerate(gates)}
    clock_of = {register: f"gated_clock_{gates.index(gate)}" for register, gate in gated.items()}
    lines = []
    for index, gate in enumerate(gates):
        enable = local_net(instances[gate]["pins"]["ENA"])
        lines.append(f"    {instances[gate]['cell']} {gate_names[gate]} (.CLK(clk), .ENA({enable}), "
                     f".GCLK(gated_clock_{index}), .SE(1'b0));")
    kinds = {}
    for name in sorted(cone, key=lambda item: new_names[item]):
        instance = instances[name]
        model = model_of(name)
        connections = []
        for pin, net in sorted(instance["pins"].items()):
            if model["sequential"] and pin in CLOCK_PINS:
                connections.append(f".{pin}({clock_of.get(name, 'clk')})")
            elif model["sequential"] and pin in SCAN_PINS:
                connections.append(f".{pin}(1'b0)")
            else:
                connections.append(f".{pin}({local_net(net)})")
                if pin in model["outputs"]:
                    kinds[local_net(net)] = "register" if model["sequential"] else "logic"
        lines.append(f"    {instance['cell']} {new_names[name]} ({', '.join(connections)});")
    register_bits = []
    for name in registers:
        parts = split_name(name)
        for pin, net in instances[name]["pins"].items():
            if parts and pin in model_of(name)["outputs"]:
                register_bits.append({"net": local_net(net), "field": parts["field"], "column": parts["column"],
                                      "bit": parts["bit"], "inverted": pin.endswith("N")})
    pin_bits = [{**entry, "net": local_net(entry["layout_net"])} for entry in end_pins]
    unused = [net for net in net_names.values() if net not in kinds]
    if unused:
        fail(f"net {unused[0]} of {args.label} has no driver inside the cut")

    width = len(ports)
    module = [f"module cut_cone (clk, boundary);",
              "    input clk;",
              f"    input [{width - 1}:0] boundary;",
              *[f"    wire {net};" for net in net_names.values()],
              *[f"    wire gated_clock_{index};" for index in range(len(gates))],
              *lines,
              "endmodule", ""]
    (out / "cone.v").write_text("\n".join(module))

    timescale = re.search(r"\(TIMESCALE\s+([^)]*)\)", header)
    timescale = timescale.group(1) if timescale else "1ns"
    sdf = [f'(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "cut_cone")\n (DIVIDER /)\n (TIMESCALE {timescale})',
           ' (CELL\n  (CELLTYPE "cut_cone")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE',
           *interconnects, "   )\n  )\n )",
           *[delays[name].rstrip() for name in sorted(delays, key=lambda item: new_names[item])], ")", ""]
    (out / "cone.sdf").write_text("\n".join(sdf))

    summary = {
        "label": args.label,
        "registers_named": args.registers or [],
        "pins_named": args.pins or [],
        "cells": len(cone),
        "registers": len(registers),
        "clock_gates": {gate_names[gate]: gate for gate in gates},
        "boundary": ports,
        "timescale": timescale,
        "interconnects": len(interconnects),
        "nets": kinds,
        "register_bits": register_bits,
        "pin_bits": pin_bits,
        "instances": {new_names[name]: name for name in cone},
        "net_names": {local: net for net, local in net_names.items()},
    }
    (out / "cone.json").write_text(json.dumps(summary, indent=1))
    fields = sorted({entry["field"] for entry in ports})
    gating = f", {len(gates)} clock gates" if gates else ""
    loads = f", {len(pin_bits)} pin bits on {len({entry['net'] for entry in pin_bits})} nets" if pin_bits else ""
    print(f"{args.label}: {len(cone)} cells, {len(registers)} registers{gating}{loads}, {width} boundary nets "
          f"from {', '.join(fields)}, {len(interconnects)} wire delays")


if __name__ == "__main__":
    main()
