import argparse
import json
import re
import sys
from pathlib import Path


MAX_SHIFT = 4
CHECK = "lane-toggles"


def set_check(name):
    global CHECK
    CHECK = name


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# DUMP

def count_changes(path, nets, count_from, count_to, sample_times=(), watched=()):
    """Changes of each net inside [count_from, count_to) fs, where several in one time step count once.
    The watched nets are also read at each sample time."""
    names = {}
    codes = {}
    samples = []
    next_sample = 0
    scope = []
    values = {}
    toggles = {}
    unknown = {}
    pending = {}
    time = 0
    ended = False

    def settle():
        for code, value in pending.items():
            if values.get(code) is not None and value != values[code] and count_from <= time < count_to:
                name = names[code]
                toggles[name] = toggles.get(name, 0) + 1
                if value not in "01" or values[code] not in "01":
                    unknown[name] = unknown.get(name, 0) + 1
            values[code] = value
        pending.clear()

    def sample(until):
        nonlocal next_sample
        while next_sample < len(sample_times) and sample_times[next_sample] < until:
            samples.append({name: values.get(codes.get(name), "x") for name in watched})
            next_sample += 1

    with open(path) as dump:
        for line in dump:
            if line.startswith("#"):
                settle()
                time = int(line[1:])
                sample(time)
                continue
            if not line.strip():
                continue
            head = line[0]
            if head in "01xXzZ":
                code = line[1:].strip()
                if code in names:
                    pending[code] = head.lower()
            elif head in "bB":
                value, code = line[1:].split()
                if code in names:
                    pending[code] = value.lower()
            elif line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if scope[-1:] == ["dut"] and fields[4] in nets:
                    names[fields[3]] = fields[4]
                    codes[fields[4]] = fields[3]
            elif line.startswith("$enddefinitions"):
                ended = True
        settle()
        sample(float("inf"))
    if not ended:
        fail(f"{path} has no header")
    if not names:
        fail(f"{path} holds none of the nets of the cut")
    if time < count_to:
        fail(f"{path} ends at {time} fs, before the counted cycles end at {count_to} fs")
    return toggles, unknown, len(names), samples


def check_registers(compared, expected, timed_samples, zero_samples):
    """Shift in cycles at which both runs give the RTL's value of every recorded register bit."""
    # A level that moves registers ahead of the accumulator shifts the cost by whole cycles, so the
    # shift with the fewest cycles that matches every compared cycle of both runs is taken.
    wanted = []
    for fields in expected:
        row = {}
        for entry in compared:
            text = fields[entry["column"]]
            row[entry["net"]] = "x" if text[0] in "xXzZ" else \
                str(((int(text, 16) >> entry["bit"]) & 1) ^ int(entry["inverted"]))
        wanted.append(row)

    def mismatch(samples, shift):
        for cycle in range(max(0, shift), min(len(samples), len(wanted) + shift)):
            for net, want in wanted[cycle - shift].items():
                if samples[cycle][net] != want:
                    return cycle + 1, net, samples[cycle][net], want
        return None

    shift = next((shift for shift in sorted(range(-MAX_SHIFT, MAX_SHIFT + 1), key=abs)
                  if mismatch(timed_samples, shift) is None and mismatch(zero_samples, shift) is None), None)
    if shift is None:
        cycle, net, value, want = mismatch(timed_samples, 0) or mismatch(zero_samples, 0)
        field = next(f"{entry['column']}[{entry['bit']}]" for entry in compared if entry["net"] == net)
        fail(f"{field} is {value} in cycle {cycle}, where the RTL gives {want}, "
             f"and no shift of up to {MAX_SHIFT} cycles brings the cut in line with the RTL")
    return shift


def check_pins(compared, expected, timed_samples, zero_samples, args):
    """Both runs must give the RTL's value of every pin bit in each cycle whose enable is asserted. In
    the other cycles the levels differ on purpose, so they are not compared."""
    checked = 0
    for cycle, fields in enumerate(expected):
        for entry in compared:
            if fields[entry["enable"]] != "1":
                continue
            text = fields[entry["column"]]
            want = "x" if text[0] in "xXzZ" else str((int(text, 16) >> entry["bit"]) & 1)
            for dump, samples in ((args.timed, timed_samples), (args.zero, zero_samples)):
                if samples[cycle][entry["net"]] != want:
                    fail(f"{entry['instance']}/{entry['pin']}[{entry['bit']}] is {samples[cycle][entry['net']]} "
                         f"in cycle {cycle + 1} of {dump}, where the RTL gives {want} ({entry['column']}, "
                         f"{entry['enable']} asserted)")
            checked += 1
    if checked == 0:
        fail(f"no counted cycle asserts any of {', '.join(sorted({entry['enable'] for entry in compared}))}")
    return 0, checked


def boundary_toggles(boundary, rows):
    """Changes of the boundary nets from one recorded cycle to the next. They are the same in both runs."""
    registers = [entry for entry in boundary if entry["register"]]
    changes = 0
    for before, after in zip(rows, rows[1:]):
        for entry in registers:
            if before[entry["column"]] != after[entry["column"]] and \
                    not re.search(r"[xXzZ]", before[entry["column"]] + after[entry["column"]]):
                old = (int(before[entry["column"]], 16) >> entry["bit"]) & 1
                new = (int(after[entry["column"]], 16) >> entry["bit"]) & 1
                changes += old != new
    return {"nets": len(registers), "timed": changes, "zero": changes}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", default=CHECK, help="name that heads every finding")
    parser.add_argument("--cut", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--timed", required=True, help="dump of the run with the SDF")
    parser.add_argument("--zero", required=True, help="dump of the run at zero delay")
    parser.add_argument("--inputs", required=True, help="inputs and registers recorded from the RTL")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    set_check(args.check)

    cut = json.loads(Path(args.cut).read_text())
    window = json.loads(Path(args.window).read_text())
    nets = cut["nets"]
    count_from = window["count_from_ps"] * 1000
    count_to = window["count_to_ps"] * 1000
    cycles = window["cycles"]

    # RTL VALUES
    # Every register bit that the probe records is compared with the RTL in the middle of each counted cycle.
    # A cut that ends at input pins is read 1 ps before the next edge instead, when the pins are taken.
    lines = Path(args.inputs).read_text().splitlines()
    columns = next((line.split() for line in lines if line.startswith("time_ps")), [])
    pin_mode = bool(cut.get("pin_bits"))
    if pin_mode:
        compared = cut["pin_bits"]
        missing = sorted({column for entry in compared for column in (entry["column"], entry["enable"])} - set(columns))
        if missing:
            fail(f"{args.inputs} records no column {missing[0]}")
        sample_delay_fs = window["period_ps"] * 1000 - 1000
    else:
        compared = [entry for entry in cut["register_bits"] if entry["column"] in columns]
        if not compared:
            fail(f"{args.inputs} records none of the registers of {cut['label']}")
        sample_delay_fs = window["period_ps"] // 2 * 1000
    expected = []
    sample_times = []
    history = []
    for line in lines:
        if line.startswith(("#", "time_ps")) or not line.strip():
            continue
        fields = dict(zip(columns, line.split()))
        edge = int(fields["time_ps"]) - window["sample_offset_ps"]
        if window["count_from_ps"] <= edge < window["count_to_ps"]:
            sample_times.append(edge * 1000 + sample_delay_fs)
            expected.append(fields)
        elif edge < window["count_from_ps"]:
            history = [fields]
    if len(sample_times) != window["cycles"]:
        fail(f"{args.inputs} holds {len(sample_times)} of the {window['cycles']} counted cycles")
    watched = [entry["net"] for entry in compared]

    timed, timed_unknown, timed_nets, timed_samples = count_changes(args.timed, nets, count_from, count_to,
                                                                    sample_times, watched)
    zero, zero_unknown, zero_nets, zero_samples = count_changes(args.zero, nets, count_from, count_to,
                                                                sample_times, watched)
    checked = 0
    if pin_mode:
        shift, checked = check_pins(compared, expected, timed_samples, zero_samples, args)
    else:
        shift = check_registers(compared, expected, timed_samples, zero_samples)
    for dump, found in ((args.timed, timed_nets), (args.zero, zero_nets)):
        if found != len(nets):
            fail(f"{dump} holds {found} of the {len(nets)} nets of the cut")
    for dump, unknown in ((args.timed, timed_unknown), (args.zero, zero_unknown)):
        if unknown:
            name = max(unknown, key=unknown.get)
            fail(f"{sum(unknown.values())} changes to or from X or Z in {dump}, {unknown[name]} of them on {name}")

    # TOTALS
    totals = {}
    for kind in ("register", "logic"):
        members = [name for name, net_kind in nets.items() if net_kind == kind]
        totals[kind] = {
            "nets": len(members),
            "timed": sum(timed.get(name, 0) for name in members),
            "zero": sum(zero.get(name, 0) for name in members),
        }
    if pin_mode:
        totals["register"] = boundary_toggles(cut["boundary"], history + expected)
    totals["all"] = {key: totals["register"][key] + totals["logic"][key] for key in ("nets", "timed", "zero")}
    if totals["all"]["timed"] == 0 or totals["all"]["zero"] == 0:
        fail(f"no toggles counted (with delays {totals['all']['timed']}, at zero delay {totals['all']['zero']})")
    kind, value = cut["label"].split(" ", 1)
    alignment = "in step with the RTL" if shift == 0 else \
        f"{abs(shift)} cycles {'earlier' if shift < 0 else 'later'} than in the RTL"
    result = {
        "title": args.title,
        kind: int(value) if value.isdigit() else value,
        "cycles": cycles,
        "window_cycles": window["window_cycles"],
        "from_ns": window["count_from_ps"] / 1000,
        "to_ns": window["count_to_ps"] / 1000,
        "cells": cut["cells"],
        "flip_flops": cut["registers"],
        "clock_gates": len(cut["clock_gates"]),
        "boundary_nets": len(cut["boundary"]),
        "compared_bits": len(compared),
        **({"compared_pin_cycles": checked} if pin_mode else {}),
        "shift_from_rtl": shift,
        "toggles": totals,
    }
    out = Path(args.out)
    (out / "report.json").write_text(json.dumps(result, indent=1))

    # REPORT
    register_label = "boundary registers" if pin_mode else "register outputs"
    rows = [("all nets", totals["all"]), (register_label, totals["register"]), ("logic", totals["logic"])]
    if pin_mode:
        instances = sorted({entry["instance"] for entry in compared})
        pins = ", ".join(sorted({entry["pin"] for entry in compared}))
        checked_line = f"checked against RTL  {len(compared)} pin bits ({pins}) of {len(instances)} instances " \
                       f"in every cycle that asserts their enable, {checked} bit cycles in each run"
    else:
        checked_line = f"checked against RTL  {len(compared)} register bits " \
                       f"({', '.join(sorted({e['field'] for e in compared}))}) in every cycle of both runs, {alignment}"
    lines = [
        args.title,
        "",
        f"{kind:<21}{value}",
        f"cycles               {cycles} (window cycles 1 to {cycles} of {window['window_cycles']}, "
        f"{result['from_ns']:.3f} to {result['to_ns']:.3f} ns)",
        f"cells                {cut['cells']}",
        f"flip-flops           {cut['registers']}",
        *([f"clock gates          {len(cut['clock_gates'])}"] if cut["clock_gates"] else []),
        f"boundary nets        {len(cut['boundary'])}",
        checked_line,
        "",
        f"{'':<18}{'':>6}   {'with glitches':<21}   {'at zero delay':<21}",
        f"{'':<18}{'nets':>6}   {'toggles':>9}{'per cycle':>12}   {'toggles':>9}{'per cycle':>12}{'ratio':>8}",
    ]
    for label, total in rows:
        ratio = f"{total['timed'] / total['zero']:.3f}" if total["zero"] else "-"
        lines.append(f"{label:<18}{total['nets']:>6}   {total['timed']:>9}{total['timed'] / cycles:>12.2f}   "
                     f"{total['zero']:>9}{total['zero'] / cycles:>12.2f}{ratio:>8}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")

    names = cut["net_names"]
    table = ["net\tlayout_net\tkind\twith_glitches\tzero_delay"]
    for name in sorted(nets, key=lambda item: -(timed.get(item, 0) - zero.get(item, 0))):
        table.append(f"{name}\t{names.get(name, name)}\t{nets[name]}\t{timed.get(name, 0)}\t{zero.get(name, 0)}")
    (out / "nets.tsv").write_text("\n".join(table) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
