"""Layout pictures of a database, coloured by unit; run with openroad -python -exit."""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

import odb

FONT = "DejaVu-Sans"

UNITS = {
    "u_input": ("u_input", (0, 215, 215)),
    "u_delay_line": ("u_delay_line", (60, 110, 240)),
    "u_estimator": ("u_estimator", (70, 200, 70)),
    "u_fll": ("u_fll", (230, 70, 220)),
    "u_canceller": ("u_canceller", (240, 50, 50)),
    "u_regs": ("u_regs", (160, 110, 255)),
    "u_cdc": ("u_cdc", (255, 150, 190)),
    "u_clock_mux": ("clock mux, resets", (255, 235, 0)),
    "u_core_reset_sync": ("clock mux, resets", (255, 235, 0)),
    "u_cfg_reset_sync": ("clock mux, resets", (255, 235, 0)),
    "u_core_power_reset_sync": ("clock mux, resets", (255, 235, 0)),
}
TRACKER = re.compile(r"g_tracker\[(\d+)\]")
TRACKER_COLOURS = [(255, 140, 30), (200, 90, 40), (255, 190, 120)]
SPARE_COLOURS = [(150, 230, 150), (120, 170, 200), (200, 170, 120), (230, 130, 110)]
CLOCK_TREE = ("clock tree", (150, 150, 150))
UNKNOWN = ("other", (90, 90, 90))

BACKGROUND = (0, 0, 0)
CORE = (22, 26, 40)
SRAM = (95, 100, 110)
SRAM_EDGE = (170, 175, 185)
SRAM_PINS = (255, 255, 255)
PIN = (255, 255, 255)
STRAP = (210, 225, 255)
STRAPS = {"Metal5": 0.35, "TopMetal1": 0.40}
WIRES = {"Metal1": (120, 120, 255), "Metal2": (255, 90, 90), "Metal3": (90, 230, 90),
         "Metal4": (255, 200, 40), "Metal5": (40, 230, 255)}

LEGEND_COLUMN = 112
HIGHLIGHT = (255, 255, 255)
REGION_SCALE = 8.0
REGION_WIDTH = 1200
REGION_HEIGHT = 800
PIN_GAP = 20.0


def plain(name):
    return name.replace("\\", "")


def unit_key(name):
    if "." not in name:
        return None
    return name.split(".")[0]


UNIT_ORDER = ["u_input", "u_delay_line", "tracker", "u_estimator", "u_fll", "u_canceller", "u_regs", "u_cdc",
         "u_clock_mux", "u_core_reset_sync", "u_cfg_reset_sync", "u_core_power_reset_sync"]


def legend_order(key):
    if key is None:
        return (len(UNIT_ORDER) + 2, "")
    if key == "clock tree":
        return (len(UNIT_ORDER) + 1, "")
    if TRACKER.fullmatch(key):
        return (UNIT_ORDER.index("tracker"), key)
    return (UNIT_ORDER.index(key) if key in UNIT_ORDER else len(UNIT_ORDER), key)


def unit_styles(keys):
    """Legend label and colour of every unit key, in the order of the data flow."""
    styles = {}
    spare = 0
    for key in sorted(keys, key=legend_order):
        if key is None:
            styles[key] = UNKNOWN
        elif key == "clock tree":
            styles[key] = CLOCK_TREE
        elif key in UNITS:
            styles[key] = UNITS[key]
        elif TRACKER.fullmatch(key):
            index = int(TRACKER.fullmatch(key).group(1))
            styles[key] = (f"u_tracker[{index}]", TRACKER_COLOURS[index % len(TRACKER_COLOURS)])
        else:
            styles[key] = (key, SPARE_COLOURS[spare % len(SPARE_COLOURS)])
            spare += 1
    return styles


def cell_units(block):
    """Unit of every logic cell: its name's prefix, else the unit of the cells that it drives."""
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "CORE_ANTENNACELL")]
    unit = [unit_key(plain(inst.getName())) for inst in cells]
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    on_clock = [False] * len(cells)
    for index, inst in enumerate(cells):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net.getSigType() == "CLOCK":
                on_clock[index] = True
            elif iterm.isOutputSignal():
                drivers[net.getId()].append(index)
            else:
                loads[net.getId()].append(index)

    fanout = [[] for _ in cells]
    fanin = [[] for _ in cells]
    for net, sources in drivers.items():
        for source in sources:
            fanout[source] += loads[net]
        for sink in loads[net]:
            fanin[sink] += sources
    for index in range(len(cells)):
        if unit[index] is None and on_clock[index]:
            unit[index] = "clock tree"

    # Logic goes with the registers that it feeds, because the units register their outputs. What feeds
    # only ports takes the unit of its neighbours on either side.
    spread(unit, fanout, fanin)
    neighbours = [fanout[index] + fanin[index] for index in range(len(cells))]
    spread(unit, neighbours, neighbours)
    return cells, unit


def spread(unit, voters, watchers):
    """Give every cell without a unit the majority unit of its voters, until no more cells change."""
    frontier = {index for index in range(len(unit)) if unit[index] is None}
    while frontier:
        found = {}
        for index in frontier:
            votes = collections.Counter(unit[other] for other in voters[index]
                                        if unit[other] is not None and unit[other] != "clock tree")
            if votes:
                found[index] = votes.most_common(1)[0][0]
        for index, key in found.items():
            unit[index] = key
        frontier = {other for index in found for other in watchers[index] if unit[other] is None}


class Raster:
    """RGB picture of a window of the die, drawn at a multiple of its final size and averaged down."""

    def __init__(self, window, scale, oversample):
        self.x0, self.y0, self.x1, self.y1 = window
        self.scale = scale * oversample
        self.oversample = oversample
        self.width = round((self.x1 - self.x0) * scale) * oversample
        self.height = round((self.y1 - self.y0) * scale) * oversample
        self.rgb = np.zeros((self.height, self.width, 3), np.float32)

    def span(self, x0, y0, x1, y1, thin=1):
        c0 = int(np.floor((x0 - self.x0) * self.scale))
        c1 = max(int(np.round((x1 - self.x0) * self.scale)), c0 + thin)
        r0 = int(np.floor((self.y1 - y1) * self.scale))
        r1 = max(int(np.round((self.y1 - y0) * self.scale)), r0 + thin)
        return slice(max(r0, 0), max(min(r1, self.height), 0)), slice(max(c0, 0), max(min(c1, self.width), 0))

    def fill(self, box, colour, alpha=1.0, inset=0, thin=1):
        rows, columns = self.span(*box, thin)
        if inset and rows.stop - rows.start > 2 * inset and columns.stop - columns.start > 2 * inset:
            rows = slice(rows.start + inset, rows.stop - inset)
            columns = slice(columns.start + inset, columns.stop - inset)
        region = self.rgb[rows, columns]
        region *= 1.0 - alpha
        region += alpha * np.asarray(colour, np.float32)

    def frame(self, box, colour, width):
        x0, y0, x1, y1 = box
        edge = width / self.scale
        for part in ((x0, y0, x1, y0 + edge), (x0, y1 - edge, x1, y1), (x0, y0, x0 + edge, y1), (x1 - edge, y0, x1, y1)):
            self.fill(part, colour)

    def image(self):
        step = self.oversample
        blocks = self.rgb.reshape(self.height // step, step, self.width // step, step, 3)
        return blocks.mean(axis=(1, 3))

    def to_pixel(self, x, y):
        return (x - self.x0) * self.scale / self.oversample, (self.y1 - y) * self.scale / self.oversample


def microns(box, dbu):
    return box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu


def macro_label(name):
    name = plain(name)
    bank = re.search(r"g_bank\[(\d+)\]", name)
    if bank:
        return f"delay line bank {bank.group(1)}"
    tracker = TRACKER.search(name)
    if tracker and "history" in name:
        return f"tracker {tracker.group(1)} history"
    if "coef" in name:
        return "coefficients"
    return name


def draw_straps(raster, block, dbu):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getWireShapeType() != "STRIPE":
                    continue
                layer = wire.getTechLayer().getName()
                if layer in STRAPS:
                    raster.fill(microns(wire, dbu), STRAP, STRAPS[layer])


def draw_macros(raster, block, dbu, labels):
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        box = microns(inst.getBBox(), dbu)
        raster.fill(box, SRAM)
        raster.frame(box, SRAM_EDGE, 1)
        x, y = raster.to_pixel((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        labels.append((x, y, macro_label(inst.getName())))


def draw_macro_pins(raster, block, dbu, depth):
    """A bar along the pin edge of every macro, as deep as depth (um), since single pins are too small to see."""
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        x0, y0, x1, y1 = microns(inst.getBBox(), dbu)
        pins = [microns(iterm.getBBox(), dbu) for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND")]
        low = min(pin[0] for pin in pins)
        high = max(pin[2] for pin in pins)
        if sum(pin[3] for pin in pins) / len(pins) > (y0 + y1) / 2:
            raster.fill((low, y1 - depth, high, y1), SRAM_PINS)
        else:
            raster.fill((low, y0, high, y0 + depth), SRAM_PINS)


def pin_groups(block, dbu):
    """Signal pins by die edge, split where the pins are more than PIN_GAP apart."""
    die = microns(block.getDieArea(), dbu)
    sides = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            x0, y0, x1, y1 = microns(bpin.getBBox(), dbu)
            if x0 - die[0] < 1:
                side, along = "west", (y0 + y1) / 2
            elif die[2] - x1 < 1:
                side, along = "east", (y0 + y1) / 2
            elif die[3] - y1 < 1:
                side, along = "north", (x0 + x1) / 2
            else:
                side, along = "south", (x0 + x1) / 2
            sides[side].append((along, bterm.getName()))

    groups = []
    for side, pins in sides.items():
        pins.sort()
        group = [pins[0]]
        for pin in pins[1:]:
            if pin[0] - group[-1][0] > PIN_GAP:
                groups.append((side, group))
                group = []
            group.append(pin)
        groups.append((side, group))
    return groups


def pin_stem(name):
    words = re.sub(r"\[.*", "", name).split("_")
    return "_".join(words[:2]) if words[0] in ("s", "m") and len(words) > 1 else words[0]


def group_label(group):
    stems = collections.Counter(pin_stem(name) for _, name in group)
    return ", ".join(stem for stem, _ in stems.most_common())


def write_ppm(path, pixels):
    height, width, _ = pixels.shape
    with open(path, "wb") as stream:
        stream.write(f"P6 {width} {height} 255\n".encode())
        stream.write(np.clip(np.round(pixels), 0, 255).astype(np.uint8).tobytes())


def annotate(pixels, png, texts, rectangles, comment, palette=None):
    """Write the picture through ImageMagick, which adds the text and maps it onto the palette, if any."""
    height, width, _ = pixels.shape
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "picture.ppm")
        write_ppm(raw, pixels)
        command = ["convert", "-limit", "thread", "1", raw, "-font", FONT]
        for x0, y0, x1, y1, colour in rectangles:
            command += ["-fill", "rgb({},{},{})".format(*colour), "-draw", f"rectangle {x0},{y0} {x1},{y1}"]
        for x, y, text, size, colour, anchor in texts:
            if anchor == "left":
                gravity, offset = "West", f"{x:+.0f}{y - height / 2:+.0f}"
            elif anchor == "right":
                gravity, offset = "East", f"{width - x:+.0f}{y - height / 2:+.0f}"
            else:
                gravity, offset = "Center", f"{x - width / 2:+.0f}{y - height / 2:+.0f}"
            command += ["-pointsize", str(size), "-fill", "rgb({},{},{})".format(*colour),
                        "-gravity", gravity, "-annotate", offset, text]
        command += ["-set", "comment", comment, "-dither", "None"]
        if palette is not None:
            colours = os.path.join(folder, "palette.ppm")
            write_ppm(colours, np.asarray(palette, np.float32)[np.newaxis])
            command += ["-remap", colours, f"PNG8:{png}"]
        else:
            command += [f"PNG24:{png}"]
        command[-1:-1] = ["-define", "png:exclude-chunks=date,time"]
        subprocess.run(command, check=True)


def die_palette(styles):
    """Each unit at three densities and under a strap, the fixed colours and a grey ramp for the text.

    An adaptive 64-colour palette merges small groups of pixels, such as the clock mux cells and the pins,
    into the nearest large group, so the whole-die picture is mapped onto this fixed one instead."""
    core = np.asarray(CORE, np.float32)
    strap_alpha = sum(STRAPS.values()) / len(STRAPS)
    colours = [BACKGROUND, CORE, SRAM, SRAM_EDGE, SRAM_PINS, PIN]
    colours += [strap_alpha * np.asarray(STRAP) + (1 - strap_alpha) * np.asarray(base) for base in (CORE, SRAM)]
    colours += [(level, level, level) for level in range(40, 240, 40)]
    for _, colour in dict.fromkeys(styles.values()):
        for density in (0.4, 0.7, 1.0):
            colours.append(density * np.asarray(colour) + (1 - density) * core)
        colours.append(strap_alpha * np.asarray(STRAP) + (1 - strap_alpha) * (0.7 * np.asarray(colour) + 0.3 * core))
    assert len(colours) <= 64, len(colours)
    return colours


def legend(entries, left, top, width, row_height, texts, rectangles):
    columns = max(1, int(width // LEGEND_COLUMN))
    for number, (label, colour) in enumerate(entries):
        x = left + (number % columns) * LEGEND_COLUMN
        y = top + (number // columns) * row_height
        if colour == "east-west":
            rectangles += [(x, y - 5 + 4 * line, x + 10, y - 4 + 4 * line, STRAP) for line in range(3)]
        elif colour == "north-south":
            rectangles += [(x + 4 * line, y - 5, x + 1 + 4 * line, y + 5, STRAP) for line in range(3)]
        elif colour == "named":
            rectangles += [(x, y - 5, x + 10, y + 5, HIGHLIGHT), (x + 2, y - 3, x + 8, y + 3, (128, 128, 128))]
        else:
            rectangles.append((x, y - 5, x + 10, y + 5, colour))
            if label.startswith("SRAM"):
                rectangles.append((x, y - 5, x + 10, y - 4, SRAM_PINS))
        texts.append((x + 14, y, label, 10, (230, 230, 230), "left"))


def whole_die(block, dbu, cells, units, png, database):
    width, height, margin, legend_height = 800, 550, 16, 34
    die = microns(block.getDieArea(), dbu)
    scale = min((width - 2 * margin) / (die[2] - die[0]), (height - 2 * margin - legend_height) / (die[3] - die[1]))
    raster = Raster(die, scale, 4)
    raster.fill(microns(block.getCoreArea(), dbu), CORE)

    styles = unit_styles(set(units))
    for inst, key in zip(cells, units):
        raster.fill(microns(inst.getBBox(), dbu), styles[key][1])

    labels = []
    draw_macros(raster, block, dbu, labels)
    draw_straps(raster, block, dbu)
    draw_macro_pins(raster, block, dbu, 3.0)

    picture = raster.image()
    rows, columns, _ = picture.shape
    canvas = np.zeros((height, width, 3), np.float32)
    canvas[:] = BACKGROUND
    left = (width - columns) // 2
    top = margin
    right = left + columns
    bottom = top + rows
    canvas[top:bottom, left:right] = picture
    texts = [(left + x, top + y, text, 11, (255, 255, 255), "center") for x, y, text in labels]

    # Pins as ticks outside the die edge, one label a group
    tick = 6
    south_end = 0
    for side, group in pin_groups(block, dbu):
        label = group_label(group)
        for along, _ in group:
            if side in ("west", "east"):
                row = int(top + raster.to_pixel(0, along)[1])
                columns_of = slice(left - tick, left) if side == "west" else slice(right, right + tick)
                canvas[row - 1:row + 1, columns_of] = PIN
            else:
                column = int(left + raster.to_pixel(along, 0)[0])
                rows_of = slice(top - tick, top) if side == "north" else slice(bottom, bottom + tick)
                canvas[rows_of, column - 1:column + 1] = PIN
        first, last = group[0][0], group[-1][0]
        if side in ("west", "east"):
            column = left / 2 if side == "west" else (right + width) / 2
            texts.append((column, top + raster.to_pixel(0, last)[1] - 10, label, 10, PIN, "center"))
        elif side == "north":
            texts.append((left + raster.to_pixel(first, 0)[0] - 5, top - tick / 2, label, 10, PIN, "right"))
        else:
            # The south groups sit close together at the clock corner, so each label starts after the last one
            start = max(left + raster.to_pixel(first, 0)[0], south_end + 8)
            texts.append((start, bottom + tick + 6, label, 10, PIN, "left"))
            south_end = start + 6.5 * len(label)

    rectangles = []
    entries = list(dict.fromkeys(styles.values()))
    entries += [("SRAM, pin edge", SRAM), ("Metal5 strap", "east-west"), ("TopMetal1 strap", "north-south"),
                ("pin", PIN)]
    legend(entries, 8, height - legend_height + 8, width - 16, 16, texts, rectangles)
    annotate(canvas, png, texts, rectangles, f"Drawn by flow/layout_image.py from {os.path.basename(database)}",
             die_palette(styles))


def region(block, dbu, cells, units, cell_list, margin, png, database):
    with open(cell_list) as stream:
        wanted = {plain(line.strip()) for line in stream if line.strip() and not line.startswith("#")}
    named = [index for index, inst in enumerate(cells) if plain(inst.getName()) in wanted]
    missing = sorted(wanted - {plain(cells[index].getName()) for index in named})
    if missing:
        print(f"{len(missing)} of {len(wanted)} cells are not in the database, such as {missing[0]}")
    if not named:
        sys.exit(f"no cell of {cell_list} is in the database")

    boxes = [microns(cells[index].getBBox(), dbu) for index in named]
    die = microns(block.getDieArea(), dbu)
    window = (max(min(box[0] for box in boxes) - margin, die[0]), max(min(box[1] for box in boxes) - margin, die[1]),
              min(max(box[2] for box in boxes) + margin, die[2]), min(max(box[3] for box in boxes) + margin, die[3]))
    scale = min(REGION_SCALE, REGION_WIDTH / (window[2] - window[0]), REGION_HEIGHT / (window[3] - window[1]))
    if scale < 3:
        print(f"the window is {window[2] - window[0]:.0f} x {window[3] - window[1]:.0f} um, so it is drawn at "
              f"{scale:.1f} pixels a micron and single cells may not show")
    raster = Raster(window, scale, 2)
    raster.fill(microns(block.getCoreArea(), dbu), CORE)

    # Other cells dimmed, named cells over them
    styles = unit_styles(set(units))
    chosen = set(named)
    present = set()
    core = np.asarray(CORE, np.float32)
    for index, inst in enumerate(cells):
        box = microns(inst.getBBox(), dbu)
        if index in chosen or box[2] < window[0] or box[0] > window[2] or box[3] < window[1] or box[1] > window[3]:
            continue
        present.add(units[index])
        raster.fill(box, 0.45 * np.asarray(styles[units[index]][1]) + 0.55 * core, inset=1)
    labels = []
    draw_macros(raster, block, dbu, labels)
    for index, box in zip(named, boxes):
        present.add(units[index])
        raster.fill(box, styles[units[index]][1])

    # Routed wires of the named cells' signal nets
    layers = set()
    nets = {iterm.getNet().getId(): iterm.getNet() for index in named for iterm in cells[index].getITerms()
            if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL"}
    for net in nets.values():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    continue
                layer = shape.shape.getTechLayer().getName()
                if layer in WIRES:
                    layers.add(layer)
                    raster.fill(microns(shape.shape, dbu), WIRES[layer], 0.8, thin=raster.oversample)
    for box in boxes:
        raster.frame(box, HIGHLIGHT, 2)

    picture = raster.image()
    rows, columns, _ = picture.shape
    caption, legend_height = 22, 40
    width = max(columns, 640)
    canvas = np.zeros((rows + caption + legend_height, width, 3), np.float32)
    canvas[caption:caption + rows, :columns] = picture
    texts = [(x, caption + y, text, 11, (255, 255, 255), "center") for x, y, text in labels]
    count = f"{len(named)} cell" if len(named) == 1 else f"{len(named)} cells"
    texts.append((4, caption / 2, f"{count} of {os.path.basename(cell_list)} in "
                  f"{os.path.basename(database)}, window ({window[0]:.1f}, {window[1]:.1f}) to "
                  f"({window[2]:.1f}, {window[3]:.1f}) um", 11, (230, 230, 230), "left"))

    # Scale bar
    length = next(size for size in (100, 50, 20, 10, 5, 2, 1) if size * scale <= columns / 5)
    bar_right = columns - 10
    bar_row = caption + rows - 12
    rectangles = [(bar_right - length * scale, bar_row - 2, bar_right, bar_row + 1, (255, 255, 255))]
    texts.append((bar_right - length * scale / 2, bar_row - 10, f"{length} um", 10, (255, 255, 255), "center"))

    entries = [styles[key] for key in sorted(present, key=legend_order)]
    entries = list(dict.fromkeys(entries)) + [("named cells", "named")]
    entries += [(layer, WIRES[layer]) for layer in sorted(layers)]
    legend(entries, 8, caption + rows + 10, width - 16, 16, texts, rectangles)
    annotate(canvas, png, texts, rectangles, f"Drawn by flow/layout_image.py from {os.path.basename(database)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--cells", help="file of instance names to draw a window around")
    parser.add_argument("--margin", type=float, default=15.0, help="window margin around the cells (um)")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    cells, units = cell_units(block)
    if args.cells:
        region(block, dbu, cells, units, args.cells, args.margin, args.png, args.database)
    else:
        whole_die(block, dbu, cells, units, args.png, args.database)


if __name__ == "__main__":
    main()
