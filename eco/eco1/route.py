import os
import re
import sys

import odb
import openroad

out_dir = os.environ["ECO_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
tcl = design.evalTclString

tcl("source flow/config.tcl")
tcl("source flow/routing.tcl")
tcl("set_thread_count 4")
tcl("read_lef $tech_lef")
tcl("read_lef $stdcell_lef")
tcl("foreach lef $sram_lefs { read_lef $lef }")
tcl(f"read_def {out_dir}/patched.def")
block = openroad.get_db_block()

with open(f"{out_dir}/changed_nets.txt") as names:
    changed = set(names.read().split())
freed = set()
if os.path.exists(f"{out_dir}/freed_nets.txt"):
    with open(f"{out_dir}/freed_nets.txt") as names:
        freed = set(names.read().split()) - changed
rerouted = changed | freed
missing = [name for name in rerouted if block.findNet(name) is None]
if missing:
    sys.exit(f"eco1 route: {len(missing)} nets to route not in the patched layout, first {missing[0]}")
for name in sorted(freed):
    net = block.findNet(name)
    if net.getSigType() == "CLOCK":
        sys.exit(f"eco1 route: clock net {name} listed as freed")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# held nets
# The router moves wires of nets that it was not asked to route, clock trunks too. Every net but
# the changed ones is made special here, with its wiring as special wires, so that it is only an
# obstruction. This session reads the layout from DEF, since the router stops on such nets read
# from a database.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in rerouted or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                    odb.dbSBox_create(swire, via, piece.point.x(), piece.point.y(), "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
# The router's patches (RECT in the DEF) are not among a wire's path shapes, so they are read
# from the DEF text and held too. Missed, they let new wires pass within the Metal2 spacing of a
# patch (trial S1: five M2.b markers in sign-off's DRC).
with open(f"{out_dir}/patched.def") as text:
    nets_text = text.read().split("\nNETS ", 1)[1].split("\nEND NETS", 1)[0]
patch = re.compile(r"(?:ROUTED|NEW) (\S+) \( (\d+) (\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = 0
for entry in nets_text.split("\n    - ")[1:]:
    name = entry.split(None, 1)[0]
    if name in rerouted or "RECT" not in entry:
        continue
    net = block.findNet(name)
    swire = net.getFirstSWire() if net is not None else None
    if swire is None:
        sys.exit(f"eco1 route: the router's patch of {name} has no held wire to join")
    for layer_name, x, y, dx1, dy1, dx2, dy2 in patch.findall(entry):
        layer = openroad.get_db_tech().findLayer(layer_name)
        x, y = int(x), int(y)
        odb.dbSBox_create(swire, layer, x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2), "NONE")
        patches += 1
print(f"eco1 route: {held} nets held with {shapes} shapes and {patches} patches, {len(rerouted)} to route, "
      f"{len(freed)} of them freed")

# global and detailed route of the changed nets
# Jumpers repair antenna ratios without a new cell, since the base layers stay as they are.
tcl("set_routing_layers -signal $route_layers -clock $route_layers")
tcl("foreach {layer adjustment} $groute_adjustment { set_global_routing_layer_adjustment $layer $adjustment }")


def route(name):
    tcl(f"global_route -congestion_report_file {out_dir}/{name}_congestion.rpt -verbose")
    tcl("repair_antennas -jumper_only -iterations 5 -ratio_margin 10")
    tcl(f"detailed_route -output_drc {out_dir}/{name}_drc.rpt -droute_end_iter 10 -verbose 1")
    with open(f"{out_dir}/{name}_drc.rpt") as report:
        return report.read()


# A held wire can cover the only access to a spare's pin, or stand too close to a pin that a
# changed net must reach. The signal nets that the router's markers name besides the ones routed
# here are then freed, and make runs this session again with them (exit status 3). A clock net is
# never freed.
markers = route("route")
count = markers.count("violation type")
print(f"eco1 route: {count} routing markers")
if count:
    neighbours = set()
    for name in re.findall(r"net:(\S+)", markers):
        net = block.findNet(name)
        if net is None or name in rerouted or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getSigType() == "CLOCK":
            sys.exit(f"eco1 route: clock net {name} stands in the way of a changed net")
        neighbours.add(name)
    if not neighbours:
        sys.exit("eco1 route: the changed nets are not routed clean")
    with open(f"{out_dir}/freed_nets.txt", "a") as names:
        names.write("\n".join(sorted(neighbours)) + "\n")
    print(f"eco1 route: {len(neighbours)} neighbouring nets to free: {' '.join(sorted(neighbours))}")
    sys.exit(3)

for round in range(3):
    violations = int(tcl(f"check_antennas -report_file {out_dir}/route_antenna_{round}.rpt"))
    print(f"eco1 route: antenna round {round}: {violations} nets over the ratio")
    if violations == 0:
        break
    tcl("repair_antennas -jumper_only -iterations 5 -ratio_margin 10")
    tcl(f"detailed_route -output_drc {out_dir}/route_antenna_drc.rpt -verbose 1")
    with open(f"{out_dir}/route_antenna_drc.rpt") as report:
        if "violation type" in report.read():
            sys.exit("eco1 route: the antenna repair left routing markers")
if violations:
    sys.exit("eco1 route: antenna violations remain")

with open(f"{out_dir}/rerouted_nets.txt", "w") as names:
    names.write("\n".join(sorted(rerouted)) + "\n")
print(f"eco1 route: {len(rerouted)} nets rerouted, {len(freed)} of them neighbours")
tcl(f"write_def {out_dir}/changed_routed.def")
