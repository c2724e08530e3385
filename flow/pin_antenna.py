# Antenna areas of the block's signal pins, from the kit's cell and SRAM LEF data held by the final database's masters
import os
import sys

from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["NBIC_DB"])
block = design.getBlock()


def total(entries):
    return sum(area for area, _layer in entries)


# One line a pin: name, direction, pin layer, gate area and diffusion area in um2
rows = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if len(layers) != 1:
        sys.exit(f"pin_antenna: {bterm.getName()} has shapes on {sorted(layers) or 'no layer'}, expected one layer")

    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += total(mterm.getDefaultAntennaModel().getGateArea())
        diffusion += total(mterm.getDiffArea())
    rows.append(f"{bterm.getName()} {bterm.getIoType()} {layers.pop()} {gate:.6f} {diffusion:.6f}")

if not rows:
    sys.exit("pin_antenna: the database has no signal pin")
with open(os.environ["NBIC_OUT"], "w") as table:
    table.write("\n".join(rows) + "\n")
print(f"pin_antenna: {len(rows)} signal pins")
