#!/usr/bin/env python3
import argparse
import re
import sys

RUNS = ["workload", "partial", "idle"]
UNITS = [
    "u_capture", "u_correlator", "u_fir", "u_magnitude", "u_search", "u_control",
    "u_result_queue", "u_memories", "u_regs", "u_core_config", "u_mbist", "u_tap",
    "u_gate_root", "u_gate_capture", "u_gate_corr", "u_gate_fir", "u_gate_mag",
    "u_gate_search", "u_gate_queue", "clock_tree_clk_core", "clock_tree_clk_reg",
    "clock_tree_tck", "u_core_reset", "u_reg_reset",
]

# stages that do the same work for every sequence length, with the clock root
FIXED_STAGES = [
    "u_fir", "u_magnitude", "u_search", "u_control", "u_gate_fir", "u_gate_mag",
    "u_gate_search", "u_gate_root", "clock_tree_clk_core",
]
IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 50.0
FIXED_LIMIT_PCT = 20.0

# release 1.2 goals: a point of margin on each ratio, and full load 5% under release 1.1's 39.188 mW
GOALS = [
    ("idle over full load", "idle_over_full_pct", 14.0),
    ("partial over full load", "partial_over_full_pct", 49.0),
    ("fixed per-step stages in full load", "fixed_stage_share_pct", 19.0),
    ("full-load standard-cell power (mW)", "std_cell_power_full_mw", 37.2),
]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--spef", default="")
parser.add_argument("--parasitics", choices=["extracted", "placement", "none"], required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"POWER FAIL: {message}")
    sys.exit(1)


def read_table(path):
    table = {"group": {}, "macro": {}}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "cells", "internal", "switching", "leakage", "total"]:
            fail(f"{path}: unparsed header {header}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[0] not in ("annotation", "parasitics", "design", "group", "macro"):
                fail(f"{path}: unparsed line {line.strip()}")
            try:
                cells = int(fields[2])
                values = [float(value) for value in fields[3:]]
            except ValueError:
                fail(f"{path}: unparsed line {line.strip()}")
            if fields[0] == "annotation":
                table["annotated"] = (cells, int(values[0]))
            elif fields[0] == "parasitics":
                table["parasitics"] = (cells, int(values[0]))
            elif fields[0] == "design":
                table["design"] = values
            else:
                table[fields[0]][fields[1]] = [cells] + values
    if "annotated" not in table or "parasitics" not in table or "design" not in table:
        fail(f"{path} lacks its annotation, parasitics or design line")
    return table


def read_window(path):
    pattern = re.compile(r"window (\w+) from ([0-9.]+) ns to ([0-9.]+) ns, ([0-9]+) core cycles$")
    found = []
    with open(path) as log:
        for line in log:
            match = pattern.match(line.rstrip("\n"))
            if match:
                found.append((float(match.group(2)), float(match.group(3)), int(match.group(4))))
    if len(found) != 1:
        fail(f"{path} holds {len(found)} window lines, not 1")
    return found[0]


def read_figure(path, pattern, name, bench_verdict):
    found = []
    passed = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                found.append(int(match.group(1)))
            elif line.startswith(name):
                fail(f"{path}: unparsed line {line}")
            elif line.startswith("BENCH PASS"):
                passed = True
            elif line.startswith("BENCH FAIL"):
                fail(f"{path}: {line}")
    if len(found) != 1:
        fail(f"{path} holds {len(found)} '{name}' lines, not 1")
    if bench_verdict and not passed:
        fail(f"{path} has no BENCH PASS line")
    return found[0]


def read_gates(path):
    gates = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            try:
                gates[fields[0]] = float(fields[1])
            except (IndexError, ValueError):
                fail(f"{path}: unparsed line {line.strip()}")
            if len(fields) != 2:
                fail(f"{path}: unparsed line {line.strip()}")
    return gates


tables = {}
windows = {}
gates = {}
for run in RUNS:
    try:
        tables[run] = read_table(f"{args.runs}/{run}.tsv")
        windows[run] = read_window(f"{args.runs}/{run}.sim.log")
        gates[run] = read_gates(f"{args.runs}/{run}.tsv.gates")
    except OSError as error:
        fail(str(error))

# one step rate
# The workload's step_cycles comes from its run to the end, since its power run stops with the window.
steps_log = f"{args.runs}/workload.steps.log"
partial_log = f"{args.runs}/partial.sim.log"
try:
    step_cycles = read_figure(steps_log, re.compile(r"FIGURE step_cycles ([0-9]+)$"), "FIGURE step_cycles", True)
    step_interval = read_figure(partial_log, re.compile(r"partial steps every ([0-9]+) core cycles$"),
                                "partial steps every", False)
except OSError as error:
    fail(str(error))
if step_cycles < 1:
    fail(f"{steps_log}: step_cycles {step_cycles}")
if step_interval != step_cycles:
    fail(f"the partial run starts its steps every {step_interval} core cycles ({partial_log}), "
         f"the workload run measures {step_cycles} ({steps_log}), so the two loads are not at one step rate")
window_steps = round(windows["workload"][2] / step_cycles)
if window_steps < 1 or windows["partial"][2] != window_steps * step_interval:
    fail(f"the partial window holds {windows['partial'][2]} core cycles, not the workload window's "
         f"{window_steps} steps of {step_interval} cycles")

# totals in mW
cells_mw = {}
macros_mw = {}
parts_mw = {}
for run, table in tables.items():
    cells_mw[run] = 1e3 * sum(values[4] for values in table["group"].values())
    macros_mw[run] = 1e3 * sum(values[4] for values in table["macro"].values())
    parts_mw[run] = [1e3 * sum(values[index] for values in table["group"].values()) for index in (1, 2, 3)]
    design_mw = 1e3 * table["design"][3]
    if abs(cells_mw[run] + macros_mw[run] - design_mw) > 1e-3 * design_mw:
        fail(f"{run}: units and macros sum to {cells_mw[run] + macros_mw[run]:.4f} mW, the design to {design_mw:.4f} mW")
    if cells_mw[run] <= 0.0:
        fail(f"{run}: no standard-cell power")

if (args.parasitics == "none") != (args.spef == ""):
    fail(f"parasitics '{args.parasitics}' with SPEF '{args.spef}'")
for run, table in tables.items():
    annotated, nets = table["parasitics"]
    if args.spef and (nets == 0 or annotated == 0):
        fail(f"{run}: {args.spef} was given but annotates no net")

full = cells_mw["workload"]
idle_pct = 100.0 * cells_mw["idle"] / full
partial_pct = 100.0 * cells_mw["partial"] / full
fixed_mw = 1e3 * sum(tables["workload"]["group"].get(unit, [0, 0, 0, 0, 0])[4] for unit in FIXED_STAGES)
fixed_pct = 100.0 * fixed_mw / full
checks = [
    ("idle over full load", "idle_over_full_pct", idle_pct, IDLE_LIMIT_PCT),
    ("partial over full load", "partial_over_full_pct", partial_pct, PARTIAL_LIMIT_PCT),
    ("fixed per-step stages in full load", "fixed_stage_share_pct", fixed_pct, FIXED_LIMIT_PCT),
]
misses = [name for name, key, value, limit in checks if value > limit]
values = {key: value for name, key, value, limit in checks}
values["std_cell_power_full_mw"] = full
goal_misses = [name for name, key, goal in GOALS if values[key] > goal]

# report
lines = []
lines.append("rtt_engine standard-cell power")
lines.append("")
lines.append(f"Netlist {args.netlist} at the typical corner (typ_1p20V_25C) with the func constraints.")
annotated, nets = tables["workload"]["parasitics"]
if args.parasitics == "extracted":
    lines.append(f"Net parasitics were extracted from the layout and read from {args.spef},")
    lines.append(f"which annotates {annotated} of the {nets} loaded nets. The SPEF keeps its own RC corner.")
    lines.append("The figures are estimates: activity has zero delay, so glitches are not counted.")
elif args.parasitics == "placement":
    lines.append("Net parasitics were not extracted. They are estimated from the placement, with the")
    lines.append(f"Metal3 and Metal4 wire RC, and read from {args.spef}, which annotates {annotated}")
    lines.append(f"of the {nets} loaded nets. The figures are estimates: routing detours and coupling are")
    lines.append("missing, and the zero-delay activity counts no glitches.")
else:
    lines.append("The figures are estimates: there is no layout, so no parasitics and no wire load are")
    lines.append("included, net capacitance is pin capacitance alone, and the zero-delay activity counts")
    lines.append("no glitches.")
lines.append("Activity comes from a gate-level simulation of each testbench run over its steady window.")
lines.append(f"The workload run measures {step_cycles} core cycles a step on this netlist (step_cycles), and the")
lines.append(f"partial run starts its 32-bit steps at that interval. Both windows hold {window_steps} steps.")
lines.append("Macro power is given apart and is not part of the standard-cell figures.")
lines.append("")
lines.append(f"{'run':<10} {'window start (ns)':>18} {'window end (ns)':>16} {'core cycles':>12} {'cycles a step':>14} {'pins with activity':>19}")
for run in RUNS:
    start, end, cycles = windows[run]
    annotated, pins = tables[run]["annotated"]
    per_step = f"{cycles / window_steps:.1f}" if run != "idle" else "-"
    lines.append(f"{run:<10} {start:>18.3f} {end:>16.3f} {cycles:>12d} {per_step:>14} {100.0 * annotated / pins:>18.1f}%")
lines.append("")
lines.append("Power (mW)")
lines.append("")
lines.append(f"{'run':<10} {'standard cells':>15} {'internal':>10} {'switching':>10} {'leakage':>10} {'macros':>10}")
for run in RUNS:
    internal, switching, leakage = parts_mw[run]
    lines.append(f"{run:<10} {cells_mw[run]:>15.3f} {internal:>10.3f} {switching:>10.3f} {leakage:>10.4f} {macros_mw[run]:>10.3f}")
lines.append("")
lines.append("Targets")
lines.append("")
lines.append(f"{'figure':<36} {'value':>8} {'limit':>8}  result")
for name, key, value, limit in checks:
    lines.append(f"{name:<36} {value:>7.1f}% {limit:>7.0f}%  {'pass' if value <= limit else 'FAIL'}")
lines.append("")
lines.append("Release goals, reported beside the targets and not judged by this check")
lines.append("")
lines.append(f"{'figure':<36} {'value':>8} {'goal':>8}  result")
for name, key, goal in GOALS:
    lines.append(f"{name:<36} {values[key]:>8.3f} {goal:>8.1f}  {'met' if values[key] <= goal else 'missed'}")
lines.append("")
lines.append("The fixed per-step stages are " + ", ".join(FIXED_STAGES) + ".")
lines.append("Clock buffers outside the units are counted with the gate or clock port that drives them.")
lines.append("")
lines.append("Standard-cell power by unit (mW, and share of the run's standard-cell total)")
lines.append("")
groups = set()
for table in tables.values():
    groups.update(table["group"])
order = [unit for unit in UNITS if unit in groups]
order += sorted(group for group in groups if group not in UNITS and group != "top")
if "top" in groups:
    order.append("top")
lines.append(f"{'unit':<22} {'cells':>6} " + " ".join(f"{run:>17}" for run in RUNS))
for group in order:
    cells = max(table["group"].get(group, [0])[0] for table in tables.values())
    row = f"{group:<22} {cells:>6} "
    for run in RUNS:
        value = 1e3 * tables[run]["group"].get(group, [0, 0, 0, 0, 0])[4]
        row += f" {value:>9.3f} {100.0 * value / cells_mw[run]:>6.1f}%"
    lines.append(row)
lines.append(f"{'total':<22} {'':>6} " + " ".join(f"{cells_mw[run]:>9.3f} {100.0:>6.1f}%" for run in RUNS))
lines.append("")
lines.append("Top-level clock gates, share of core cycles with the gated clock running")
lines.append("")
lines.append(f"{'gate':<22} " + " ".join(f"{run:>9}" for run in RUNS))
for gate in sorted(gates["workload"]):
    lines.append(f"{gate:<22} " + " ".join(f"{100.0 * gates[run].get(gate, 0.0):>8.1f}%" for run in RUNS))
lines.append("")
lines.append("Macro power (mW)")
lines.append("")
lines.append(f"{'instance':<32} " + " ".join(f"{run:>10}" for run in RUNS))
for macro in sorted(tables["workload"]["macro"]):
    lines.append(f"{macro:<32} " + " ".join(f"{1e3 * tables[run]['macro'].get(macro, [0, 0, 0, 0, 0])[4]:>10.3f}" for run in RUNS))
lines.append("")
lines.append("Figures")
lines.append("")
lines.append(f"step_cycles {step_cycles}")
lines.append(f"std_cell_power_full_mw {cells_mw['workload']:.3f}")
lines.append(f"std_cell_power_partial_mw {cells_mw['partial']:.3f}")
lines.append(f"std_cell_power_idle_mw {cells_mw['idle']:.3f}")
for name, key, value, limit in checks:
    lines.append(f"{key} {value:.1f}")
lines.append("")
verdict = "POWER PASS" if not misses else "POWER FAIL: " + ", ".join(misses)
lines.append(verdict)

with open(args.report, "w") as report:
    report.write("\n".join(lines) + "\n")
for name, key, value, limit in checks:
    print(f"{key} {value:.1f} (at most {limit:.0f})")
for name, key, goal in GOALS:
    print(f"goal {key} {values[key]:.3f} ({'met' if values[key] <= goal else 'missed'}, goal {goal:.1f})")
print(verdict)
sys.exit(1 if misses else 0)
