#!/usr/bin/env python3
# usage: weigh_toggles.py COUNT_FOLDER SPEF
# Switched capacitance per cycle of a counted cone, with and without glitches.
# A net weighs its extracted capacitance and the input pins on it, as the
# timing libraries and the macro views give them, all in fF.
import collections
import gzip
import json
import re
import sys


def read_pin_caps(lib_paths):
    caps = {}
    for path in lib_paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
        if not unit:
            sys.exit(f"{path}: no capacitive_load_unit")
        scale = float(unit.group(1)) * {"ff": 1.0, "pf": 1e3}[unit.group(2).lower()]
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(.*?)\n\s*cell\s*\(", text + "\ncell (", re.S):
            name, body = cell.groups()
            for pin in re.finditer(r"(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*input\s*;[^{}]*?capacitance\s*:\s*([0-9.eE+-]+)", body, re.S):
                caps[(name, pin.group(1))] = float(pin.group(2)) * scale
    return caps


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: weigh_toggles.py COUNT_FOLDER SPEF LIBERTY...")
    folder, spef_path, libs = sys.argv[1], sys.argv[2], sys.argv[3:]
    window = json.load(open(f"{folder}/window.json"))
    cycles = window.get("cycles") or window.get("counted_cycles")
    if not cycles:
        sys.exit(f"{folder}/window.json gives no cycle count")

    names = {}
    net_cap = {}
    section = None
    scale = None
    for line in open(spef_path):
        if line.startswith("*NAME_MAP"):
            section = "map"
            continue
        if section == "map":
            match = re.match(r"(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
                continue
            section = None
        match = re.match(r"\*C_UNIT\s+([0-9.]+)\s+(\w+)", line)
        if match:
            scale = float(match.group(1)) * {"FF": 1.0, "PF": 1e3}[match.group(2).upper()]
        match = re.match(r"\*D_NET\s+(\S+)\s+([0-9.eE+-]+)", line)
        if match:
            if scale is None:
                sys.exit(f"{spef_path}: no *C_UNIT ahead of the nets")
            net_cap[names.get(match.group(1), match.group(1))] = float(match.group(2)) * scale
    if not net_cap:
        sys.exit(f"{spef_path}: no nets")

    pin_caps = read_pin_caps(libs)
    loads = collections.defaultdict(float)
    netlist = open(f"{folder}/layout.v").read()
    for inst in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\?\S+)\s*\((.*?)\);", netlist, re.S | re.M):
        master, body = inst.group(1), inst.group(3)
        for pin, group in re.findall(r"\.([A-Za-z0-9_]+)\((\{.*?\}|[^(){}]*?)\)", body, re.S):
            nets = [net.strip() for net in group.strip("{}").split(",") if net.strip()]
            if (master, pin) not in pin_caps:
                continue
            for net in nets:
                loads[net.replace("\\", "")] += pin_caps[(master, pin)]

    rows = list(open(f"{folder}/nets.tsv"))[1:]
    if not rows:
        sys.exit(f"{folder}/nets.tsv lists no nets")
    totals = [0.0, 0.0]
    missing = 0
    for row in rows:
        _, layout_net, _, timed, zero = row.split("\t")
        layout_net = layout_net.replace("\\", "")
        if layout_net not in net_cap:
            missing += 1
            continue
        cap = net_cap[layout_net] + loads.get(layout_net, 0.0)
        totals[0] += int(timed) * cap
        totals[1] += int(zero) * cap
    if missing:
        sys.exit(f"{missing} counted nets have no parasitics in {spef_path}")
    print(f"{folder}: {len(rows)} nets, switched capacitance per cycle "
          f"{totals[0] / cycles:.1f} fF with glitches, {totals[1] / cycles:.1f} fF at zero delay")


if __name__ == "__main__":
    main()
