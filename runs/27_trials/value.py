# Trial script of runs/27_partial_load_attempts.rst, not part of make or CI. It reads the per-cell
# tables that cell_power.tcl writes for the partial and workload windows (OUT set) and sums, by
# unit and cell class, each cell's partial-load power less half its full-load power: the amount by
# which removing that cell's power would lower partial load against 50% of full load.
import collections
import sys


def load(path):
    cells = {}
    for line in open(path):
        name, ref, clock, internal, switching, leakage, total = line.rstrip("\n").split("\t")
        cells[name] = (ref, int(clock), float(internal), float(switching), float(total))
    return cells


def kind(ref, clock):
    if "RM_" in ref:
        return "macro"
    if clock:
        return "clock"
    if any(key in ref for key in ("dfr", "sdf", "dll", "dlh", "lgcp")):
        return "seq"
    if "dly" in ref:
        return "delay"
    return "comb"


partial, workload = load(sys.argv[1]), load(sys.argv[2])
groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, (ref, clock, internal, switching, total) in partial.items():
    unit = name.split(".")[0] if "." in name else "top"
    key = (unit, kind(ref, clock))
    groups[key][0] += 1
    groups[key][1] += total
    groups[key][2] += workload[name][4]
print("unit class cells partial_mW full_mW value_mW")
for (unit, klass), (count, p, w) in sorted(groups.items(), key=lambda item: -(item[1][1] - 0.5 * item[1][2]))[:40]:
    print(f"{unit:28s} {klass:6s} {count:6d} {p * 1e3:8.3f} {w * 1e3:8.3f} {(p - 0.5 * w) * 1e3:8.3f}")
