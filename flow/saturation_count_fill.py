"""Supplies and metal fill of the saturation count ECO, with the fill drawn again only where wires changed.

Usage: openroad -python flow/saturation_count_fill.py
Environment:
  NBIC_ECO_IN       the ECO's routed database, without metal fill
  NBIC_START_DB     release 1.2's final database, whose metal fill is kept where nothing changed
  NBIC_FILL_CONFIG  the block's fill rules (flow/fill_config.py)
  NBIC_ECO_OUT      the database written, with supplies connected and fill
  NBIC_FILL_REPORT  the counts of this step, per layer
  NBIC_FILL_SHADOW_UM  only for the self-test (make saturation-count-fill-selftest)

A window is every routing shape, via and cell of the ECO's database that release 1.2's lacks, and every one that
it loses, widened by HALO on its own layer. Release 1.2's fill shapes that reach into a window are taken off, the
rest are kept as they were. The kit's fill is then drawn over the die with the kept shapes near the windows
standing in as metal, so that the new fill keeps its spacing to them, and only new shapes that reach into a window
are kept. The step stops on a database that already has fill, on a kept fill shape that reaches into a window, and
on a new fill shape that keeps no spacing to a kept one.
"""
import json
import os
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

# The window's margin around a changed shape, in um: over the rules' spacing (0.42 um, 0.7 on Metal5) and the
# half width of any routing shape, with room left for fill of the smallest size (1 um) beside a removed wire
HALO_UM = 2.0
# Kept fill within this distance of a window stands in as metal: a new shape that reaches into a window extends
# at most the largest fill size (5 um) out of it, and must keep the spacing from the kept shapes there. The
# self-test sets it to 0 through NBIC_FILL_SHADOW_UM, so that the spacing check must stop the step.
SHADOW_UM = float(os.environ.get("NBIC_FILL_SHADOW_UM", "6.0"))
# Bin size of the spatial index, in um
BIN_UM = 20.0
# The fill covers the die less this margin, as release 1.2's supplies stage draws it
EDGE_UM = 2.0


def env(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"saturation_count_fill: {name} is not set")
    return value


class Boxes:
    """Rectangles per layer name, with a coarse bin index for intersection queries."""

    def __init__(self, bin_size):
        self.bin = bin_size
        self.boxes = defaultdict(list)
        self.index = defaultdict(lambda: defaultdict(list))

    def add(self, layer, box):
        number = len(self.boxes[layer])
        self.boxes[layer].append(box)
        for key in self.bins(box):
            self.index[layer][key].append(number)

    def bins(self, box):
        x0, y0, x1, y1 = box
        for bx in range(x0 // self.bin, x1 // self.bin + 1):
            for by in range(y0 // self.bin, y1 // self.bin + 1):
                yield bx, by

    def hits(self, layer, box, gap=0):
        """True when box, widened by gap, overlaps a rectangle of the layer."""
        if layer not in self.index:
            return False
        x0, y0, x1, y1 = box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap
        index = self.index[layer]
        boxes = self.boxes[layer]
        for key in self.bins((x0, y0, x1, y1)):
            for number in index.get(key, ()):
                bx0, by0, bx1, by1 = boxes[number]
                if bx0 < x1 and x0 < bx1 and by0 < y1 and y0 < by1:
                    return True
        return False


def via_layers(via):
    return [layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer()) if layer is not None]


def wire_features(wire):
    """Segments and vias of a net's routing as (layers, box) pairs, the box between centre points."""
    features = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            previous = None
        elif op == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer().getName()
            point = decoder.getPoint()
            previous = (point[0], point[1])
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            point = (point[0], point[1])
            if previous is not None and point != previous:
                features.append(((layer,), (min(previous[0], point[0]), min(previous[1], point[1]),
                                            max(previous[0], point[0]), max(previous[1], point[1]))))
            elif previous is None:
                features.append(((layer,), (point[0], point[1], point[0], point[1])))
            previous = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layers = tuple(via_layers(via))
            if previous is not None:
                features.append((layers, (previous[0], previous[1], previous[0], previous[1])))
            layer = decoder.getLayer().getName()
        elif op == odb.dbWireDecoder.RECT:
            # A patch at the last point, under a micron across; its offsets are not readable from Python, and the
            # window's margin covers it
            if previous is not None:
                features.append(((layer, "patch"), (previous[0], previous[1], previous[0], previous[1])))
    return features


def swire_features(net):
    features = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                features.append((tuple(via_layers(via)), box))
            else:
                features.append(((sbox.getTechLayer().getName(),), box))
    return features


def net_features(block):
    features = {}
    for net in block.getNets():
        items = swire_features(net)
        if net.getWire() is not None:
            items += wire_features(net.getWire())
        features[net.getName()] = items
    return features


def master_layers(master):
    layers = set()
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is not None:
                    layers.add(box.getTechLayer().getName())
    for box in master.getObstructions():
        if box.getTechLayer() is not None:
            layers.add(box.getTechLayer().getName())
    return tuple(sorted(layers))


def cell_features(block):
    """Every placed cell but the fillers, keyed by its name, master, place and orientation."""
    features = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        box = inst.getBBox()
        key = (inst.getName(), master.getName(), inst.getLocation()[0], inst.getLocation()[1],
               str(inst.getOrient()))
        features[key] = (master_layers(master), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return features


def changed_windows(start_block, eco_block, halo, fill_layers, counts):
    """The windows: every feature that one database has and the other lacks, widened by halo."""
    windows = Boxes(BIN_UM_DBU)
    changed_nets = 0
    start_nets = net_features(start_block)
    eco_nets = net_features(eco_block)
    changed = []
    for name in set(start_nets) | set(eco_nets):
        before = start_nets.get(name, [])
        after = eco_nets.get(name, [])
        if sorted(before) == sorted(after):
            continue
        changed_nets += 1
        remaining = defaultdict(int)
        for item in after:
            remaining[item] += 1
        for item in before:
            if remaining[item] > 0:
                remaining[item] -= 1
            else:
                changed.append(item)
        for item, number in remaining.items():
            changed.extend([item] * number)
    start_cells = cell_features(start_block)
    eco_cells = cell_features(eco_block)
    changed_cells = [start_cells[key] for key in set(start_cells) - set(eco_cells)]
    changed_cells += [eco_cells[key] for key in set(eco_cells) - set(start_cells)]
    changed += changed_cells
    for layers, (x0, y0, x1, y1) in changed:
        for layer in layers:
            if layer in fill_layers:
                windows.add(layer, (x0 - halo, y0 - halo, x1 + halo, y1 + halo))
    counts["nets with changed routing"] = changed_nets
    counts["cells added or removed (fillers aside)"] = len(changed_cells)
    counts["changed shapes"] = len(changed)
    return windows


def main():
    eco_in = env("NBIC_ECO_IN")
    start_path = env("NBIC_START_DB")
    rules = env("NBIC_FILL_CONFIG")
    eco_out = env("NBIC_ECO_OUT")
    report = env("NBIC_FILL_REPORT")

    tech = Tech()
    design = Design(tech)
    design.readDb(eco_in)
    block = design.getBlock()
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, start_path)
    start_block = start_db.getChip().getBlock()

    dbu = block.getDbUnitsPerMicron()
    global BIN_UM_DBU
    BIN_UM_DBU = int(BIN_UM * dbu)
    halo = int(HALO_UM * dbu)
    shadow_gap = int(SHADOW_UM * dbu)
    with open(rules) as handle:
        config = json.load(handle)["layers"]
    fill_layers = set(config)
    spacing = {name: int(round(layer["non-opc"]["space_to_fill"] * dbu)) for name, layer in config.items()}

    if len(block.getFills()) != 0:
        sys.exit(f"saturation_count_fill: {eco_in} already has {len(block.getFills())} fill shapes")

    # Supplies of the new cells, as release 1.2's supplies stage connects them: global_connect passes over
    # dont_touch cells, so their flag is lifted for the connection
    kept_flags = [inst for inst in block.getInsts() if inst.isDoNotTouch()]
    for inst in kept_flags:
        inst.setDoNotTouch(False)
    design.evalTclString("global_connect")
    for inst in kept_flags:
        inst.setDoNotTouch(True)

    counts = {}
    windows = changed_windows(start_block, block, halo, fill_layers, counts)
    for layer in sorted(windows.boxes):
        counts[f"windows on {layer}"] = len(windows.boxes[layer])
    missing = sorted(fill_layers - set(windows.boxes))
    if missing:
        print(f"saturation_count_fill: no window on {', '.join(missing)}")

    # Release 1.2's fill, kept outside the windows
    tech_layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    per_layer = defaultdict(lambda: defaultdict(int))
    kept = Boxes(BIN_UM_DBU)
    for fill in start_block.getFills():
        layer = fill.getTechLayer().getName()
        rect = fill.getRect()
        box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        per_layer[layer]["release 1.2"] += 1
        if windows.hits(layer, box):
            per_layer[layer]["taken off"] += 1
            continue
        per_layer[layer]["kept"] += 1
        odb.dbFill.create(block, fill.needsOPC(), fill.maskNumber(), tech_layers[layer], *box)
        kept.add(layer, box)
    kept_ids = {fill.getId() for fill in block.getFills()}

    # Kept fill near the windows stands in as metal while the kit's fill is drawn
    shadow_net = odb.dbNet.create(block, "saturation_count_fill_shadow")
    shadow_wire = odb.dbSWire.create(shadow_net, "ROUTED")
    shadows = 0
    for layer, boxes in kept.boxes.items():
        for box in boxes:
            if windows.hits(layer, box, shadow_gap):
                odb.dbSBox.create(shadow_wire, tech_layers[layer], *box, "NONE")
                shadows += 1
    counts["kept shapes standing in as metal"] = shadows

    die = block.getDieArea()
    edge = EDGE_UM
    design.evalTclString(
        f"density_fill -rules {{{rules}}} -area {{{die.xMin() / dbu + edge} {die.yMin() / dbu + edge} "
        f"{die.xMax() / dbu - edge} {die.yMax() / dbu - edge}}}")
    odb.dbNet.destroy(shadow_net)

    # Only new shapes that reach into a window stay, each at its spacing from every kept shape
    for fill in list(block.getFills()):
        if fill.getId() in kept_ids:
            continue
        layer = fill.getTechLayer().getName()
        rect = fill.getRect()
        box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
        if not windows.hits(layer, box):
            odb.dbFill.destroy(fill)
            continue
        if kept.hits(layer, box, spacing[layer] - 1):
            sys.exit(f"saturation_count_fill: new fill {box} on {layer} is within {spacing[layer]} of kept fill")
        per_layer[layer]["drawn again"] += 1

    # No kept shape may reach into a window
    for fill in block.getFills():
        if fill.getId() in kept_ids:
            layer = fill.getTechLayer().getName()
            rect = fill.getRect()
            if windows.hits(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())):
                sys.exit(f"saturation_count_fill: kept fill on {layer} reaches into a window")

    with open(report, "w") as out:
        out.write("Metal fill of the saturation count ECO, drawn again only in windows of "
                  f"{HALO_UM} um around the changed shapes (flow/saturation_count_fill.py)\n")
        for name, value in counts.items():
            out.write(f"{name}: {value}\n")
        out.write(f"{'layer':<8} {'release 1.2':>12} {'taken off':>10} {'kept':>10} {'drawn again':>12} "
                  f"{'final':>10}\n")
        for layer in sorted(per_layer):
            row = per_layer[layer]
            out.write(f"{layer:<8} {row['release 1.2']:>12} {row['taken off']:>10} {row['kept']:>10} "
                      f"{row['drawn again']:>12} {row['kept'] + row['drawn again']:>10}\n")
    with open(report) as handle:
        print(handle.read(), end="")
    odb.write_db(block.getDataBase(), eco_out)


main()
