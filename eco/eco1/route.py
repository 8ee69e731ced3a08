import os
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
missing = [name for name in changed if block.findNet(name) is None]
if missing:
    sys.exit(f"eco1 route: {len(missing)} changed nets not in the patched layout, first {missing[0]}")

# held nets
# The router moves wires of nets that it was not asked to route, clock trunks too. Every net but
# the changed ones is made special here, with its wiring as special wires, so that it is only an
# obstruction. This session reads the layout from DEF, since the router stops on such nets read
# from a database.
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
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
print(f"eco1 route: {held} nets held with {shapes} shapes, {len(changed)} to route")

# global and detailed route of the changed nets
# Jumpers repair antenna ratios without a new cell, since the base layers stay as they are.
tcl("set_routing_layers -signal $route_layers -clock $route_layers")
tcl("foreach {layer adjustment} $groute_adjustment { set_global_routing_layer_adjustment $layer $adjustment }")
tcl(f"global_route -congestion_report_file {out_dir}/route_congestion.rpt -verbose")
for round in range(3):
    tcl("repair_antennas -jumper_only -iterations 5 -ratio_margin 10")
    tcl(f"detailed_route -output_drc {out_dir}/route_drc.rpt -verbose 1")
    violations = int(tcl(f"check_antennas -report_file {out_dir}/route_antenna_{round}.rpt"))
    print(f"eco1 route: antenna round {round}: {violations} nets over the ratio")
    if violations == 0:
        break
with open(f"{out_dir}/route_drc.rpt") as report:
    markers = report.read().count("violation type")
print(f"eco1 route: {markers} routing markers")
if violations or markers:
    sys.exit("eco1 route: the changed nets are not routed clean")
tcl(f"write_def {out_dir}/changed_routed.def")
