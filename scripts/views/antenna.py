def largest(entries):
    return max((area for area, _ in entries), default=0.0)


# Gate and diffusion area (um2) on the net of each signal pin, from the cells' antenna models. An
# input that no cell reads has neither and is listed as unloaded.
def pin_areas(block):
    areas = {}
    unloaded = []
    missing = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        direction = bterm.getIoType()
        net = bterm.getNet()
        iterms = net.getITerms() if net else []
        if not iterms and direction == "INPUT":
            unloaded.append(name)
            areas[name] = (direction, 0.0, 0.0)
            continue

        gate = 0.0
        diff = 0.0
        for iterm in iterms:
            mterm = iterm.getMTerm()
            model = mterm.getDefaultAntennaModel()
            gate_entries = model.getGateArea() if model else []
            diff_entries = mterm.getDiffArea()

            # A diode's input has diffusion and no gate. A pin with neither has no antenna model in
            # its LEF, and a zero would pass it off as a pin without load.
            if not gate_entries and not diff_entries:
                missing.append(f"{name}: {mterm.getMaster().getName()}/{mterm.getName()} has no antenna data")
            gate += largest(gate_entries)
            diff += largest(diff_entries)

        if direction in ("INPUT", "INOUT") and gate == 0.0:
            missing.append(f"{name}: no gate on its net")
        if direction in ("OUTPUT", "INOUT") and diff == 0.0:
            missing.append(f"{name}: no driver diffusion on its net")
        areas[name] = (direction, gate, diff)
    return areas, unloaded, missing


def area_text(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")
