import os
import sys

import odb

from antenna import area_text, largest, pin_areas

view_dir = os.environ["VIEW_DIR"]
failures = []

final = odb.dbDatabase.create()
odb.read_db(final, os.environ["VIEW_ODB"])
areas, unloaded, missing = pin_areas(final.getChip().getBlock())
failures.extend(missing)

abstract = odb.dbDatabase.create()
odb.read_lef(abstract, os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
odb.read_lef(abstract, os.path.join(view_dir, "rtt_engine.lef"))
master = abstract.findMaster("rtt_engine")
if master is None:
    sys.exit("VIEW FAIL antenna: no macro rtt_engine in the abstract")

# abstract against the database, to the five decimals written
read_back = {}
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        continue
    model = mterm.getDefaultAntennaModel()
    read_back[mterm.getName()] = (largest(model.getGateArea()) if model else 0.0, largest(mterm.getDiffArea()))

for name in sorted(set(areas) | set(read_back)):
    if name not in read_back:
        failures.append(f"{name} is missing from the abstract")
        continue
    if name not in areas:
        failures.append(f"{name} is no signal pin of the database")
        continue
    direction, gate, diff = areas[name]
    lef_gate, lef_diff = read_back[name]
    if direction in ("INPUT", "INOUT") and lef_gate == 0.0 and name not in unloaded:
        failures.append(f"{name}: input without gate area")
    if direction in ("OUTPUT", "INOUT") and lef_diff == 0.0:
        failures.append(f"{name}: output without diffusion area")
    for kind, lef_value, value in (("gate", lef_gate, gate), ("diffusion", lef_diff, diff)):
        if abs(lef_value - value) > 1e-5:
            failures.append(f"{name}: {kind} area {area_text(lef_value)} um2 in the abstract, {area_text(value)} um2 in the database")

# summary
gates = {name: values[0] for name, values in read_back.items() if values[0] > 0.0}
diffs = {name: values[1] for name, values in read_back.items() if values[1] > 0.0}
print(f"antenna: {len(read_back)} signal pins, {len(gates)} with gate area, {len(diffs)} with diffusion area")
for label, values in (("gate", gates), ("diffusion", diffs)):
    if values:
        top = max(values, key=values.get)
        print(f"antenna {label} area: {area_text(min(values.values()))} to {area_text(values[top])} um2 ({top})")
if unloaded:
    print(f"antenna: no cell behind {', '.join(sorted(unloaded))}")

for failure in failures:
    print(f"VIEW FAIL antenna: {failure}")
if failures:
    sys.exit(1)
print("VIEW PASS antenna")
