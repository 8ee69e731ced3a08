import argparse
import os
import re
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--min-nets", type=int, default=2000)
parser.add_argument("--min-length", type=float, default=50.0)
arguments = parser.parse_args()

fit_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
written_layers = ["Metal2", "Metal3", "Metal4", "Metal5"]
cut_layers = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    print(f"fit_wire_rc: {message}", file=sys.stderr)
    sys.exit(1)


for path in (arguments.odb, arguments.spef):
    if not os.path.isfile(path):
        fail(f"{path} not found")


# spef totals per net
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    names = {}
    totals = {}
    units = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                fields = line.split()
                keyword = fields[0]
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    units[keyword] = (float(fields[1]), fields[2])
                elif keyword == "*NAME_MAP":
                    section = "names"
                elif keyword == "*D_NET":
                    section = "net"
                    key = fields[1]
                    net = unescape(names.get(key, key.lstrip("*")) if key.startswith("*") else key)
                    totals[net] = [float(fields[2]), 0.0]
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*CONN", "*CAP", "*END", "*PORTS"):
                    section = keyword
                elif section == "names" and len(fields) == 2:
                    names[keyword] = fields[1]
                continue
            if section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3])
    if "*C_UNIT" not in units or "*R_UNIT" not in units:
        fail(f"{path}: no *C_UNIT or *R_UNIT line")
    if not names:
        fail(f"{path}: no *NAME_MAP section")
    if not totals:
        fail(f"{path}: no *D_NET section")
    scale_c = units["*C_UNIT"][0] * {"PF": 1e-12, "FF": 1e-15}[units["*C_UNIT"][1].upper()]
    scale_r = units["*R_UNIT"][0] * {"OHM": 1.0, "KOHM": 1e3}[units["*R_UNIT"][1].upper()]
    return {net: (c * scale_c, r * scale_r) for net, (c, r) in totals.items()}


spef_totals = read_spef(arguments.spef)


# routed length per layer and vias per cut layer
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    fail(f"{arguments.odb}: no block")
block = chip.getBlock()
units_per_micron = block.getDefUnits()

cuts_per_via = {}


def via_cut(via):
    name = via.getName()
    if name not in cuts_per_via:
        boxes = [box for box in via.getBoxes() if box.getTechLayer() is not None
                 and box.getTechLayer().getType() == "CUT"]
        layer = boxes[0].getTechLayer().getName() if boxes else None
        cuts_per_via[name] = (layer, max(len(boxes), 1))
    return cuts_per_via[name]


def wire_usage(wire):
    lengths = dict.fromkeys(fit_layers, 0.0)
    vias = dict.fromkeys(cut_layers, 0.0)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2]
            layer = decoder.getLayer().getName()
            if previous is not None and layer in lengths:
                lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / units_per_micron
            previous = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer, cuts = via_cut(via)
            if layer in vias:
                vias[layer] += 1.0 / cuts
    return lengths, vias


rows = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    name = unescape(net.getName())
    if name not in spef_totals:
        continue
    lengths, vias = wire_usage(wire)
    capacitance, resistance = spef_totals[name]
    rows.append((name, net.getSigType() == "CLOCK", [lengths[layer] for layer in fit_layers],
                 [vias[layer] for layer in cut_layers], capacitance, resistance))

signal = [row for row in rows if not row[1]]
clock = [row for row in rows if row[1]]
print(f"nets: {len(spef_totals)} in the SPEF, {len(rows)} routed and matched, "
      f"{len(signal)} signal, {len(clock)} clock")
if len(signal) < arguments.min_nets:
    fail(f"{len(signal)} signal nets matched between database and SPEF, at least {arguments.min_nets} needed")


# least squares fit of the signal nets
def matrices(selection):
    lengths = numpy.array([row[2] for row in selection])
    vias = numpy.array([row[3] for row in selection])
    capacitance = numpy.array([row[4] for row in selection])
    resistance = numpy.array([row[5] for row in selection])
    return lengths, vias, capacitance, resistance


lengths, vias, capacitance, resistance = matrices(signal)
for index, layer in enumerate(fit_layers):
    if layer in written_layers and lengths[:, index].sum() < 1000.0:
        fail(f"{layer} carries {lengths[:, index].sum():.0f} um of signal wire, too little to fit")
for index, layer in enumerate(cut_layers):
    if vias[:, index].sum() < 100:
        fail(f"{layer} has {vias[:, index].sum():.0f} vias on signal nets, too few to fit")

# Metal1 is left out of the fit when no signal wire runs on it, to keep the system full rank.
used = lengths.sum(axis=0) > 0
capacitance_fit = numpy.zeros(len(fit_layers))
capacitance_fit[used] = numpy.linalg.lstsq(lengths[:, used], capacitance, rcond=None)[0]
resistance_fit = numpy.zeros(len(fit_layers) + len(cut_layers))
resistance_used = numpy.concatenate([used, numpy.ones(len(cut_layers), dtype=bool)])
resistance_fit[resistance_used] = numpy.linalg.lstsq(numpy.hstack([lengths, vias])[:, resistance_used], resistance,
                                                     rcond=None)[0]
layer_resistance = resistance_fit[:len(fit_layers)]
via_resistance = resistance_fit[len(fit_layers):]

for index, layer in enumerate(fit_layers):
    if layer in written_layers and (capacitance_fit[index] <= 0 or layer_resistance[index] <= 0):
        fail(f"{layer}: fit is not physical (c {capacitance_fit[index]:.4g} F/um, "
             f"r {layer_resistance[index]:.4g} ohm/um)")
for index, layer in enumerate(cut_layers):
    if via_resistance[index] <= 0:
        fail(f"{layer}: fitted via resistance {via_resistance[index]:.4g} ohm is not physical")


# lef values at minimum width
tech = database.getTech()
lef = {}
for layer in fit_layers:
    tech_layer = tech.findLayer(layer)
    width = tech_layer.getWidth() / units_per_micron
    lef[layer] = (tech_layer.getResistance() / width,
                  (tech_layer.getCapacitance() * width + 2 * tech_layer.getEdgeCapacitance()) * 1e-12)

print()
print("layer    signal um    share   c fF/um  (lef)   r ohm/um  (lef)")
total_length = lengths.sum()
for index, layer in enumerate(fit_layers):
    if not used[index]:
        print(f"{layer:7} {0:11.0f}    none")
        continue
    print(f"{layer:7} {lengths[:, index].sum():11.0f} {lengths[:, index].sum() / total_length:7.1%}"
          f"  {capacitance_fit[index] * 1e15:7.4f} {lef[layer][1] * 1e15:7.4f}"
          f"  {layer_resistance[index]:8.3f} {lef[layer][0]:7.3f}")
for index, layer in enumerate(cut_layers):
    print(f"{layer:7} {vias[:, index].sum():11.0f} vias   r {via_resistance[index]:.2f} ohm "
          f"(lef {tech.findLayer(layer).getResistance():.2f})")


# residuals
def relative_errors(selection):
    lengths, vias, capacitance, resistance = matrices(selection)
    long_nets = lengths.sum(axis=1) >= arguments.min_length
    predicted_c = lengths @ capacitance_fit
    predicted_r = numpy.hstack([lengths, vias]) @ resistance_fit
    error_c = numpy.abs(predicted_c - capacitance)[long_nets] / capacitance[long_nets]
    error_r = numpy.abs(predicted_r - resistance)[long_nets] / resistance[long_nets]
    total_c = predicted_c[long_nets].sum() / capacitance[long_nets].sum()
    via_share = (vias[long_nets] @ via_resistance).sum() / lengths[long_nets].sum()
    return int(long_nets.sum()), error_c, error_r, total_c, via_share


def report_errors(label, selection):
    count, error_c, error_r, total_c, via_share = relative_errors(selection)
    if count == 0:
        fail(f"no {label} net of {arguments.min_length:.0f} um or more")
    print(f"{label:7} {count:6} nets  c median {numpy.median(error_c):6.1%}  p90 "
          f"{numpy.percentile(error_c, 90):6.1%}  sum {total_c:6.1%} of extracted   r median "
          f"{numpy.median(error_r):6.1%}  p90 {numpy.percentile(error_r, 90):6.1%}   vias add "
          f"{via_share:.2f} ohm/um")


print()
print(f"relative error per net, nets of {arguments.min_length:.0f} um or more")
report_errors("signal", signal)
if clock:
    report_errors("clock", clock)
else:
    fail("no clock net matched between database and SPEF")


# length-weighted mix per kind of net
def mix(selection):
    lengths = numpy.array([row[2] for row in selection]).sum(axis=0)
    share = lengths / lengths.sum()
    return float(share @ layer_resistance), float(share @ capacitance_fit), share


signal_r, signal_c, signal_share = mix(signal)
clock_r, clock_c, clock_share = mix(clock)
print()
for label, r, c, share in (("signal", signal_r, signal_c, signal_share), ("clock", clock_r, clock_c, clock_share)):
    layers = ", ".join(f"{layer} {part:.1%}" for layer, part in zip(fit_layers, share))
    print(f"{label:7} r {r:.3f} ohm/um  c {c * 1e15:.4f} fF/um  ({layers})")


# generated estimate file, in kohm/um and pF/um as the liberty units
with open(arguments.output, "w") as output:
    output.write("# generated by scripts/rc/fit_wire_rc.py (make wire-rc) from the routed final database and\n"
                 f"# its extracted SPEF ({len(signal)} signal nets); edit the generator, not this file\n")
    for index, layer in enumerate(fit_layers):
        if layer in written_layers:
            output.write(f"set_layer_rc -layer {layer} -resistance {layer_resistance[index] * 1e-3:.4e} "
                         f"-capacitance {capacitance_fit[index] * 1e12:.4e}\n")
    for index, layer in enumerate(cut_layers):
        output.write(f"set_layer_rc -via {layer} -resistance {via_resistance[index] * 1e-3:.4e}\n")
    output.write(f"set_wire_rc -signal -resistance {signal_r * 1e-3:.4e} -capacitance {signal_c * 1e12:.4e}\n")
    output.write(f"set_wire_rc -clock -resistance {clock_r * 1e-3:.4e} -capacitance {clock_c * 1e12:.4e}\n")
print(f"\nwrote {arguments.output}")
