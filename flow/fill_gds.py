# Activ and TopMetal1 fill of the merged GDS, for the kit's global density rules
import json
import os
import sys
import time

import klayout.db as db


def fail(message):
    print(f"fill_gds: {message}", file=sys.stderr)
    sys.exit(1)


source, target = globals().get("input"), globals().get("output")
if not isinstance(source, str) or not isinstance(target, str):
    fail("run as klayout -b -r flow/fill_gds.py -rd input=IN.gds -rd output=OUT.gds")
started = time.time()

# Rule values
deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
if not os.path.isfile(deck):
    fail(f"{deck} is missing")
with open(deck) as handle:
    rules = json.load(handle)["drc_rules"]

BOUNDARY = (189, 0)
OUTLINE = (189, 4)
ACTIV = [(1, 0), (1, 20)]
ACTIV_FILL = (1, 22)
ACTIV_NOFILL = (1, 23)
GATPOLY_CONT = [(5, 0), (6, 0)]
WELLS = [(31, 0), (32, 0)]
TRANS = (26, 0)
PWELL_BLOCK = (46, 21)
TOPMETAL1 = [(126, 0), (126, 2)]
TOPMETAL1_FILL = (126, 22)
TOPMETAL1_NOFILL = (126, 23)
TOPMETAL1_SLIT = (126, 24)

# The kit's SRAMs keep every Activ fill shape out of their outline and this margin
MACRO_PREFIX = "RM_IHPSG13_"
MACRO_MARGIN = 2.0

# Fill stays inside the outline by the largest spacing that the kit asks of each fill layer (AFil.i to PWell:block,
# TM1Fil.c to TopMetal1), so the SoC's own shapes at the outline are clear of it.
ACTIV_EDGE = rules["AFil_i"]
TOPMETAL1_EDGE = rules["TM1Fil_c"]

# Tiles of each pass, largest first, as (width, height, space) in um. Activ fill can go only into the ring outside
# the rows, the macro keep-outs and the dropped rows, because the kit's fill cells carry contacts and poly in every
# row. The first tiles are therefore bars just under the largest width (AFil.a) at the smallest space (AFil.b),
# along the ring's sides, which took Activ from 35.2% with squares alone to 36.6%.
ACTIV_TILES = [(24.0, 4.8, rules["AFil_b"]), (4.8, 24.0, rules["AFil_b"]), (4.8, 4.8, rules["AFil_b"]),
               (3.0, 3.0, rules["AFil_b"]), (2.0, 2.0, rules["AFil_b"]), (1.0, 1.0, rules["AFil_b"])]
# TopMetal1 squares of 6 um in the 57.6 um between the straps' keep-outs give about 40% with the straps
TOPMETAL1_TILES = [(6.0, 6.0, rules["TM1Fil_b"]), (rules["TM1Fil_a"], rules["TM1Fil_a"], rules["TM1Fil_b"])]

# Input
layout = db.Layout()
options = db.LoadLayoutOptions()
options.warn_level = 0
layout.read(source, options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{source} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu


def layer(pair):
    return layout.layer(*pair)


def flat(pairs, within=None):
    region = db.Region()
    for pair in pairs:
        if within is None:
            region.insert(top.begin_shapes_rec(layer(pair)))
        else:
            region.insert(db.RecursiveShapeIterator(layout, top, layer(pair), within, True))
    return region.merged()


def microns(value):
    return round(value / dbu)


# The die's prBoundary, which the merge writes from the DEF's DIEAREA on the boundary purpose. The density deck
# measures over 189/0 where there is one and over the layout's extent otherwise, so no fill may leave the die.
die = db.Region(top.shapes(layer(BOUNDARY))).merged()
if die.is_empty():
    die = db.Region(top.shapes(layer(OUTLINE))).merged()
if die.is_empty():
    fail(f"{top.name} in {source} has no prBoundary ({BOUNDARY[0]}/{BOUNDARY[1]} or {OUTLINE[0]}/{OUTLINE[1]})")
if not top.bbox().inside(die.bbox()):
    fail(f"{top.name} in {source} reaches beyond its prBoundary {die.bbox().to_dtype(dbu)}")
for pair in (ACTIV_FILL, TOPMETAL1_FILL):
    if not top.shapes(layer(pair)).is_empty():
        fail(f"{top.name} already holds fill on {pair[0]}/{pair[1]}: fill the GDS as merged, not a filled one")
die_area = die.area() * dbu * dbu

# Macro outlines
macros = db.Region()
for cell in layout.each_cell():
    if cell.name.startswith(MACRO_PREFIX):
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                macros.insert(parent.child_inst().bbox())
macros.merge()
print(f"fill_gds: {macros.count()} macro outlines")


def fill_passes(area, tiles, fill_layer, name):
    """Fill area with each pass's tiles, and keep the next pass clear of them."""
    placed = db.Region()
    for width, height, gap in tiles:
        tile = layout.create_cell(f"{top.name}_{name}_tile")
        tile.shapes(layer(fill_layer)).insert(db.Box(0, 0, microns(width), microns(height)))
        holder = layout.create_cell(f"{top.name}_{name}_pass")
        holder.fill_region(area, tile.cell_index(), tile.bbox(), db.Vector(microns(width + gap), 0),
                           db.Vector(0, microns(height + gap)), None)
        shapes = db.Region(holder.begin_shapes_rec(layer(fill_layer))).merged()
        print(f"fill_gds: {name}, {width:.2f} x {height:.2f} um at {gap:.2f} um: {shapes.count()}")
        placed += shapes
        area -= shapes.sized(microns(gap))
        layout.delete_cell(holder.cell_index())
        layout.delete_cell(tile.cell_index())
    grid = microns(rules["grid"])
    for box in (shape.bbox() for shape in placed.each()):
        if any(value % grid for value in (box.left, box.bottom, box.right, box.top)):
            fail(f"{name} at {box.to_dtype(dbu)} is off the {rules['grid']} um grid")
    top.shapes(layer(fill_layer)).insert(placed)


# Activ fill
cells = top.begin_shapes_rec(layer(OUTLINE))
cells.min_depth = 1
outlines = db.Region(cells).merged()
free = die.sized(-microns(ACTIV_EDGE)) - outlines - macros.sized(microns(MACRO_MARGIN))
near = free.sized(microns(ACTIV_EDGE + 1.0))
keepout = flat(ACTIV, near).sized(microns(rules["AFil_c1"]))
keepout += flat(GATPOLY_CONT, near).sized(microns(rules["AFil_c"]))
keepout += flat(WELLS, near).sized(microns(rules["AFil_d"]))
keepout += flat([TRANS], near).sized(microns(rules["AFil_e"]))
keepout += flat([PWELL_BLOCK], near).sized(microns(rules["AFil_i"]))
keepout += flat([ACTIV_NOFILL], near)
fill_passes(free - keepout, ACTIV_TILES, ACTIV_FILL, "activ_fill")

# TopMetal1 fill
keepout = flat(TOPMETAL1).sized(microns(rules["TM1Fil_c"]))
keepout += flat([TRANS]).sized(microns(rules["TM1Fil_d"]))
keepout += flat([TOPMETAL1_NOFILL])
fill_passes(die.sized(-microns(TOPMETAL1_EDGE)) - keepout, TOPMETAL1_TILES, TOPMETAL1_FILL, "topmetal1_fill")

# Densities over the outline, as the kit's density rules take them
activ = flat(ACTIV + [ACTIV_FILL]) & die
topmetal1 = (flat([(126, 0), TOPMETAL1_FILL]) - flat([TOPMETAL1_SLIT])) & die
activ_density = activ.area() * dbu * dbu / die_area
topmetal1_density = topmetal1.area() * dbu * dbu / die_area

window = microns(rules["AFil_g_w"])
step = window // 2
box = die.bbox()
windows = []
for x in range(box.left, max(box.left + 1, box.right - window + step), step):
    for y in range(box.bottom, max(box.bottom + 1, box.top - window + step), step):
        frame = db.Box(x, y, min(x + window, box.right), min(y + window, box.top))
        clipped = (die & db.Region(frame)).area()
        if clipped:
            windows.append((activ.area(frame) / clipped, frame))
low, high = min(windows, key=lambda entry: entry[0]), max(windows, key=lambda entry: entry[0])

print(f"fill_gds: die {die_area:.0f} um2")
print(f"fill_gds: Activ {100 * activ_density:.2f}% (AFil.g at least {100 * rules['AFil_g']:.0f}%, "
      f"AFil.g1 at most {100 * rules['AFil_g1']:.0f}%)")
print(f"fill_gds: Activ in {len(windows)} windows of {rules['AFil_g_w']:.0f} um, {100 * low[0]:.2f}% at "
      f"{low[1].to_dtype(dbu)} to {100 * high[0]:.2f}% at {high[1].to_dtype(dbu)} (AFil.g2 at least "
      f"{100 * rules['AFil_g2']:.0f}%, AFil.g3 at most {100 * rules['AFil_g3']:.0f}%)")
print(f"fill_gds: TopMetal1 {100 * topmetal1_density:.2f}% (TM1.c at least {100 * rules['TM1_c']:.0f}%, "
      f"TM1.d at most {100 * rules['TM1_d']:.0f}%)")

misses = []
if not rules["AFil_g"] <= activ_density <= rules["AFil_g1"]:
    misses.append("Activ density is outside AFil.g and AFil.g1")
if low[0] < rules["AFil_g2"] or high[0] > rules["AFil_g3"]:
    misses.append("an Activ window is outside AFil.g2 and AFil.g3")
if not rules["TM1_c"] <= topmetal1_density <= rules["TM1_d"]:
    misses.append("TopMetal1 density is outside TM1.c and TM1.d")
if misses:
    fail("; ".join(misses))

# Output
layout.write(target)
print(f"fill_gds: wrote {target} in {time.time() - started:.0f} s")
