import argparse
import json
import re
import sys
from pathlib import Path

SAMPLE_OFFSET_PS = 100
CHECK = "lane-toggles"


def set_check(name):
    global CHECK
    CHECK = name


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def figure(log_text, name):
    match = re.search(rf"^FIGURE {name} (\d+)\s*$", log_text, re.M)
    if match is None:
        fail(f"the bench log has no FIGURE {name} line")
    return int(match.group(1)) * 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", default=CHECK, help="name that heads every finding")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--bench-log", required=True)
    parser.add_argument("--cut", required=True)
    parser.add_argument("--warm-up", type=int, default=64)
    parser.add_argument("--cycles", type=int, default=0, help="cycles counted from the window start, 0 for all")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    set_check(args.check)
    out = Path(args.out)

    log_text = Path(args.bench_log).read_text()
    if "BENCH PASS" not in log_text:
        fail(f"the bench run in {args.bench_log} did not pass")
    window_from = figure(log_text, "virus_from_ns")
    window_to = figure(log_text, "virus_to_ns")

    boundary = json.loads(Path(args.cut).read_text())["boundary"]

    # SAMPLES
    lines = Path(args.inputs).read_text().splitlines()
    columns = next((line.split() for line in lines if line.startswith("time_ps")), None)
    if columns is None:
        fail(f"{args.inputs} has no column line")
    missing = sorted({entry["column"] for entry in boundary} - set(columns))
    if missing:
        fail(f"{args.inputs} records no column {missing[0]}")
    samples = []
    for number, line in enumerate(lines, 1):
        if line.startswith(("#", "time_ps")) or not line.strip():
            continue
        fields = line.split()
        if len(fields) != len(columns):
            fail(f"{args.inputs} line {number} is not understood: {line}")
        edge = int(fields[0]) - SAMPLE_OFFSET_PS
        samples.append((edge, dict(zip(columns[1:], fields[1:]))))

    inside = [index for index, (edge, _) in enumerate(samples) if window_from <= edge < window_to]
    if not inside:
        fail(f"no clock edge between {window_from} and {window_to} ps")
    first = inside[0]
    last = inside[-1] if args.cycles == 0 else min(inside[-1], first + args.cycles - 1)
    start = max(0, first - args.warm_up)

    # BOUNDARY VECTOR
    rows = []
    for edge, values in samples[start:last + 1]:
        bits = []
        for entry in reversed(boundary):
            text = values[entry["column"]]
            if re.search(r"[xXzZ]", text):
                if start + len(rows) >= first:
                    fail(f"input {entry['column']} is unknown at {edge} ps, inside the window")
                bits.append("x")
                continue
            value = (int(text, 16) >> entry["bit"]) & 1
            bits.append(str(value ^ int(entry["inverted"])))
        rows.append(f"{edge} {''.join(bits)}")
    (out / "stimulus.txt").write_text("\n".join(rows) + "\n")
    (out / "delays.txt").write_text("\n".join(f"{entry['clock_to_output_ps']:.4f}" for entry in boundary) + "\n")

    periods = sorted({samples[index + 1][0] - samples[index][0] for index in range(first, last)})
    window = {
        "count_from_ps": samples[first][0],
        "count_to_ps": samples[last][0] + periods[0],
        "cycles": last - first + 1,
        "window_cycles": len(inside),
        "window_from_ps": window_from,
        "window_to_ps": window_to,
        "period_ps": periods[0],
        "sample_offset_ps": SAMPLE_OFFSET_PS,
        "warm_up": first - start,
    }
    (out / "window.json").write_text(json.dumps(window, indent=1))
    if len(periods) != 1:
        print(f"note: the clock has {len(periods)} distinct periods in the counted cycles")
    print(f"stimulus: {window['cycles']} of {window['window_cycles']} window cycles from "
          f"{window['count_from_ps']} ps, {window['warm_up']} warm-up cycles, period {periods[0]} ps")


if __name__ == "__main__":
    main()
