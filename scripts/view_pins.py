# Pins, antenna data, supplies and obstructions of a LEF abstract, read beside the kit's technology LEF, in microns
import os
import sys

import odb
from openroad import Tech

tech = Tech()
tech.readLef(os.environ["NBIC_TECH_LEF"])
tech.readLef(os.environ["NBIC_LEF"])
db = tech.getDB()
master = db.findMaster(os.environ["NBIC_MACRO"])
if master is None:
    sys.exit(f"{os.environ['NBIC_LEF']} has no macro {os.environ['NBIC_MACRO']}")
dbu = db.getTech().getDbUnitsPerMicron()


def microns(*values):
    return " ".join(f"{value / dbu:.3f}" for value in values)


def box(shape):
    return microns(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def layer_name(layer):
    return layer.getName() if layer is not None else "-"


lines = [f"SIZE {microns(master.getWidth(), master.getHeight())}"]
for term in master.getMTerms():
    name = term.getName()
    lines.append(f"PIN {name} {term.getIoType()} {term.getSigType()}")
    for pin in term.getMPins():
        for shape in pin.getGeometry():
            lines.append(f"RECT {name} {shape.getTechLayer().getName()} {box(shape)}")
    if term.hasDefaultAntennaModel():
        for area, layer in term.getDefaultAntennaModel().getGateArea():
            lines.append(f"GATE {name} {layer_name(layer)} {area:.5f}")
    for area, layer in term.getDiffArea():
        lines.append(f"DIFF {name} {layer_name(layer)} {area:.5f}")

obstructions = {}
for shape in master.getObstructions():
    layer = shape.getTechLayer().getName()
    lines.append(f"OBS {layer} {box(shape)}")
    obstructions.setdefault(layer, []).append(shape)

# What each signal layer leaves open: the outline less the layer's obstructions
for name in os.environ["NBIC_OPEN_LAYERS"].split():
    layer = db.getTech().findLayer(name)
    lines.append(f"SPACING {name} {microns(layer.getSpacing())}")
    open_area = odb.newSetFromRect(0, 0, master.getWidth(), master.getHeight())
    for shape in obstructions.get(name, []):
        open_area = odb.subtractSet(open_area, odb.newSetFromRect(shape.xMin(), shape.yMin(), shape.xMax(),
                                                                  shape.yMax()))
    for rect in odb.getRectangles(open_area):
        lines.append(f"OPEN {name} {box(rect)}")

# Pins with a gate area and with a diffusion area on each signal port's net of the final database
if os.environ.get("NBIC_DB"):
    final = odb.dbDatabase.create()
    odb.read_db(final, os.environ["NBIC_DB"])
    block = final.getChip().getBlock()
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        gates = 0
        diffusions = 0
        for iterm in net.getITerms():
            mterm = iterm.getMTerm()
            if mterm.hasDefaultAntennaModel() and any(area > 0 for area, _ in mterm.getDefaultAntennaModel().getGateArea()):
                gates += 1
            if any(area > 0 for area, _ in mterm.getDiffArea()):
                diffusions += 1
        lines.append(f"NET {bterm.getName()} {gates} {diffusions}")

with open(os.environ["NBIC_OUT"], "w") as listing:
    listing.write("\n".join(lines) + "\n")
