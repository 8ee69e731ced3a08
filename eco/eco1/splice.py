import re
import sys

patched_path, routed_path, changed_path, out_path = sys.argv[1:5]


def sections(text, name):
    start = re.search(rf"(?m)^{name} (\d+) ;\n", text)
    end = text.index(f"\nEND {name}", start.end())
    return start, end


def entries(body):
    found = {}
    order = []
    current = []
    for line in body.splitlines(keepends=True):
        if re.match(r"\s*- ", line) and not current:
            current = [line]
        elif current:
            current.append(line)
        else:
            continue
        if line.rstrip().endswith(";"):
            name = re.match(r"\s*- (\S+)", current[0]).group(1)
            found[name] = "".join(current)
            order.append(name)
            current = []
    return found, order


patched = open(patched_path).read()
routed = open(routed_path).read()
changed = set(open(changed_path).read().split())

# routed entries of the changed nets
start, end = sections(routed, "NETS")
routed_nets, _ = entries(routed[start.end():end + 1])
missing = sorted(changed - set(routed_nets))
if missing:
    sys.exit(f"eco1 splice: {len(missing)} changed nets not routed, first {missing[0]}")

# vias that the router made
via_start, via_end = sections(routed, "VIAS")
routed_vias, _ = entries(routed[via_start.end():via_end + 1])
added_vias = {}
if re.search(r"(?m)^VIAS \d+ ;", patched):
    start, end = sections(patched, "VIAS")
    patched_vias, _ = entries(patched[start.end():end + 1])
else:
    patched_vias = {}
for name, text in routed_vias.items():
    if name not in patched_vias:
        added_vias[name] = text

# patched layout with the routed entries in place
start, end = sections(patched, "NETS")
patched_nets, order = entries(patched[start.end():end + 1])
body = "".join(routed_nets[name] if name in changed else patched_nets[name] for name in order)
spliced = patched[:start.end()] + body.rstrip("\n") + patched[end:]
if added_vias:
    start, end = sections(spliced, "VIAS")
    count = len(patched_vias) + len(added_vias)
    spliced = (spliced[:start.start()] + f"VIAS {count} ;\n" + spliced[start.end():end + 1]
               + "".join(added_vias.values()) + spliced[end + 1:])
open(out_path, "w").write(spliced)
print(f"eco1 splice: {len(changed)} nets spliced, {len(added_vias)} vias added")
