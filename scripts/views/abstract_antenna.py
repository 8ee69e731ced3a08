import re
import sys

import odb

from antenna import area_text, pin_areas

database_path, lef_path = sys.argv[1:3]

db = odb.dbDatabase.create()
odb.read_db(db, database_path)
areas, unloaded, missing = pin_areas(db.getChip().getBlock())
for message in missing:
    print(f"abstract antenna: {message}")
if missing:
    sys.exit(1)

with open(lef_path) as lef_file:
    lef = lef_file.read()
if "ANTENNA" in lef:
    sys.exit("abstract antenna: the abstract already carries antenna data")

# antenna lines after each signal pin's USE
# Diffusion goes ahead of ANTENNAMODEL, which opens the statements of its oxide.
pin_use = re.compile(r"(?m)^  PIN (\S+)\n    DIRECTION \w+ ;\n    USE (?:SIGNAL|CLOCK) ;$")
written = set()


def annotate(match):
    name = match.group(1)
    if name not in areas:
        return match.group(0)
    written.add(name)
    _, gate, diff = areas[name]
    lines = [match.group(0)]
    if diff > 0.0:
        lines.append(f"    ANTENNADIFFAREA {area_text(diff)} ;")
    if gate > 0.0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {area_text(gate)} ;")
    return "\n".join(lines)


lef = pin_use.sub(annotate, lef)
if written != set(areas):
    sys.exit(f"abstract antenna: no signal pin in the abstract for {', '.join(sorted(set(areas) - written))}")

with open(lef_path, "w") as lef_file:
    lef_file.write(lef)

gate_pins = sum(1 for _, gate, _ in areas.values() if gate > 0.0)
diff_pins = sum(1 for _, _, diff in areas.values() if diff > 0.0)
print(f"abstract antenna: {len(areas)} signal pins, {gate_pins} with gate area, {diff_pins} with diffusion area")
if unloaded:
    print(f"abstract antenna: no cell behind {', '.join(sorted(unloaded))}")
