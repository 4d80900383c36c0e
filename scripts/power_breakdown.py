#!/usr/bin/env python3
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER_PREFIXES = ("SDF", "DFF", "DHL", "DLL", "ASYNC")
DATA_PINS = {"D"}


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"g_(bank|table)\[", name):
        return "memories"
    lane = re.match(r"u_search\.g_lane\[(\d+)\]\.u_lane\.", name)
    if lane:
        return "lanes"
    for prefix, unit in (("u_search.u_reduce.", "reduce"), ("u_search.", "search")):
        if name.startswith(prefix):
            return unit
    match = re.match(r"(u_[a-z_]+?)(\[\d+\])?\.", name)
    if match:
        return match.group(1)[2:]
    return "top"


def lane_group(name):
    match = re.match(r"u_search\.g_lane\[\d+\]\.u_lane\.([a-z_]+)", name)
    return match.group(1) if match else None


def read_netlist(path):
    text = open(path).read()
    cells = {}
    body = text.split(");", 1)[1] if ");" in text else text
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\?\S+)\s*\((.*?)\);", body, re.S | re.M):
        master, inst, pins = match.groups()
        if master in ("input", "output", "wire", "module", "inout", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net.strip()
        cells[inst.lstrip("\\").strip()] = (master, connections)
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_breakdown.py INSTANCES.tsv NETLIST.v")
    # A register belongs to the unit of its name. A logic cell belongs to the
    # unit of the nearest register whose data input it reaches, else to that
    # of the register that drives it.
    rows = list(csv.DictReader(open(sys.argv[1]), delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        sys.exit(f"{sys.argv[1]}: no power table")
    power = {r["instance"].replace("\\", ""): r for r in rows}
    cells = read_netlist(sys.argv[2])
    missing = [name for name, row in power.items() if float(row["total_w"]) > 0 and name not in cells]
    if missing:
        sys.exit(f"{len(missing)} instances with power are not in the netlist, such as {missing[0]}")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeram") and pin.startswith("rd_out")):
                driver[net] = name
            else:
                loads[net].append((name, pin))

    def is_register(name):
        return cells[name][0].startswith(REGISTER_PREFIXES)

    def is_clock_cell(name):
        master = cells[name][0]
        return master.startswith("ICG") or name.startswith(("clkbuf", "clkload", "macro_clock"))

    # Nets of the clock network: from the clock buffers and gates to the sinks.
    clock_nets = set()
    for name in cells:
        if is_clock_cell(name):
            for pin, net in cells[name][1].items():
                if pin in OUTPUT_PINS:
                    clock_nets.add(net)

    owner = {}
    for name in cells:
        if is_register(name) or cells[name][0].startswith("fakeram"):
            owner[name] = unit_of(name)
    # Backward from every register's data input, nearest register first.
    frontier = collections.deque()
    for name in list(owner):
        if not is_register(name):
            continue
        for pin, net in cells[name][1].items():
            if pin in DATA_PINS and net in driver:
                frontier.append((driver[net], owner[name], lane_group(name)))
    group = {}
    while frontier:
        name, unit, lane_part = frontier.popleft()
        if name in owner or is_register(name):
            continue
        owner[name] = unit
        if lane_part:
            group[name] = lane_part
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS and net in driver:
                frontier.append((driver[net], unit, lane_part))
    # Forward from registers for what feeds only ports.
    frontier = collections.deque(name for name in owner)
    while frontier:
        name = frontier.popleft()
        for pin, net in cells[name][1].items():
            if pin in OUTPUT_PINS:
                for load, _ in loads.get(net, []):
                    if load not in owner:
                        owner[load] = owner[name]
                        frontier.append(load)

    # A clock cell's power is shared among the units of the registers that
    # it clocks, by count.
    sinks = {}

    def clocked_units(name):
        if name in sinks:
            return sinks[name]
        counts = collections.Counter()
        sinks[name] = counts
        for pin, net in cells[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, _ in loads.get(net, []):
                if is_register(load) or cells[load][0].startswith("fakeram"):
                    counts[unit_of(load)] += 1
                elif net in clock_nets or is_clock_cell(load):
                    counts.update(clocked_units(load))
        return counts

    classes = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    clock_sizes = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.Counter()
    unit_cells = collections.Counter()
    lane_parts = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, row in power.items():
        if name not in cells:
            continue
        total = float(row["total_w"]) * 1e3
        master = row["cell"]
        if master.startswith("fakeram"):
            kind = "macros"
        elif is_clock_cell(name) or (name in cells and any(
                pin in OUTPUT_PINS and net in clock_nets for pin, net in cells[name][1].items())
                and not is_register(name)):
            kind = "clock network"
            if not master.startswith("ICG"):
                clock_sizes[master][0] += 1
                clock_sizes[master][1] += total
        elif master.startswith(REGISTER_PREFIXES):
            kind = "flip-flops"
            registers[unit_of(name)] += 1
        else:
            kind = "combinational"
        classes[kind] += total
        classes["leakage (in the above)"] += float(row["leakage_w"]) * 1e3
        if kind == "clock network" and clocked_units(name):
            counts = clocked_units(name)
            for unit, count in counts.items():
                units[unit][kind] += total * count / sum(counts.values())
            continue
        unit = owner.get(name, "unattributed")
        units[unit][kind] += total
        if kind != "macros":
            unit_cells[unit] += 1
        if unit == "lanes":
            part = lane_group(name) or group.get(name, "other")
            lane_parts[part][kind] += total

    logic = sum(v for k, v in classes.items() if k not in ("macros", "leakage (in the above)"))
    print("class                      mW")
    for kind in ("clock network", "flip-flops", "combinational", "macros", "leakage (in the above)"):
        print(f"{kind:24s} {classes[kind]:8.3f}")
    print(f"{'logic (all but macros)':24s} {logic:8.3f}")
    print()
    print("unit           cells  registers   clock  flip-flops  combinational   total mW")
    for unit, kinds in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        total = sum(v for k, v in kinds.items() if k != "macros")
        if total < 0.0005:
            continue
        print(f"{unit:14s} {unit_cells[unit]:5d} {registers[unit]:10d} {kinds['clock network']:7.3f} {kinds['flip-flops']:11.3f}"
              f" {kinds['combinational']:14.3f} {total:10.3f}")
    print()
    print("clock buffer        count      mW")
    for master, (count, total) in sorted(clock_sizes.items()):
        print(f"{master:20s} {count:5d} {total:7.3f}")
    print()
    print("lane register group   flip-flops  combinational   (all 20 lanes, mW)")
    for part, kinds in sorted(lane_parts.items(), key=lambda item: -sum(item[1].values())):
        print(f"{part:20s} {kinds['flip-flops']:11.3f} {kinds['combinational']:14.3f}")


if __name__ == "__main__":
    main()
