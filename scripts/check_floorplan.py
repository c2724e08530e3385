"""Floorplan and scan targets on the placed design; run with openroad -python -exit."""
import argparse
import os
import pathlib
import re
import sys

import odb

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.02
ASPECT = 1.5
ASPECT_TOLERANCE = 0.03
DIE_MARGIN = 20.0
CHANNEL = 90.0
BAND_DENSITY = 0.60
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SOC_LAYER = "TopMetal2"

SRAM_2P = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SRAM_1P = "RM_IHPSG13_1P_64x64_c2_bm_bist"
BANK = re.compile(r"^u_delay_line\.g_bank\[(\d)\]\.u_bank\.u_macro$")
HISTORY = re.compile(r"^g_tracker\[(\d)\]\.u_tracker\.u_history_ram\.u_macro$")
COEFFICIENT = "u_estimator.u_coef_ram.u_macro"
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")

# Port patterns and their edge; the south-west corner ones also sit within 100 um of the corner.
PIN_EDGES = [
    (re.compile(r"^s_axis_"), "west"),
    (re.compile(r"^m_axis_"), "east"),
    (re.compile(r"^(s_axil_|irq$|rst_cfg_n$)"), "north"),
    (re.compile(r"^(scan_|clk_|rst_core_n$)"), "south"),
]
CORNER_PINS = re.compile(r"^(clk_wide|clk_narrow|clk_cfg|clk_scan|rst_core_n)$")
CORNER_REACH = 100.0
CHAINS = 8
CORE_MUX = "u_clock_mux.u_core_scan_mux"
# A chain in 60 um bands has flops a few microns apart; a wrong order makes its wiring a sizeable part of the block's
MAX_MEAN_LINK = 40.0
CFG_MUX = "u_clock_mux.u_cfg_scan_mux"
FIRST_STAGE = re.compile(r"\.meta(\[\d+\])?\$|stages\[0\]")


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Geometry of one database in microns."""

    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = self.box(block.getDieArea())
        self.core = self.box(block.getCoreArea())
        self.insts = list(block.getInsts())
        self.macros = [inst for inst in self.insts if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.insts if not inst.getMaster().isBlock()]

    def box(self, rect):
        return tuple(value / self.dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def bbox(self, inst):
        return self.box(inst.getBBox())

    def area(self, insts):
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts) / self.dbu ** 2


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def read_settings(folder):
    settings = {}
    text = "\n".join(path.read_text() for path in sorted(pathlib.Path(folder).glob("*.mk")))
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(db_path=None, def_path=None):
    db = odb.dbDatabase.create()
    if db_path:
        odb.read_db(db, db_path)
    else:
        platform = pathlib.Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef"))
        srams = pathlib.Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
        for lef in [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef",
                    srams / f"{SRAM_2P}.lef", srams / f"{SRAM_1P}.lef"]:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        sys.exit(f"check_floorplan: no design in {db_path or def_path}")
    return Layout(block)


class Check:
    def __init__(self):
        self.misses = []
        self.figures = []

    def miss(self, text):
        self.misses.append(text)

    def figure(self, text):
        self.figures.append(text)


def check_outline(check, layout):
    x0, y0, x1, y1 = layout.core
    aspect = (x1 - x0) / (y1 - y0)
    check.figure(f"core {x1 - x0:.1f} x {y1 - y0:.1f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        check.miss(f"core aspect {aspect:.3f}, not {ASPECT} with the long side east-west")
    margins = (x0 - layout.die[0], y0 - layout.die[1], layout.die[2] - x1, layout.die[3] - y1)
    if min(margins) < DIE_MARGIN - 0.5:
        check.miss(f"die margins {', '.join(f'{m:.2f}' for m in margins)} um, not {DIE_MARGIN} um on every side")


def check_start_utilization(check, layout):
    core_area = (layout.core[2] - layout.core[0]) * (layout.core[3] - layout.core[1])
    utilization = (layout.area(layout.cells) + layout.area(layout.macros)) / core_area
    check.figure(f"start utilization {utilization:.1%}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        check.miss(f"start utilization {utilization:.1%}, not {UTILIZATION:.0%} within {UTILIZATION_TOLERANCE:.0%}")


def check_macros(check, layout, keepout):
    x0, y0, x1, y1 = layout.core
    boxes = {}
    for inst in layout.macros:
        name = plain(inst.getName())
        box = layout.bbox(inst)
        boxes[name] = (inst, box)
        if inst.getOrient() not in ("R0", "MX"):
            check.miss(f"macro {name} is oriented {inst.getOrient()}, not R0 or MX")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            check.miss(f"macro {name} is {inst.getPlacementStatus()}, not fixed by the floorplan script")
        if box[0] < x0 - 1e-3 or box[1] < y0 - 1e-3 or box[2] > x1 + 1e-3 or box[3] > y1 + 1e-3:
            check.miss(f"macro {name} at {box} leaves the core")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlap(grow(boxes[first][1], keepout), boxes[second][1]) > 0:
                check.miss(f"macros {first} and {second} are closer than the {keepout} um keep-out")

    banks = {int(m.group(1)): boxes[n] for n in names if (m := BANK.match(n))}
    histories = {int(m.group(1)): boxes[n] for n in names if (m := HISTORY.match(n))}
    if sorted(banks) != [0, 1, 2, 3]:
        check.miss(f"delay-line banks found: {sorted(banks)}, not 0 to 3")
        return
    if not histories or COEFFICIENT not in boxes:
        check.miss("tracker history or coefficient memories are missing")
        return

    # Delay line: row A on the south edge facing north, row B above it facing south across the channel
    row_a = [banks[0], banks[1]]
    row_b = [banks[2], banks[3]]
    for inst, box in row_a:
        if abs(box[1] - y0) > 0.01 or inst.getOrient() != "MX":
            check.miss(f"bank {plain(inst.getName())} is not in row A (south edge, MX)")
    for inst, box in row_b:
        if inst.getOrient() != "R0":
            check.miss(f"bank {plain(inst.getName())} is not in row B (R0, pins south)")
    channel = min(box[1] for _, box in row_b) - max(box[3] for _, box in row_a)
    check.figure(f"delay-line channel {channel:.1f} um")
    if channel < CHANNEL:
        check.miss(f"delay-line channel {channel:.1f} um, under {CHANNEL} um")

    # Tracker memories on the north edge facing south; a third one joins the coefficient row facing north
    north = [histories[k] for k in sorted(histories) if k < 2]
    for inst, box in north:
        if abs(box[3] - y1) > 0.01 or inst.getOrient() != "R0":
            check.miss(f"tracker memory {plain(inst.getName())} is not on the north edge with pins south")
    coefficient, coefficient_box = boxes[COEFFICIENT]
    if coefficient.getOrient() != "MX":
        check.miss("the coefficient memory does not face north (MX)")
    if 2 in histories and (histories[2][0].getOrient() != "MX" or abs(histories[2][1][3] - coefficient_box[3]) > 0.01):
        check.miss("the third tracker memory is not in the coefficient row facing north")
    band = min(box[1] for _, box in north) - coefficient_box[3]
    check.figure(f"estimator band {band:.1f} um")
    return (min(box[0] for _, box in north), coefficient_box[3] + keepout,
            max(box[2] for _, box in north), min(box[1] for _, box in north) - keepout)


def check_keepouts(check, layout, keepout, legal):
    zones = [grow(layout.bbox(inst), keepout - 0.01) for inst in layout.macros]
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    crowded_rows = sum(1 for row in rows if any(overlap(row, zone) > 0 for zone in zones))
    if crowded_rows:
        check.miss(f"{crowded_rows} rows reach into a macro's {keepout} um keep-out")
    blockages = [layout.box(blockage.getBBox()) for blockage in layout.block.getBlockages() if not blockage.isSoft()]
    for inst, zone in zip(layout.macros, zones):
        if not any(overlap(zone, blockage) >= 0.99 * (zone[2] - zone[0]) * (zone[3] - zone[1]) for blockage in blockages):
            check.miss(f"macro {plain(inst.getName())} has no placement blockage over its keep-out")

    # Global placement leaves cells where it likes; only a legal placement is held to the keep-out.
    if legal:
        crowded_cells = [plain(inst.getName()) for inst in layout.cells
                         if inst.isPlaced() and any(overlap(layout.bbox(inst), zone) > 0 for zone in zones)]
        if crowded_cells:
            check.miss(f"{len(crowded_cells)} cells inside a macro keep-out, for example {crowded_cells[0]}")


def check_band_density(check, layout, band):
    band_area = (band[2] - band[0]) * (band[3] - band[1])
    used = sum(overlap(layout.bbox(inst), band) for inst in layout.cells if inst.isPlaced())
    density = used / band_area
    check.figure(f"estimator band density {density:.1%}")
    if density > BAND_DENSITY:
        check.miss(f"estimator band density {density:.1%}, over {BAND_DENSITY:.0%}")


def pin_edge(layout, box):
    distances = {
        "west": box[0] - layout.die[0],
        "south": box[1] - layout.die[1],
        "east": layout.die[2] - box[2],
        "north": layout.die[3] - box[3],
    }
    return min(distances, key=distances.get)


def check_pins(check, layout):
    buses = {}
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() != SUPPLY_PIN_LAYER:
                        check.miss(f"supply pin {name} has a shape on {box.getTechLayer().getName()}")
            continue
        bpins = list(bterm.getBPins())
        if not bpins or bpins[0].getPlacementStatus() == "NONE":
            check.miss(f"port {name} has no pin")
            continue
        box = layout.box(bpins[0].getBBox())
        edge = pin_edge(layout, box)
        wanted = next((side for pattern, side in PIN_EDGES if pattern.match(name)), None)
        if wanted and edge != wanted:
            check.miss(f"port {name} is on the {edge} edge, not the {wanted} edge")
        if CORNER_PINS.match(name) and box[0] - layout.core[0] > CORNER_REACH:
            check.miss(f"port {name} is {box[0] - layout.core[0]:.0f} um from the south-west corner")
        for shape in bpins[0].getBoxes():
            if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
                check.miss(f"port {name} is on {shape.getTechLayer().getName()}")
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            position = box[1] if edge in ("west", "east") else box[0]
            buses.setdefault(match.group(1), []).append((int(match.group(2)), position))
    for bus, bits in buses.items():
        positions = [position for _, position in sorted(bits)]
        if positions != sorted(positions):
            check.miss(f"bus {bus} is not in bit order along its edge")


def check_layers(check, layout, fastroute_path):
    text = pathlib.Path(fastroute_path).read_text()
    match = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", text)
    if not match:
        check.miss(f"{fastroute_path} sets no signal routing layers")
    elif match.group(1) not in SIGNAL_LAYERS or match.group(2) not in SIGNAL_LAYERS:
        check.miss(f"signal routing {match.group(1)}-{match.group(2)} leaves Metal1 to Metal5")
    for net in layout.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == SOC_LAYER:
                    check.miss(f"net {net.getName()} has a shape on {SOC_LAYER}, which is left to the SoC")
                    break


def check_scan(check, layout):
    flops = [inst for inst in layout.cells if FLOP.match(inst.getMaster().getName())]
    plain_flops = [plain(inst.getName()) for inst in flops
                   if not SCAN_FLOP.match(inst.getMaster().getName()) and not plain(inst.getName()).startswith("u_clock_mux.")]
    check.figure(f"{len(flops)} flops, {len(flops) - len(plain_flops)} of them scan or in the clock mux")
    if plain_flops:
        check.miss(f"{len(plain_flops)} flops outside u_clock_mux are not scan flops, for example {plain_flops[0]}")


def clock_tree(iterm):
    """The scan mux at the root of a flop's clock, through buffers, inverters and clock gates."""
    for _ in range(32):
        net = iterm.getNet()
        driver = net.getFirstOutput() if net else None
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getName() in (CORE_MUX, CFG_MUX):
            return inst.getName()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp"):
            iterm = inst.findITerm("CLK")
        elif re.match(r"sg13g2_(buf|inv)_", master):
            iterm = inst.findITerm("A")
        else:
            return None
    return None


def reachable(net, depth=0):
    """Scan inputs and ports that a net reaches, through repair's buffers and delay cells and the scan_out gates."""
    scan_inputs, ports = [], [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            scan_inputs.append(inst)
        elif depth < 16 and (re.match(r"sg13g2_(buf_|dlygate)", inst.getMaster().getName())
                             or (inst.getName().startswith("scan_out_gate_") and iterm.getMTerm().getName() == "A")):
            output = inst.findITerm("X").getNet()
            if output is not None:
                more_inputs, more_ports = reachable(output, depth + 1)
                scan_inputs += more_inputs
                ports += more_ports
    return scan_inputs, ports


def check_chains(check, layout):
    scan_flops = {inst.getName() for inst in layout.cells if SCAN_FLOP.match(inst.getMaster().getName())}
    stitched = set()
    for index in range(CHAINS):
        scan_in = layout.block.findBTerm(f"scan_in[{index}]")
        if scan_in is None or scan_in.getNet() is None:
            check.miss(f"scan chain {index} has no scan_in port")
            continue
        net, members, roots, ended = scan_in.getNet(), [], set(), False
        while net is not None and len(members) <= len(scan_flops):
            scan_inputs, ports = reachable(net)
            if f"scan_out[{index}]" in ports and not scan_inputs:
                ended = True
                break
            if len(scan_inputs) != 1:
                break
            flop = scan_inputs[0]
            members.append(flop)
            roots.add(clock_tree(flop.findITerm("CLK")))
            net = flop.findITerm("Q").getNet()
        if not ended or not members:
            check.miss(f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        wanted = CFG_MUX if index == CHAINS - 1 else CORE_MUX
        if roots != {wanted}:
            check.miss(f"scan chain {index} mixes clock trees or leaves {wanted}")
        if FIRST_STAGE.search(plain(members[-1].getName())):
            check.miss(f"scan chain {index} ends on the synchronizer stage {plain(members[-1].getName())}")
        stitched.update(flop.getName() for flop in members)
        places = [flop.getLocation() for flop in members]
        links = [abs(x1 - x0) + abs(y1 - y0) for (x0, y0), (x1, y1) in zip(places, places[1:])]
        mean_link = sum(links) / max(1, len(links)) / layout.dbu
        check.figure(f"scan chain {index}: {len(members)} flops, mean link {mean_link:.1f} um")
        if mean_link > MAX_MEAN_LINK:
            check.miss(f"scan chain {index} has a mean link of {mean_link:.1f} um, over {MAX_MEAN_LINK} um: "
                       f"it is not ordered by location")
    missing = scan_flops - stitched
    if missing:
        check.miss(f"{len(missing)} scan flops are on no chain, for example {plain(sorted(missing)[0])}")


def check_supplies(check, layout):
    unconnected = []
    for inst in layout.insts:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or net.getSigType() != iterm.getSigType():
                    unconnected.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
    if unconnected:
        check.miss(f"{len(unconnected)} supply pins are not on a supply net, for example {unconnected[0]}")


def check_settings(check, settings):
    if "decap" in settings.get("FILL_CELLS", ""):
        check.miss("FILL_CELLS holds decap cells")
    if not settings.get("MACRO_PLACEMENT_TCL"):
        check.miss("no MACRO_PLACEMENT_TCL: the stock macro placer would place the SRAMs")
    if not settings.get("NBIC_MACRO_KEEPOUT"):
        check.miss("no NBIC_MACRO_KEEPOUT around the macros")


def run(args):
    check = Check()
    settings = read_settings(args.config)
    check_settings(check, settings)
    keepout = float(settings.get("NBIC_MACRO_KEEPOUT", "0"))

    if args.case:
        placed = load(def_path=str(pathlib.Path(args.case) / "floorplan.def"))
    else:
        start = load(db_path=args.floorplan)
        check_start_utilization(check, start)
        placed = load(db_path=args.placed)

    check_outline(check, placed)
    band = check_macros(check, placed, keepout)
    check_keepouts(check, placed, keepout, args.legal)
    if band and not args.case and not args.unplaced:
        check_band_density(check, placed, band)
    if not args.case:
        check_pins(check, placed)
        check_layers(check, placed, args.fastroute)
        check_scan(check, placed)
        check_supplies(check, placed)
    if not args.case and not args.unplaced:
        check_chains(check, placed)
    return check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="database at the end of the floorplan")
    parser.add_argument("--placed", help="database after global or detailed placement")
    parser.add_argument("--legal", action="store_true", help="the placed database is detail placed")
    parser.add_argument("--unplaced", action="store_true",
                        help="the database is a floorplan: no band density and no chains, which global placement brings")
    parser.add_argument("--config", default="flow", help="folder of the flow's settings (*.mk)")
    parser.add_argument("--fastroute", default="flow/fastroute.tcl")
    parser.add_argument("--case", help="test case folder with floorplan.def and expected.txt; it must fail as expected")
    args = parser.parse_args(sys.argv[1:])

    check = run(args)
    for figure in check.figures:
        print(f"figure: {figure}")
    for miss in check.misses:
        print(f"MISS: {miss}")

    if args.case:
        expected = (pathlib.Path(args.case) / "expected.txt").read_text().strip()
        if expected in check.misses:
            print(f"check_floorplan fails on {args.case} as expected")
            return 0
        print(f"check_floorplan did not report the expected miss on {args.case}: {expected}")
        return 1
    if check.misses:
        print(f"check_floorplan: {len(check.misses)} misses")
        return 1
    print("check_floorplan: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
