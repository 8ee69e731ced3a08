#!/usr/bin/env python3
import argparse
import re
import sys

RUNS = ["workload", "partial", "idle"]
PORTS = [
    ("u_cap_a", "A"), ("u_cap_b", "A"), ("u_ref_a", "A"), ("u_ref_b", "A"),
    ("u_prof_a", "A"), ("u_prof_b", "A"), ("u_mag_a", "A"), ("u_mag_b", "A"),
    ("u_acc", "A"), ("u_acc", "B"), ("u_cal", "A"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--runs", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--source", default="RTL")
args = parser.parse_args()


def fail(message):
    print(f"MEMDUTY FAIL: {message}")
    sys.exit(1)


window_pattern = re.compile(r"window (\w+) from ([0-9.]+) ns to ([0-9.]+) ns, ([0-9]+) core cycles$")
port_pattern = re.compile(
    r"memduty \S*u_memories\.(u_\w+)\.u_macro ?\.u_monitor_[ab] port ([AB]) edges ([0-9]+) idle_enables ([0-9]+) "
    r"window_edges ([0-9]+) window_enables ([0-9]+) window_bist_enables ([0-9]+)$"
)

results = {}
for run in RUNS:
    path = f"{args.runs}/{run}.log"
    windows = []
    ports = {}
    verdicts = []
    try:
        with open(path) as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith("memduty"):
                    match = port_pattern.match(line)
                    if not match:
                        fail(f"{path}: unparsed line {line}")
                    key = (match.group(1), match.group(2))
                    if key in ports:
                        fail(f"{path}: {key[0]} port {key[1]} reported twice")
                    ports[key] = [int(match.group(index)) for index in range(3, 8)]
                elif line.startswith("window"):
                    match = window_pattern.match(line)
                    if not match:
                        fail(f"{path}: unparsed line {line}")
                    windows.append(match)
                elif line.startswith("BENCH"):
                    verdicts.append(line)
    except OSError as error:
        fail(str(error))
    if len(windows) != 1:
        fail(f"{path} holds {len(windows)} window lines, not 1")
    if not verdicts or verdicts[-1] != "BENCH PASS" or len(verdicts) != 1:
        fail(f"{path}: the bench did not pass ({verdicts})")
    missing = [f"{name} {port}" for name, port in PORTS if (name, port) not in ports]
    extra = [f"{name} {port}" for name, port in ports if (name, port) not in PORTS]
    if missing or extra:
        fail(f"{path}: ports missing {missing}, unexpected {extra}")
    cycles = int(windows[0].group(4))
    for key, counts in ports.items():
        if counts[2] > cycles:
            fail(f"{path}: {key[0]} port {key[1]} has {counts[2]} clock edges in a window of {cycles} cycles")
    results[run] = (windows[0], cycles, ports)

# report
lines = []
lines.append("rtt_engine memory enables")
lines.append("")
lines.append(f"Simulated design: {args.source}, with the kit's SRAM models.")
lines.append("")
lines.append("Every macro pin is sampled at the rising edge of the macro's own clock. The duty is the share")
lines.append("of core cycles in the steady window with MEN or BIST_MEN high. An idle enable is a clock edge")
lines.append("with MEN high and neither REN nor WEN (or BIST_MEN high and neither BIST_REN nor BIST_WEN),")
lines.append("counted from the first release of rst_core_n to the end of the run.")
lines.append("")
lines.append(f"{'run':<10} {'window start (ns)':>18} {'window end (ns)':>16} {'core cycles':>12}")
for run in RUNS:
    window, cycles, ports = results[run]
    lines.append(f"{run:<10} {float(window.group(2)):>18.3f} {float(window.group(3)):>16.3f} {cycles:>12d}")
lines.append("")
lines.append("Enable duty in the window")
lines.append("")
lines.append(f"{'macro':<10} {'port':<5}" + "".join(f" {run:>10}" for run in RUNS))
for name, port in PORTS:
    row = f"{name:<10} {port:<5}"
    for run in RUNS:
        window, cycles, ports = results[run]
        edges, idle, window_edges, enables, bist_enables = ports[(name, port)]
        row += f" {100.0 * (enables + bist_enables) / cycles:>9.2f}%"
    lines.append(row)
lines.append("")
lines.append("Enables without an access, and clock edges, over the whole run")
lines.append("")
lines.append(f"{'macro':<10} {'port':<5}" + "".join(f" {run:>10} {'edges':>8}" for run in RUNS))
idle_total = 0
for name, port in PORTS:
    row = f"{name:<10} {port:<5}"
    for run in RUNS:
        edges, idle = results[run][2][(name, port)][0:2]
        idle_total += idle
        row += f" {idle:>10d} {edges:>8d}"
    lines.append(row)
lines.append("")
lines.append(f"idle_enables {idle_total} (must be 0)")
verdict = "MEMDUTY PASS" if idle_total == 0 else f"MEMDUTY FAIL: {idle_total} idle enables"
lines.append("")
lines.append(verdict)

with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
print(f"idle_enables {idle_total} (must be 0)")
print(verdict)
sys.exit(0 if idle_total == 0 else 1)
