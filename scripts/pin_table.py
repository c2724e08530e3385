#!/usr/bin/env python3
"""Pin, supply and obstruction tables of a block's LEF abstract, written as reStructuredText."""
import argparse
import os
import pathlib
import re
import sys

EDGES = ("south", "west", "north", "east")
BUS = re.compile(r"^(.*)\[(\d+)\]$")
TOLERANCE = 1e-6


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.ports = []

    def shapes(self):
        return [(layer, rect) for port in self.ports for layer, rect in port]


def numbers(fields, count, where):
    try:
        values = [float(field) for field in fields]
    except ValueError:
        raise LefError(f"{where}: expected {count} numbers, found '{' '.join(fields)}'")
    if len(values) != count:
        raise LefError(f"{where}: expected {count} numbers, found {len(values)}")
    return values


def statements(path):
    """Numbered lines without comments, split into words, the closing semicolon dropped."""
    try:
        text = path.read_text()
    except FileNotFoundError:
        raise LefError(f"{path}: no such file")
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[-1] == ";":
            words = words[:-1]
        elif words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
        if any(";" in word for word in words):
            raise LefError(f"{path}:{number}: more than one statement on a line is not handled")
        if words:
            yield number, words


def parse(path):
    """The one MACRO of the file: its size, pins and obstructions."""
    macros = []
    lines = statements(path)
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if keyword == "UNITS":
            for number, words in lines:
                if words[:2] == ["END", "UNITS"]:
                    break
                if words[0] != "DATABASE":
                    raise LefError(f"{path}:{number}: UNITS statement '{' '.join(words)}' not understood")
            else:
                raise LefError(f"{path}: UNITS has no END")
            continue
        if keyword == "MACRO" and len(words) == 2:
            macros.append(parse_macro(path, words[1], lines))
            continue
        if words == ["END", "LIBRARY"]:
            break
        raise LefError(f"{where}: statement '{' '.join(words)}' not understood")
    if len(macros) != 1:
        raise LefError(f"{path}: expected one MACRO, found {len(macros)}")
    return macros[0]


def parse_macro(path, name, lines):
    macro = {"name": name, "size": None, "pins": [], "obstructions": []}
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            continue
        if keyword == "ORIGIN":
            if numbers(words[1:], 2, where) != [0.0, 0.0]:
                raise LefError(f"{where}: ORIGIN other than 0 0 is not handled")
            continue
        if keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{where}: SIZE not understood")
            macro["size"] = numbers([words[1], words[3]], 2, where)
            continue
        if keyword == "PIN" and len(words) == 2:
            macro["pins"].append(parse_pin(path, Pin(words[1], number), lines))
            continue
        if keyword == "OBS":
            macro["obstructions"] = parse_port(path, f"OBS of {name}", lines)
            continue
        if words == ["END", name]:
            if macro["size"] is None:
                raise LefError(f"{path}: MACRO {name} has no SIZE")
            if not macro["pins"]:
                raise LefError(f"{path}: MACRO {name} has no PIN")
            return macro
        raise LefError(f"{where}: MACRO {name}: statement '{' '.join(words)}' not understood")
    raise LefError(f"{path}: MACRO {name} has no END")


def parse_pin(path, pin, lines):
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "DIRECTION" and len(words) == 2:
            pin.direction = words[1]
        elif keyword == "USE" and len(words) == 2:
            pin.use = words[1]
        elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
            continue
        elif words == ["PORT"]:
            pin.ports.append(parse_port(path, f"PORT of PIN {pin.name}", lines))
        elif words == ["END", pin.name]:
            if not pin.ports:
                raise LefError(f"{path}:{pin.line}: PIN {pin.name} has no PORT")
            if pin.direction is None:
                raise LefError(f"{path}:{pin.line}: PIN {pin.name} has no DIRECTION")
            return pin
        else:
            raise LefError(f"{where}: PIN {pin.name}: statement '{' '.join(words)}' not understood")
    raise LefError(f"{path}:{pin.line}: PIN {pin.name} has no END")


def parse_port(path, what, lines):
    """LAYER and RECT statements up to END, as (layer, rectangle) pairs."""
    shapes = []
    layer = None
    for number, words in lines:
        where = f"{path}:{number}"
        keyword = words[0]
        if keyword == "LAYER" and (len(words) == 2 or words[2] in ("SPACING", "DESIGNRULEWIDTH", "MASK")):
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                raise LefError(f"{where}: {what}: RECT before any LAYER")
            fields = words[3:] if words[1:2] == ["MASK"] else words[1:]
            x0, y0, x1, y1 = numbers(fields, 4, where)
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif keyword == "CLASS":
            continue
        elif words == ["END"]:
            if not shapes:
                raise LefError(f"{where}: {what} has no RECT")
            return shapes
        else:
            raise LefError(f"{where}: {what}: statement '{' '.join(words)}' not understood")
    raise LefError(f"{path}: {what} has no END")


def number(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def edge_of(pin, width, height):
    x0 = min(rect[0] for _, rect in pin.shapes())
    y0 = min(rect[1] for _, rect in pin.shapes())
    x1 = max(rect[2] for _, rect in pin.shapes())
    y1 = max(rect[3] for _, rect in pin.shapes())
    touches = [edge for edge, reached in (("west", x0 <= TOLERANCE), ("east", x1 >= width - TOLERANCE),
                                          ("south", y0 <= TOLERANCE), ("north", y1 >= height - TOLERANCE))
               if reached]
    if len(touches) != 1:
        where = "no edge" if not touches else " and ".join(touches)
        raise LefError(f"PIN {pin.name} reaches {where} of the outline, so it belongs to no one edge")
    layers = sorted({layer for layer, _ in pin.shapes()})
    if len(layers) != 1:
        raise LefError(f"PIN {pin.name} has shapes on {', '.join(layers)}; the table takes one layer a pin")
    along = (y0 + y1) / 2 if touches[0] in ("west", "east") else (x0 + x1) / 2
    return {"name": pin.name, "edge": touches[0], "layer": layers[0], "direction": pin.direction.lower(),
            "along": along, "size": (round(x1 - x0, 3), round(y1 - y0, 3))}


def bus_bit(name):
    found = BUS.match(name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def runs(pins):
    """Neighbouring bits of one bus at one pitch, on one layer, become one row."""
    rows = []
    for pin in pins:
        base, bit = bus_bit(pin["name"])
        if rows:
            row = rows[-1]
            last = row["pins"][-1]
            last_base, last_bit = bus_bit(last["name"])
            pitch = pin["along"] - last["along"]
            if (bit is not None and last_base == base and last_bit is not None and abs(bit - last_bit) == 1
                    and (len(row["pins"]) == 1 or bit - last_bit == row["step"])
                    and pin["layer"] == last["layer"] and pin["direction"] == last["direction"]
                    and pin["size"] == last["size"]
                    and (row["pitch"] is None or abs(pitch - row["pitch"]) < 1e-3)):
                row["pins"].append(pin)
                row["pitch"] = pitch
                row["step"] = bit - last_bit
                continue
        rows.append({"pins": [pin], "pitch": None, "step": None})
    return rows


def row_cells(row, edge, width, height):
    first, last = row["pins"][0], row["pins"][-1]
    if len(row["pins"]) == 1:
        name = first["name"]
        along = number(first["along"])
    else:
        base, low = bus_bit(first["name"])
        high = bus_bit(last["name"])[1]
        name = f"{base}[{low}:{high}]"
        along = f"{number(first['along'])} to {number(last['along'])}"
    outline = {"west": 0.0, "east": width, "south": 0.0, "north": height}[edge]
    x, y = (number(outline), along) if edge in ("west", "east") else (along, number(outline))
    pitch = number(row["pitch"]) if row["pitch"] is not None else "\\-"
    size = f"{number(first['size'][0])} x {number(first['size'][1])}"
    return [name, str(len(row["pins"])), first["direction"], first["layer"], x, y, pitch, size]


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def supply_rows(pins):
    rows = []
    for pin in pins:
        for layer in sorted({layer for layer, _ in pin.shapes()}):
            rects = sorted(rect for found, rect in pin.shapes() if found == layer)
            vertical = all(rect[3] - rect[1] > rect[2] - rect[0] for rect in rects)
            horizontal = all(rect[2] - rect[0] > rect[3] - rect[1] for rect in rects)
            if not vertical and not horizontal:
                raise LefError(f"PIN {pin.name} mixes north-south and east-west shapes on {layer}")
            across = 0 if vertical else 1
            centres = sorted((rect[across] + rect[across + 2]) / 2 for rect in rects)
            widths = sorted({round(rect[across + 2] - rect[across], 3) for rect in rects})
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            span = (min(rect[1 - across] for rect in rects), max(rect[3 - across] for rect in rects))
            rows.append([pin.name, pin.use.lower(), layer, "north-south" if vertical else "east-west",
                         str(len(rects)), ", ".join(number(width) for width in widths),
                         f"{number(centres[0])} to {number(centres[-1])}",
                         number(steps.pop()) if len(steps) == 1 else "varies",
                         f"{number(span[0])} to {number(span[1])}"])
    return rows


def covered_area(rects):
    """Area of the union of rectangles, by a sweep across x."""
    events = sorted([(x0, 1, y0, y1) for x0, y0, x1, y1 in rects] + [(x1, -1, y0, y1) for x0, y0, x1, y1 in rects])
    active = {}
    area = 0.0
    previous = None
    for x, kind, y0, y1 in events:
        if previous is not None and x > previous and active:
            length = 0.0
            reach = None
            for low, high in sorted(active):
                if reach is None or low > reach:
                    length += high - low
                    reach = high
                elif high > reach:
                    length += high - reach
                    reach = high
            area += length * (x - previous)
        previous = x
        key = (y0, y1)
        active[key] = active.get(key, 0) + kind
        if not active[key]:
            del active[key]
    return area


def render(macro, source):
    width, height = macro["size"]
    signals = [pin for pin in macro["pins"] if pin.use not in ("POWER", "GROUND")]
    supplies = [pin for pin in macro["pins"] if pin.use in ("POWER", "GROUND")]
    placed = [edge_of(pin, width, height) for pin in signals]

    lines = [f".. Generated by scripts/pin_table.py from {source} (make pin-table). Do not edit.", ""]
    lines.append(f"The abstract of {macro['name']} is {number(width)} x {number(height)} um with "
                 f"{len(signals)} signal pins and {len(supplies)} supply pins.")
    lines.append("")

    for edge in EDGES:
        on_edge = sorted((pin for pin in placed if pin["edge"] == edge), key=lambda pin: pin["along"])
        if not on_edge:
            continue
        order = "south to north" if edge in ("west", "east") else "west to east"
        rows = [row_cells(row, edge, width, height) for row in runs(on_edge)]
        lines += list_table(f"{edge.capitalize()} edge, {len(on_edge)} pins, {order}",
                            ["pins", "count", "direction", "layer", "x (um)", "y (um)", "pitch (um)", "shape (um)"],
                            rows)

    if supplies:
        lines += list_table("Supply pins",
                            ["net", "use", "layer", "straps", "shapes", "width (um)", "centres (um)", "pitch (um)",
                             "extent (um)"],
                            supply_rows(supplies))

    by_layer = {}
    for layer, rect in macro["obstructions"]:
        by_layer.setdefault(layer, []).append(rect)
    if by_layer:
        rows = [[layer, str(len(rects)), f"{100 * covered_area(rects) / (width * height):.1f}"]
                for layer, rects in by_layer.items()]
        lines += list_table("Obstructions", ["layer", "rectangles", "share of the outline (%)"], rows)
    used = sorted({layer for layer in by_layer} | {layer for pin in macro["pins"] for layer, _ in pin.shapes()})
    lines.append(f"The abstract has shapes on {', '.join(used)} and on no other layer.")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    try:
        text = render(parse(args.lef), args.lef)
    except LefError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        return 1

    args.output.parent.mkdir(parents=True, exist_ok=True)
    scratch = args.output.with_name(args.output.name + ".partial")
    scratch.write_text(text)
    os.replace(scratch, args.output)
    print(f"pin_table: {args.output} from {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
